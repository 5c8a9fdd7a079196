// Multiply by W16^e, e in {0, 1, 2, 3, 4, 6, 9}, with constant multipliers in two stages.
//
// With (u, v) = (re, im), or swapped for e = 3, the products are P = 15137 u + 6270 v
// and Q = 15137 v - 6270 u, or P = 11585 (re + im) and Q = 11585 (im - re) for e = 2 and 6.
// The second stage picks, negates and rounds them exactly as the generic multiply does.
module isic_w16 (
  input  logic        clk,
  input  logic [31:0] in_data,
  input  logic [3:0]  exponent,
  output logic [31:0] out_data
);

  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic signed [15:0] first;
  logic signed [15:0] second;
  logic signed [31:0] sum;
  logic signed [31:0] difference;
  logic signed [31:0] product_p;
  logic signed [31:0] product_q;
  logic               swap;
  logic               negate_re;
  logic               negate_im;
  logic signed [31:0] raw_re;
  logic signed [31:0] raw_im;

  assign in_re = in_data[15:0];
  assign in_im = in_data[31:16];
  assign first = (exponent == 4'd3) ? in_im : in_re;
  assign second = (exponent == 4'd3) ? in_re : in_im;

  // products
  always_comb begin
    case (exponent)
      4'd1, 4'd3, 4'd9: begin
        sum = 32'(first) * 32'sd15137 + 32'(second) * 32'sd6270;
        difference = 32'(second) * 32'sd15137 - 32'(first) * 32'sd6270;
      end
      4'd2, 4'd6: begin
        sum = 32'(in_re) * 32'sd11585 + 32'(in_im) * 32'sd11585;
        difference = 32'(in_im) * 32'sd11585 - 32'(in_re) * 32'sd11585;
      end
      default: begin
        sum = 32'(in_re) <<< 14;
        difference = 32'(in_im) <<< 14;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    product_p <= sum;
    product_q <= difference;
    swap <= (exponent == 4'd4) || (exponent == 4'd6);
    negate_re <= (exponent == 4'd9);
    negate_im <= (exponent == 4'd3) || (exponent == 4'd4) || (exponent == 4'd6) || (exponent == 4'd9);
  end

  // select, negate and round
  function automatic logic signed [15:0] round(input logic signed [31:0] value, input logic negative);
    logic signed [32:0] rounded;
    rounded = negative ? (33'sd8192 - 33'(value)) : (33'(value) + 33'sd8192);
    rounded = rounded >>> 14;
    if (rounded > 33'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -33'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  assign raw_re = swap ? product_q : product_p;
  assign raw_im = swap ? product_p : product_q;

  always_ff @(posedge clk) begin
    out_data <= {round(raw_im, negate_im), round(raw_re, negate_re)};
  end

endmodule
