// Radix-2 butterfly of one transform stage, with the -j factor and the conjugations folded in.
//
// In the first half of a block the delayed sample leaves and the current one is pushed,
// in the second half the sum leaves and the difference is pushed. Even stages halve with
// round half up and odd stages saturate. The -j of the W16 stages only ever falls on
// samples that leave in the first half, so it never follows the adder. The input
// conjugation of stage 0 and the output conjugation of stage 11 are folded into the sums.
module isic_butterfly #(
  parameter bit SCALED = 1'b1
) (
  input  logic [31:0] delayed,
  input  logic [31:0] current,
  input  logic        second_half,
  input  logic        rotate,
  input  logic        conjugate_in,
  input  logic        conjugate_out,
  output logic [31:0] result,
  output logic [31:0] push
);

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    return saturate(-18'(value));
  endfunction

  function automatic logic signed [15:0] combine(input logic signed [17:0] value);
    if (SCALED) begin
      return saturate((value + 18'sd1) >>> 1);
    end
    return saturate(value);
  endfunction

  logic signed [15:0] delayed_re;
  logic signed [15:0] delayed_im;
  logic signed [15:0] current_re;
  logic signed [15:0] current_im;
  logic               current_min;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic signed [15:0] upper_im;
  logic signed [15:0] passed_re;
  logic signed [15:0] passed_im;

  assign delayed_re = delayed[15:0];
  assign delayed_im = delayed[31:16];
  assign current_re = current[15:0];
  assign current_im = current[31:16];

  // A conjugated -32768 becomes 32767, one less than its negation.
  assign current_min = conjugate_in && (current_im == -16'sd32768);

  assign sum_re = 18'(delayed_re) + 18'(current_re);
  assign difference_re = 18'(delayed_re) - 18'(current_re);
  assign sum_im = conjugate_in ? (18'(delayed_im) - 18'(current_im) - 18'(current_min))
                               : (18'(delayed_im) + 18'(current_im));
  assign difference_im = conjugate_in ? (18'(delayed_im) + 18'(current_im) + 18'(current_min))
                                      : (18'(delayed_im) - 18'(current_im));

  // saturating the negated sum once gives the same as negating the saturated sum
  always_comb begin
    if (!conjugate_out) begin
      upper_im = combine(sum_im);
    end else if (SCALED) begin
      upper_im = negate(combine(sum_im));
    end else if (sum_im > 18'sd32767) begin
      upper_im = -16'sd32767;
    end else if (sum_im < -18'sd32767) begin
      upper_im = 16'sd32767;
    end else begin
      upper_im = -sum_im[15:0];
    end
  end

  // first half: -j through the generic multiply is (im, -re)
  assign passed_re = rotate ? delayed_im : delayed_re;
  assign passed_im = rotate ? negate(delayed_re) : delayed_im;

  always_comb begin
    if (second_half) begin
      result = {upper_im, combine(sum_re)};
    end else if (conjugate_out) begin
      result = {negate(passed_im), passed_re};
    end else begin
      result = {passed_im, passed_re};
    end
  end

  always_comb begin
    if (second_half) begin
      push = {combine(difference_im), combine(difference_re)};
    end else if (conjugate_in) begin
      push = {negate(current_im), current_re};
    end else begin
      push = current;
    end
  end

endmodule
