// Complex multiply by a twiddle (Q1.14) in three stages, rounded and saturated to 16 bits.
//
// The twiddle arrives one cycle ahead of the sample and is registered as radix-4 Booth
// digits. The first stage forms the partial products of both real products of each
// output component, adds the rounding constant and compresses all 18 rows to a sum and
// a carry. The second stage adds them and the third rounds and saturates.
module isic_cmul (
  input  logic        clk,
  input  logic [15:0] coefficient_re,
  input  logic [15:0] coefficient_im,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  // rounding 2^13, and -2^(16 + 2k) for row k of both products
  localparam logic [31:0] CONSTANT_ROW = 32'h5556_2000;

  // Booth digits of w: {minus, two, one} for each of the eight digits
  function automatic logic [23:0] recode(input logic [15:0] w);
    logic [16:0] bits;
    logic [2:0]  triplet;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  minus;
    bits = {w, 1'b0};
    for (int k = 0; k < 8; k++) begin
      triplet = bits[2*k +: 3];
      one[k] = triplet[1] ^ triplet[0];
      two[k] = (triplet == 3'b011) || (triplet == 3'b100);
      minus[k] = triplet[2];
    end
    return {minus, two, one};
  endfunction

  // Rows of x * w, or of -(x * w) when negative is set, and the row of negation carries.
  // Each 17-bit row has its sign bit inverted instead of extended, which leaves a
  // constant -2^16 per row for CONSTANT_ROW.
  function automatic logic [8:0][31:0] booth(input logic signed [15:0] x, input logic [23:0] digits,
                                             input logic negative);
    logic [16:0] multiple;
    logic [16:0] row;
    logic        minus;
    logic [31:0] carries;
    carries = '0;
    for (int k = 0; k < 8; k++) begin
      if (digits[k]) begin
        multiple = 17'(x);
      end else if (digits[8+k]) begin
        multiple = 17'(x) <<< 1;
      end else begin
        multiple = '0;
      end
      minus = digits[16+k] ^ negative;
      row = minus ? ~multiple : multiple;
      booth[k] = 32'({~row[16], row[15:0]}) << (2 * k);
      carries[2*k] = minus;
    end
    booth[8] = carries;
  endfunction

  function automatic logic [63:0] csa(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // 18 rows to 2 in six levels of 3:2 counters
  function automatic logic [63:0] compress(input logic [17:0][31:0] rows);
    logic [11:0][31:0] level1;
    logic [7:0][31:0]  level2;
    logic [5:0][31:0]  level3;
    logic [3:0][31:0]  level4;
    logic [2:0][31:0]  level5;
    for (int i = 0; i < 6; i++) begin
      {level1[2*i+1], level1[2*i]} = csa(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = csa(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = csa(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = csa(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    {level5[1], level5[0]} = csa(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return csa(level5[0], level5[1], level5[2]);
  endfunction

  logic [23:0]        digits_re;
  logic [23:0]        digits_im;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic [8:0][31:0]   re_by_re;
  logic [8:0][31:0]   im_by_im;
  logic [8:0][31:0]   re_by_im;
  logic [8:0][31:0]   im_by_re;
  logic [17:0][31:0]  rows_re;
  logic [17:0][31:0]  rows_im;
  logic [63:0]        tree_re;
  logic [63:0]        tree_im;
  logic [63:0]        partial_re;
  logic [63:0]        partial_im;
  logic signed [31:0] full_re;
  logic signed [31:0] full_im;

  assign in_re = in_data[15:0];
  assign in_im = in_data[31:16];

  always_ff @(posedge clk) begin
    digits_re <= recode(coefficient_re);
    digits_im <= recode(coefficient_im);
  end

  // partial products and compression
  assign re_by_re = booth(in_re, digits_re, 1'b0);
  assign im_by_im = booth(in_im, digits_im, 1'b1);
  assign re_by_im = booth(in_re, digits_im, 1'b0);
  assign im_by_re = booth(in_im, digits_re, 1'b0);

  // The negation carries sit on even bits 0 to 14, clear of the constant row's bits.
  assign rows_re = {re_by_re[7:0], im_by_im[7:0], re_by_re[8], im_by_im[8] | CONSTANT_ROW};
  assign rows_im = {re_by_im[7:0], im_by_re[7:0], re_by_im[8], im_by_re[8] | CONSTANT_ROW};
  assign tree_re = compress(rows_re);
  assign tree_im = compress(rows_im);

  always_ff @(posedge clk) begin
    partial_re <= tree_re;
    partial_im <= tree_im;
  end

  // final addition
  always_ff @(posedge clk) begin
    full_re <= partial_re[63:32] + partial_re[31:0];
    full_im <= partial_im[63:32] + partial_im[31:0];
  end

  // rounding and saturation
  function automatic logic signed [15:0] saturate(input logic signed [31:0] value);
    logic signed [17:0] rounded;
    rounded = 18'(value >>> 14);
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_data <= {saturate(full_im), saturate(full_re)};
  end

endmodule
