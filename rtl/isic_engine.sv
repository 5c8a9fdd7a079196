// Shared 4096-point transform engine, radix-2^4 single-delay feedback in twelve stages.
//
// Delay lines and position counters advance only when a sample enters, while the
// registers between stages run freely, so samples in flight drain during gaps.
// Output position t of frame f leaves ENGINE_LATENCY cycles after input sample
// f * 4096 + 4095 + t has entered. Inverse frames are conjugated on the way in and out.
module isic_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [7:0]  in_tag,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [11:0] out_pos,
  output logic [7:0]  out_tag,
  output logic        engine_busy,
  input  logic        tw_wr_req,
  input  logic [7:0]  tw_wr_addr,
  input  logic [63:0] tw_wr_data,
  output logic        tw_wr_ack
);

  // W16 stages take two cycles and the two twiddle stages three
  function automatic int multiplier_latency(input int stage);
    if (stage % 4 == 1) begin
      return 2;
    end else if (stage == 3 || stage == 7) begin
      return 3;
    end
    return 0;
  endfunction

  function automatic int stage_offset(input int stage);
    int offset;
    offset = 0;
    for (int s = 0; s < stage; s++) begin
      offset = offset + 1 + multiplier_latency(s);
    end
    return offset;
  endfunction

  localparam int ENGINE_LATENCY = stage_offset(11) + 1;
  localparam int LAST_TICK = ENGINE_LATENCY - 1;
  localparam int TWIDDLE_LEAD = 6;
  localparam int W256_LEAD = 4;

  logic                    gclk;
  logic                    activity;
  logic [LAST_TICK:1]      valid_delay;
  logic [LAST_TICK:0]      valid_pipe;
  logic [11:0]             in_count;
  logic [7:0]              frame_tag;
  logic [11:0]             out_count;
  logic                    out_started;
  logic                    out_conjugate;
  logic [31:0]             stage_in [12];
  logic [31:0]             stage_out [12];
  logic [3:0]              stage_exponent [12];
  logic [15:0]             twiddle_re [2];
  logic [15:0]             twiddle_im [2];

  // clock gate
  assign activity = (|valid_pipe) | out_valid | tw_wr_req | tw_wr_ack;

  isic_clock_gate u_clock_gate (
    .clk(clk),
    .enable(activity | rst),
    .test_enable(test_mode),
    .gclk(gclk)
  );

  // sample timing
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= valid_pipe[LAST_TICK-1:0];
    end
  end

  assign valid_pipe = {valid_delay, in_valid};

  assign engine_busy = (|valid_delay) | out_valid;

  // frame count and tag
  always_ff @(posedge gclk) begin
    if (rst) begin
      in_count <= '0;
      frame_tag <= '0;
    end else if (in_valid) begin
      in_count <= in_count + 1'b1;
      if (in_count == 12'hfff) begin
        frame_tag <= in_tag;
      end
    end
  end

  // The engine has no input register of its own. in_valid, in_data and in_tag must come
  // straight from flops, because they reach the first butterfly and the clock gate directly.
  assign stage_in[0] = in_data;

  // stages and multipliers
  generate
    for (genvar s = 0; s < 12; s++) begin : g_stage
      isic_engine_stage #(.STAGE(s)) u_stage (
        .clk(gclk),
        .rst(rst),
        .scan_en(scan_en),
        .tick(valid_pipe[stage_offset(s)]),
        .conjugate_in((s == 0) ? in_tag[0] : 1'b0),
        .conjugate_out((s == 11) ? out_conjugate : 1'b0),
        .in_data(stage_in[s]),
        .out_data(stage_out[s]),
        .out_exponent(stage_exponent[s])
      );

      if (s % 4 == 1) begin : g_w16
        isic_w16 u_w16 (
          .clk(gclk),
          .in_data(stage_out[s]),
          .exponent(stage_exponent[s]),
          .out_data(stage_in[s+1])
        );
      end else if (s == 3 || s == 7) begin : g_twiddle
        isic_cmul u_cmul (
          .clk(gclk),
          .in_data(stage_out[s]),
          .coefficient_re(twiddle_re[s/4]),
          .coefficient_im(twiddle_im[s/4]),
          .out_data(stage_in[s+1])
        );
      end else if (s < 11) begin : g_direct
        assign stage_in[s+1] = stage_out[s];
      end
    end
  endgenerate

  // twiddles, one cycle ahead of the samples at the multipliers
  isic_twiddle #(.START(256)) u_twiddle (
    .clk(gclk),
    .rst(rst),
    .scan_en(scan_en),
    .tick(valid_pipe[stage_offset(3) + 1 - TWIDDLE_LEAD]),
    .coefficient_re(twiddle_re[0]),
    .coefficient_im(twiddle_im[0]),
    .write_request(tw_wr_req),
    .write_address(tw_wr_addr),
    .write_data(tw_wr_data),
    .write_ack(tw_wr_ack)
  );

  isic_twiddle_w256 #(.START(16)) u_twiddle_w256 (
    .clk(gclk),
    .rst(rst),
    .tick(valid_pipe[stage_offset(7) + 1 - W256_LEAD]),
    .coefficient_re(twiddle_re[1]),
    .coefficient_im(twiddle_im[1])
  );

  // Output positions start at 1 after reset, and everything before frame 0's
  // position 0 belongs to no frame, so out_valid waits for the first position 0.
  assign out_conjugate = (out_count == '0) ? frame_tag[0] : out_tag[0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_count <= 12'd1;
      out_started <= 1'b0;
      out_valid <= 1'b0;
      out_pos <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= valid_pipe[LAST_TICK] & (out_started | (out_count == '0));
      if (valid_pipe[LAST_TICK]) begin
        out_count <= out_count + 1'b1;
        out_pos <= out_count;
        if (out_count == '0) begin
          out_started <= 1'b1;
          out_tag <= frame_tag;
        end
      end
    end
  end

  assign out_data = stage_out[11];

endmodule
