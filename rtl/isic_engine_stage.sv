// One radix-2 stage of the transform: delay line, butterfly and output register.
//
// The stage moves only on its tick, which is the engine input valid delayed to
// this stage. The position counter holds the array position of the sample that
// leaves at the next tick, and selects the block half, the -j and the W16 exponent.
module isic_engine_stage #(
  parameter int STAGE = 0,
  localparam int DELAY = 2048 >> STAGE,
  localparam int DELAY_BIT = 11 - STAGE,
  localparam int SPAN_BITS = 12 - 4 * (STAGE / 4),
  localparam int KIND = STAGE % 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tick,
  input  logic        conjugate_in,
  input  logic        conjugate_out,
  input  logic [31:0] in_data,
  output logic [31:0] out_data,
  output logic [3:0]  out_exponent
);

  logic [SPAN_BITS-1:0] position;
  logic                 second_half;
  logic                 rotate;
  logic [1:0]           column;
  logic [1:0]           row;
  logic [31:0]          delayed;
  logic [31:0]          result;
  logic [31:0]          push;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= SPAN_BITS'(DELAY);
    end else if (tick) begin
      position <= position + 1'b1;
    end
  end

  // position bits p3 p2 p1 p0 of the group span
  assign second_half = ~position[DELAY_BIT];
  assign row = {position[SPAN_BITS-2], position[SPAN_BITS-1]};
  assign column = {position[SPAN_BITS-3], position[SPAN_BITS-4]};

  generate
    if (KIND == 0) begin : g_turn_upper
      assign rotate = position[SPAN_BITS-1] & position[SPAN_BITS-2];
    end else if (KIND == 2) begin : g_turn_lower
      assign rotate = position[SPAN_BITS-3] & position[SPAN_BITS-4];
    end else begin : g_no_turn
      assign rotate = 1'b0;
    end
  endgenerate

  isic_butterfly #(.SCALED(STAGE % 2 == 0)) u_butterfly (
    .delayed(delayed),
    .current(in_data),
    .second_half(second_half),
    .rotate(rotate),
    .conjugate_in(conjugate_in),
    .conjugate_out(conjugate_out),
    .result(result),
    .push(push)
  );

  // delay line by length
  generate
    if (DELAY >= 512) begin : g_sram
      isic_delay_sram #(.DELAY(DELAY), .MACRO_WORDS(256)) u_delay (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .tick(tick),
        .push(push),
        .pop(delayed)
      );
    end else if (DELAY == 256) begin : g_sram_small
      isic_delay_sram #(.DELAY(DELAY), .MACRO_WORDS(128)) u_delay (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .tick(tick),
        .push(push),
        .pop(delayed)
      );
    end else if (DELAY >= 64) begin : g_regfile
      isic_delay_regfile #(.DELAY(DELAY), .WIDTH(64)) u_delay (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .tick(tick),
        .push(push),
        .pop(delayed)
      );
    end else if (DELAY == 32) begin : g_regfile_small
      isic_delay_regfile #(.DELAY(DELAY), .WIDTH(46)) u_delay (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .tick(tick),
        .push(push),
        .pop(delayed)
      );
    end else begin : g_flops
      isic_delay_flops #(.DELAY(DELAY)) u_delay (
        .clk(clk),
        .tick(tick),
        .push(push),
        .pop(delayed)
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    out_data <= result;
    out_exponent <= 4'(column) * 4'(row);
  end

endmodule
