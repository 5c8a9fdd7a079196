// ISI canceller for one receive antenna.
module isic #(
  parameter int MACS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [31:0] s_smp_tdata,
  input  logic [4:0]  s_smp_tuser,
  input  logic        s_smp_tlast,
  input  logic        s_smp_tvalid,
  output logic        s_smp_tready,

  input  logic [31:0] s_tap_tdata,
  input  logic [3:0]  s_tap_tuser,
  input  logic        s_tap_tlast,
  input  logic        s_tap_tvalid,
  output logic        s_tap_tready,

  input  logic [15:0] s_dec_first_tdata,
  input  logic [3:0]  s_dec_first_tuser,
  input  logic        s_dec_first_tlast,
  input  logic        s_dec_first_tvalid,
  output logic        s_dec_first_tready,

  input  logic [15:0] s_dec_final_tdata,
  input  logic [3:0]  s_dec_final_tuser,
  input  logic        s_dec_final_tlast,
  input  logic        s_dec_final_tvalid,
  output logic        s_dec_final_tready,

  output logic [31:0] m_tone_tdata,
  output logic [11:0] m_tone_tuser,
  output logic        m_tone_tlast,
  output logic        m_tone_tvalid,
  input  logic        m_tone_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import isic_pkg::*;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'h00;

  // resets
  logic rst;
  logic ifc_enable;
  logic reg_rst;
  logic reg_ifc_enable;

  isic_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .rst(rst),
    .ifc_enable(ifc_enable)
  );

  isic_reset_sync u_reg_reset (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .rst(reg_rst),
    .ifc_enable(reg_ifc_enable)
  );

  // input registers
  logic [31:0] sample_data;
  logic [4:0]  sample_user;
  logic        sample_last;
  logic        sample_valid;
  logic        sample_ready;

  isic_stream_in #(.WIDTH(38)) u_sample_port (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .s_data({s_smp_tlast, s_smp_tuser, s_smp_tdata}),
    .s_valid(s_smp_tvalid),
    .s_ready(s_smp_tready),
    .m_data({sample_last, sample_user, sample_data}),
    .m_valid(sample_valid),
    .m_ready(sample_ready)
  );

  logic [31:0] tap_port_data;
  logic [3:0]  tap_port_user;
  logic        tap_port_last;
  logic        tap_port_valid;
  logic        tap_port_ready;

  isic_stream_in #(.WIDTH(37)) u_tap_port (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .s_data({s_tap_tlast, s_tap_tuser, s_tap_tdata}),
    .s_valid(s_tap_tvalid),
    .s_ready(s_tap_tready),
    .m_data({tap_port_last, tap_port_user, tap_port_data}),
    .m_valid(tap_port_valid),
    .m_ready(tap_port_ready)
  );

  logic [15:0] first_data;
  logic [3:0]  first_user;
  logic        first_last;
  logic        first_valid;
  logic        first_ready;

  isic_stream_in #(.WIDTH(21)) u_first_port (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .s_data({s_dec_first_tlast, s_dec_first_tuser, s_dec_first_tdata}),
    .s_valid(s_dec_first_tvalid),
    .s_ready(s_dec_first_tready),
    .m_data({first_last, first_user, first_data}),
    .m_valid(first_valid),
    .m_ready(first_ready)
  );

  logic [15:0] final_data;
  logic [3:0]  final_user;
  logic        final_last;
  logic        final_valid;
  logic        final_ready;

  isic_stream_in #(.WIDTH(21)) u_final_port (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .s_data({s_dec_final_tlast, s_dec_final_tuser, s_dec_final_tdata}),
    .s_valid(s_dec_final_tvalid),
    .s_ready(s_dec_final_tready),
    .m_data({final_last, final_user, final_data}),
    .m_valid(final_valid),
    .m_ready(final_ready)
  );

  // register port and bank
  logic        access_valid;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  isic_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_ifc_enable(reg_ifc_enable),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  logic                  correct_enable;
  logic [19:0]           deadline;
  logic [FLAG_COUNT-1:0] flag_set;
  logic                  tone_symbol_done;
  logic                  tw_wr_req;
  logic [7:0]            tw_wr_addr;
  logic [63:0]           tw_wr_data;
  logic                  tw_wr_ack;

  isic_regs #(.MACS(MACS)) u_regs (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .correct_enable(correct_enable),
    .deadline(deadline),
    .flag_set(flag_set),
    .tone_symbol_done(tone_symbol_done),
    .tw_wr_req(tw_wr_req),
    .tw_wr_addr(tw_wr_addr),
    .tw_wr_data(tw_wr_data),
    .tw_wr_ack(tw_wr_ack)
  );

  // sample framing
  logic        slot_free;
  logic        symbol_slot;
  logic        symbol_start;
  logic [4:0]  symbol_user;
  logic        symbol_done;
  logic        symbol_done_slot;
  logic        buffer_wr_valid;
  logic        buffer_wr_ready;
  logic        buffer_wr_slot;
  logic        buffer_wr_last;
  logic [31:0] buffer_wr_data;
  logic        sample_early;
  logic        sample_late;

  isic_sample_in u_sample_in (
    .clk(clk),
    .rst(rst),
    .in_valid(sample_valid),
    .in_ready(sample_ready),
    .in_data(sample_data),
    .in_last(sample_last),
    .in_user(sample_user),
    .slot_free(slot_free),
    .slot(symbol_slot),
    .symbol_start(symbol_start),
    .symbol_user(symbol_user),
    .symbol_done(symbol_done),
    .symbol_done_slot(symbol_done_slot),
    .wr_valid(buffer_wr_valid),
    .wr_ready(buffer_wr_ready),
    .wr_slot(buffer_wr_slot),
    .wr_last(buffer_wr_last),
    .wr_data(buffer_wr_data),
    .flag_early(sample_early),
    .flag_late(sample_late)
  );

  // decision framing
  logic        first_head_valid;
  logic [3:0]  first_head_user;
  logic        first_feed;
  logic        first_drain;
  logic        first_discard;
  logic        first_beat_valid;
  logic        first_beat_ready;
  logic [15:0] first_beat_data;
  logic        first_mismatch;
  logic        first_early;
  logic        first_late;

  isic_decision_in u_first_in (
    .clk(clk),
    .rst(rst),
    .in_valid(first_valid),
    .in_ready(first_ready),
    .in_data(first_data),
    .in_last(first_last),
    .in_user(first_user),
    .head_valid(first_head_valid),
    .head_user(first_head_user),
    .feed(first_feed),
    .drain(first_drain),
    .discard(first_discard),
    .beat_valid(first_beat_valid),
    .beat_ready(first_beat_ready),
    .beat_data(first_beat_data),
    .flag_mismatch(first_mismatch),
    .flag_early(first_early),
    .flag_late(first_late)
  );

  logic        final_head_valid;
  logic [3:0]  final_head_user;
  logic        final_feed;
  logic        final_drain;
  logic        final_discard;
  logic        final_beat_valid;
  logic        final_beat_ready;
  logic [15:0] final_beat_data;
  logic        final_mismatch;
  logic        final_early;
  logic        final_late;

  isic_decision_in u_final_in (
    .clk(clk),
    .rst(rst),
    .in_valid(final_valid),
    .in_ready(final_ready),
    .in_data(final_data),
    .in_last(final_last),
    .in_user(final_user),
    .head_valid(final_head_valid),
    .head_user(final_head_user),
    .feed(final_feed),
    .drain(final_drain),
    .discard(final_discard),
    .beat_valid(final_beat_valid),
    .beat_ready(final_beat_ready),
    .beat_data(final_beat_data),
    .flag_mismatch(final_mismatch),
    .flag_early(final_early),
    .flag_late(final_late)
  );

  // tap framing
  logic        tap_valid;
  logic        tap_ready;
  logic [31:0] tap_data;
  logic        tap_last;
  logic [3:0]  tap_user;
  logic        tap_long;

  isic_tap_in u_tap_in (
    .clk(clk),
    .rst(rst),
    .in_valid(tap_port_valid),
    .in_ready(tap_port_ready),
    .in_data(tap_port_data),
    .in_last(tap_port_last),
    .in_user(tap_port_user),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_data(tap_data),
    .tap_last(tap_last),
    .tap_user(tap_user),
    .flag_long(tap_long)
  );

  // sequencer
  logic        flag_deadline;
  logic [1:0]  buffer_slot_free;
  logic        feed_busy;
  logic        feed_frame_done;
  logic        feed_start;
  logic [1:0]  feed_source;
  logic [7:0]  feed_tag;
  logic        fft_start;
  logic        fft_slot;
  logic        fft_wait_corr;
  logic        tap_shadow_full;
  logic [3:0]  tap_shadow_user;
  logic        tap_activate;
  logic        region_clear;
  logic        region;
  logic        conv_start;
  logic        conv_region;
  logic        conv_long;
  logic        conv_busy;
  logic        conv_done;

  isic_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .correct_enable(correct_enable),
    .deadline(deadline),
    .flag_deadline(flag_deadline),
    .symbol_start(symbol_start),
    .symbol_user(symbol_user),
    .symbol_slot(symbol_slot),
    .symbol_done(symbol_done),
    .symbol_done_slot(symbol_done_slot),
    .buffer_slot_free(buffer_slot_free),
    .slot_free(slot_free),
    .first_offered(first_valid),
    .first_head_valid(first_head_valid),
    .first_head_user(first_head_user),
    .first_feed(first_feed),
    .first_drain(first_drain),
    .first_discard(first_discard),
    .final_offered(final_valid),
    .final_head_valid(final_head_valid),
    .final_head_user(final_head_user),
    .final_feed(final_feed),
    .final_drain(final_drain),
    .final_discard(final_discard),
    .feed_busy(feed_busy),
    .feed_frame_done(feed_frame_done),
    .feed_start(feed_start),
    .feed_source(feed_source),
    .feed_tag(feed_tag),
    .fft_start(fft_start),
    .fft_slot(fft_slot),
    .fft_wait_corr(fft_wait_corr),
    .tap_shadow_full(tap_shadow_full),
    .tap_shadow_user(tap_shadow_user),
    .tap_activate(tap_activate),
    .region_clear(region_clear),
    .region(region),
    .conv_start(conv_start),
    .conv_region(conv_region),
    .conv_long(conv_long),
    .conv_done(conv_done)
  );

  assign flag_set[FLAG_FIRST_MISMATCH] = first_mismatch;
  assign flag_set[FLAG_FINAL_MISMATCH] = final_mismatch;
  assign flag_set[FLAG_FIRST_EARLY] = first_early;
  assign flag_set[FLAG_FIRST_LATE] = first_late;
  assign flag_set[FLAG_FINAL_EARLY] = final_early;
  assign flag_set[FLAG_FINAL_LATE] = final_late;
  assign flag_set[FLAG_SAMPLE_EARLY] = sample_early;
  assign flag_set[FLAG_SAMPLE_LATE] = sample_late;
  assign flag_set[FLAG_TAP_LONG] = tap_long;
  assign flag_set[FLAG_DEADLINE] = flag_deadline;

  // engine input
  logic        fft_valid;
  logic        fft_ready;
  logic [31:0] fft_data;
  logic        fft_last;
  logic        fft_busy;
  logic        tone_room;
  logic        engine_in_valid;
  logic [31:0] engine_in_data;
  logic [7:0]  engine_in_tag;

  isic_engine_feed u_engine_feed (
    .clk(clk),
    .rst(rst),
    .start(feed_start),
    .start_source(feed_source),
    .start_tag(feed_tag),
    .busy(feed_busy),
    .frame_done(feed_frame_done),
    .first_valid(first_beat_valid),
    .first_ready(first_beat_ready),
    .first_data(first_beat_data),
    .final_valid(final_beat_valid),
    .final_ready(final_beat_ready),
    .final_data(final_beat_data),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_data(fft_data),
    .tone_room(tone_room),
    .in_valid(engine_in_valid),
    .in_data(engine_in_data),
    .in_tag(engine_in_tag)
  );

  // transform engine
  logic        engine_out_valid;
  logic [31:0] engine_out_data;
  logic [11:0] engine_out_pos;
  logic [7:0]  engine_out_tag;
  logic        engine_busy;

  isic_engine u_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_valid(engine_in_valid),
    .in_data(engine_in_data),
    .in_tag(engine_in_tag),
    .out_valid(engine_out_valid),
    .out_data(engine_out_data),
    .out_pos(engine_out_pos),
    .out_tag(engine_out_tag),
    .engine_busy(engine_busy),
    .tw_wr_req(tw_wr_req),
    .tw_wr_addr(tw_wr_addr),
    .tw_wr_data(tw_wr_data),
    .tw_wr_ack(tw_wr_ack)
  );

  // sample buffer and correction
  logic        corr_valid;
  logic [6:0]  corr_index;
  logic [31:0] corr_data;
  logic        corr_slot;

  isic_sample_buffer u_sample_buffer (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .scan_en(scan_en),
    .wr_valid(buffer_wr_valid),
    .wr_ready(buffer_wr_ready),
    .wr_slot(buffer_wr_slot),
    .wr_last(buffer_wr_last),
    .wr_data(buffer_wr_data),
    .corr_valid(corr_valid),
    .corr_index(corr_index),
    .corr_data(corr_data),
    .corr_slot(corr_slot),
    .corr_done(conv_done),
    .fft_start(fft_start),
    .fft_slot(fft_slot),
    .fft_wait_corr(fft_wait_corr),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_data(fft_data),
    .fft_last(fft_last),
    .fft_busy(fft_busy),
    .slot_free(buffer_slot_free)
  );

  // convolver
  isic_convolver #(.MACS(MACS)) u_convolver (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .scan_en(scan_en),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_data(tap_data),
    .tap_last(tap_last),
    .tap_user(tap_user),
    .tap_shadow_full(tap_shadow_full),
    .tap_shadow_user(tap_shadow_user),
    .tap_activate(tap_activate),
    .eng_valid(engine_out_valid),
    .eng_pos(engine_out_pos),
    .eng_data(engine_out_data),
    .eng_tag(engine_out_tag),
    .region_clear(region_clear),
    .region(region),
    .conv_start(conv_start),
    .conv_region(conv_region),
    .conv_long(conv_long),
    .conv_slot(conv_region),
    .conv_busy(conv_busy),
    .conv_done(conv_done),
    .corr_valid(corr_valid),
    .corr_index(corr_index),
    .corr_data(corr_data),
    .corr_slot(corr_slot)
  );

  // tone output
  isic_tone_out u_tone_out (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .eng_valid(engine_out_valid),
    .eng_pos(engine_out_pos),
    .eng_data(engine_out_data),
    .eng_tag(engine_out_tag),
    .m_tone_tdata(m_tone_tdata),
    .m_tone_tuser(m_tone_tuser),
    .m_tone_tlast(m_tone_tlast),
    .m_tone_tvalid(m_tone_tvalid),
    .m_tone_tready(m_tone_tready),
    .room(tone_room),
    .tone_symbol_done(tone_symbol_done)
  );

endmodule
