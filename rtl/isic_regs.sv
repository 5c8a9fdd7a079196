// Register bank in the core clock domain.
module isic_regs
  import isic_pkg::*;
#(
  parameter int MACS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ifc_enable,

  input  logic                  access_valid,
  input  logic                  access_we,
  input  logic [7:0]            access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  output logic                  correct_enable,
  output logic [19:0]           deadline,
  input  logic [FLAG_COUNT-1:0] flag_set,
  input  logic                  tone_symbol_done,

  output logic                  tw_wr_req,
  output logic [7:0]            tw_wr_addr,
  output logic [63:0]           tw_wr_data,
  input  logic                  tw_wr_ack
);

  logic [FLAG_COUNT-1:0] flags;
  logic [31:0]           tone_symbols;
  logic                  tone_low_full;
  logic [7:0]            twiddle_addr;
  logic                  twiddle_high;
  logic [31:0]           twiddle_low;
  logic [7:0]            word_addr;
  logic                  write_strobe;
  logic                  commit;
  logic                  commit_pending;

  assign word_addr = {access_addr[7:2], 2'b00};

  // An access completes in one cycle, except a twiddle commit, which waits for the engine.
  assign commit = access_valid & access_we & (word_addr == REG_TWIDDLE_DATA) & twiddle_high;
  assign write_strobe = access_valid & access_we & ~access_done & ~commit;

  // read mux and completion
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      access_rdata <= 32'h0;
    end else begin
      access_done <= 1'b0;
      if (access_valid & ~access_done & (~commit | (tw_wr_req & tw_wr_ack))) begin
        access_done <= 1'b1;
        case (word_addr)
          REG_CAPABILITY: access_rdata <= 32'(MACS);
          REG_CONTROL: access_rdata <= {31'h0, correct_enable};
          REG_FLAGS: access_rdata <= {{(32 - FLAG_COUNT){1'b0}}, flags};
          REG_TWIDDLE_ADDR: access_rdata <= {24'h0, twiddle_addr};
          REG_DEADLINE: access_rdata <= {12'h0, deadline};
          REG_TONE_SYMBOLS: access_rdata <= tone_symbols;
          default: access_rdata <= 32'h0;
        endcase
      end
    end
  end

  // control and deadline
  always_ff @(posedge clk) begin
    if (rst) begin
      correct_enable <= 1'b1;
      deadline <= DEADLINE_RESET[19:0];
    end else if (write_strobe) begin
      if (word_addr == REG_CONTROL) begin
        correct_enable <= access_wdata[0];
      end
      if (word_addr == REG_DEADLINE) begin
        deadline <= access_wdata[19:0];
      end
    end
  end

  // A new flag event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
    end else if (write_strobe & (word_addr == REG_FLAGS)) begin
      flags <= (flags & ~access_wdata[FLAG_COUNT-1:0]) | flag_set;
    end else begin
      flags <= flags | flag_set;
    end
  end

  // The symbol count carries between its halves through a flop, which keeps the adder short.
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_symbols <= 32'h0;
      tone_low_full <= 1'b0;
    end else if (tone_symbol_done) begin
      tone_symbols[15:0] <= tone_symbols[15:0] + 16'd1;
      tone_low_full <= (tone_symbols[15:0] == 16'hFFFE);
      if (tone_low_full) begin
        tone_symbols[31:16] <= tone_symbols[31:16] + 16'd1;
      end
    end
  end

  // twiddle loading
  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_addr <= 8'h00;
      twiddle_high <= 1'b0;
      twiddle_low <= 32'h0;
    end else if (write_strobe & (word_addr == REG_TWIDDLE_ADDR)) begin
      twiddle_addr <= access_wdata[7:0];
      twiddle_high <= 1'b0;
    end else if (write_strobe & (word_addr == REG_TWIDDLE_DATA)) begin
      twiddle_low <= access_wdata;
      twiddle_high <= 1'b1;
    end else if (tw_wr_req & tw_wr_ack) begin
      twiddle_addr <= twiddle_addr + 8'd1;
      twiddle_high <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (tw_wr_req & tw_wr_ack) begin
      commit_pending <= 1'b0;
    end else if (commit & ~access_done) begin
      commit_pending <= 1'b1;
    end
  end

  // The engine takes the word only while it does not read the table. The request is masked with
  // ifc_enable, so that no macro write starts as a reset arrives.
  assign tw_wr_req = commit_pending & ifc_enable;
  assign tw_wr_addr = twiddle_addr;
  assign tw_wr_data = {access_wdata, twiddle_low};

endmodule
