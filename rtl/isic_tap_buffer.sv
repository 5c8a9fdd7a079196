// Tap sets for the convolver: an active and a shadow set of 128 words in one macro.
module isic_tap_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        ifc_enable,
  input  logic        scan_en,

  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [31:0] tap_data,
  input  logic        tap_last,
  input  logic [3:0]  tap_user,
  output logic        tap_shadow_full,
  output logic [3:0]  tap_shadow_user,
  input  logic        tap_activate,
  input  logic        write_block,

  output logic [7:0]  active_length,
  input  logic        read_enable,
  input  logic [6:0]  read_index,
  output logic [31:0] read_data
);

  // set select and lengths
  logic       active_set;
  logic [6:0] write_count;
  logic [7:0] shadow_length;
  logic       tap_write;
  logic       activate_pending;

  assign tap_ready = ifc_enable & ~tap_shadow_full & ~write_block;
  assign tap_write = tap_valid & tap_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_set <= 1'b0;
      active_length <= '0;
      shadow_length <= '0;
      write_count <= '0;
      tap_shadow_full <= 1'b0;
      tap_shadow_user <= '0;
      activate_pending <= 1'b0;
    end else begin
      if (tap_write) begin
        if (tap_last) begin
          write_count <= '0;
          shadow_length <= {1'b0, write_count} + 8'd1;
          tap_shadow_full <= 1'b1;
          tap_shadow_user <= tap_user;
        end else begin
          write_count <= write_count + 7'd1;
        end
      end
      // A swap asked for during a convolution waits for its end.
      activate_pending <= (tap_activate | activate_pending) & write_block;
      if ((tap_activate || activate_pending) && !write_block && tap_shadow_full) begin
        active_set <= ~active_set;
        active_length <= shadow_length;
        tap_shadow_full <= 1'b0;
      end
    end
  end

  // macro port
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_rdata;

  assign macro_ce = read_enable | tap_write;
  assign macro_we = tap_write & ~read_enable;
  assign macro_addr = read_enable ? {active_set, read_index} : {~active_set, write_count};

  isic_sram_sp #(.DEPTH(256), .WIDTH(32)) u_macro (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(tap_data),
    .rdata(macro_rdata)
  );

  // read register at the macro pins
  logic read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_rdata;
    end
  end

endmodule
