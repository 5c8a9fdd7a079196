// One complex multiply-accumulate lane of the convolver.
module isic_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] tap,
  input  logic [31:0] sample,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // operands
  logic signed [15:0] tap_re;
  logic signed [15:0] tap_im;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  assign tap_re = tap[15:0];
  assign tap_im = tap[31:16];
  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];

  // Stage 1: half products. The sample operand is split into a signed high byte and an
  // unsigned low byte, so each 16x16 product takes two cycles instead of one.
  logic signed [8:0]  re_low;
  logic signed [8:0]  im_low;
  logic signed [7:0]  re_high;
  logic signed [7:0]  im_high;
  assign re_low = $signed({1'b0, sample_re[7:0]});
  assign im_low = $signed({1'b0, sample_im[7:0]});
  assign re_high = sample_re[15:8];
  assign im_high = sample_im[15:8];

  logic signed [24:0] rr_low;
  logic signed [24:0] ii_low;
  logic signed [24:0] ri_low;
  logic signed [24:0] ir_low;
  logic signed [23:0] rr_high;
  logic signed [23:0] ii_high;
  logic signed [23:0] ri_high;
  logic signed [23:0] ir_high;
  logic [2:0]         stage1_flags;

  always_ff @(posedge clk) begin
    rr_low <= tap_re * re_low;
    ii_low <= tap_im * im_low;
    ri_low <= tap_re * im_low;
    ir_low <= tap_im * re_low;
    rr_high <= tap_re * re_high;
    ii_high <= tap_im * im_high;
    ri_high <= tap_re * im_high;
    ir_high <= tap_im * re_high;
  end

  // Stage 2: full products
  logic signed [31:0] rr;
  logic signed [31:0] ii;
  logic signed [31:0] ri;
  logic signed [31:0] ir;
  logic [2:0]         stage2_flags;

  always_ff @(posedge clk) begin
    rr <= {rr_high, 8'd0} + 32'(rr_low);
    ii <= {ii_high, 8'd0} + 32'(ii_low);
    ri <= {ri_high, 8'd0} + 32'(ri_low);
    ir <= {ir_high, 8'd0} + 32'(ir_low);
  end

  // Stage 3: complex sum
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic [2:0]         stage3_flags;

  always_ff @(posedge clk) begin
    product_re <= 33'(rr) - 33'(ii);
    product_im <= 33'(ri) + 33'(ir);
  end

  // valid, first, last
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_flags <= '0;
      stage2_flags <= '0;
      stage3_flags <= '0;
    end else begin
      stage1_flags <= {in_last, in_first, in_valid};
      stage2_flags <= stage1_flags;
      stage3_flags <= stage2_flags;
    end
  end

  // Accumulator, a one-cycle loop. 40 bits hold 128 products of at most 2^31 each.
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic               acc_final;

  always_ff @(posedge clk) begin
    if (stage3_flags[0]) begin
      if (stage3_flags[1]) begin
        acc_re <= 40'(product_re);
        acc_im <= 40'(product_im);
      end else begin
        acc_re <= acc_re + 40'(product_re);
        acc_im <= acc_im + 40'(product_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_final <= 1'b0;
    end else begin
      acc_final <= stage3_flags[0] & stage3_flags[2];
    end
  end

  // Round and saturate on t = acc >> 14, so that ecorr = (t + 1) >> 1. The range checks
  // compare t with constants and run beside the 17-bit increment instead of after it.
  logic signed [25:0] scaled_re;
  logic signed [25:0] scaled_im;
  logic [16:0]        rounded_re;
  logic [16:0]        rounded_im;
  logic [15:0]        result_re;
  logic [15:0]        result_im;
  assign scaled_re = acc_re[39:14];
  assign scaled_im = acc_im[39:14];
  assign rounded_re = scaled_re[16:0] + 17'd1;
  assign rounded_im = scaled_im[16:0] + 17'd1;

  always_comb begin
    if (scaled_re >= 26'sd65535) begin
      result_re = 16'h7fff;
    end else if (scaled_re < -26'sd65537) begin
      result_re = 16'h8000;
    end else begin
      result_re = rounded_re[16:1];
    end
    if (scaled_im >= 26'sd65535) begin
      result_im = 16'h7fff;
    end else if (scaled_im < -26'sd65537) begin
      result_im = 16'h8000;
    end else begin
      result_im = rounded_im[16:1];
    end
  end

  always_ff @(posedge clk) begin
    if (acc_final) begin
      out_data <= {result_im, result_re};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= acc_final;
    end
  end

endmodule
