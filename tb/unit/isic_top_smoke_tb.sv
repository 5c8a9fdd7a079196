// Smoke test of the whole block against one case from the bit-true model.
`timescale 1ps/1ps
module isic_top_smoke_tb #(
  parameter int MACS = 2
);

  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_PACKETS = 64;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #625 clk = ~clk;
  always #2500 reg_clk = ~reg_clk;

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // ports
  logic [31:0] s_smp_tdata;
  logic [4:0]  s_smp_tuser;
  logic        s_smp_tlast;
  logic        s_smp_tvalid;
  logic        s_smp_tready;
  logic [31:0] s_tap_tdata;
  logic [3:0]  s_tap_tuser;
  logic        s_tap_tlast;
  logic        s_tap_tvalid;
  logic        s_tap_tready;
  logic [15:0] s_dec_first_tdata;
  logic [3:0]  s_dec_first_tuser;
  logic        s_dec_first_tlast;
  logic        s_dec_first_tvalid;
  logic        s_dec_first_tready;
  logic [15:0] s_dec_final_tdata;
  logic [3:0]  s_dec_final_tuser;
  logic        s_dec_final_tlast;
  logic        s_dec_final_tvalid;
  logic        s_dec_final_tready;
  logic [31:0] m_tone_tdata;
  logic [11:0] m_tone_tuser;
  logic        m_tone_tlast;
  logic        m_tone_tvalid;
  logic        m_tone_tready;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  isic #(.MACS(MACS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_smp_tdata(s_smp_tdata),
    .s_smp_tuser(s_smp_tuser),
    .s_smp_tlast(s_smp_tlast),
    .s_smp_tvalid(s_smp_tvalid),
    .s_smp_tready(s_smp_tready),
    .s_tap_tdata(s_tap_tdata),
    .s_tap_tuser(s_tap_tuser),
    .s_tap_tlast(s_tap_tlast),
    .s_tap_tvalid(s_tap_tvalid),
    .s_tap_tready(s_tap_tready),
    .s_dec_first_tdata(s_dec_first_tdata),
    .s_dec_first_tuser(s_dec_first_tuser),
    .s_dec_first_tlast(s_dec_first_tlast),
    .s_dec_first_tvalid(s_dec_first_tvalid),
    .s_dec_first_tready(s_dec_first_tready),
    .s_dec_final_tdata(s_dec_final_tdata),
    .s_dec_final_tuser(s_dec_final_tuser),
    .s_dec_final_tlast(s_dec_final_tlast),
    .s_dec_final_tvalid(s_dec_final_tvalid),
    .s_dec_final_tready(s_dec_final_tready),
    .m_tone_tdata(m_tone_tdata),
    .m_tone_tuser(m_tone_tuser),
    .m_tone_tlast(m_tone_tlast),
    .m_tone_tvalid(m_tone_tvalid),
    .m_tone_tready(m_tone_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // case files
  string       case_dir;
  logic [31:0] params [16];
  logic [31:0] twiddle [512];
  logic [31:0] sample_words [MAX_WORDS];
  logic [31:0] sample_meta [MAX_PACKETS];
  logic [31:0] first_words [MAX_WORDS];
  logic [31:0] first_meta [MAX_PACKETS];
  logic [31:0] final_words [MAX_WORDS];
  logic [31:0] final_meta [MAX_PACKETS];
  logic [31:0] tap_words [MAX_WORDS];
  logic [31:0] tap_meta [MAX_PACKETS];
  logic [31:0] tone_words [MAX_WORDS];

  // Stream sources offer every beat as early as the block takes it. In the stall mode they leave
  // random gaps between beats, never withdrawing a beat once offered, and tones meet random tready.
  logic streams_on = 1'b0;
  bit   stall_mode = 1'b0;
  logic [4:0] gaps = 5'b0;
  logic [3:0] offer = 4'hF;
  logic [3:0] taken;

  always @(posedge clk) begin
    if (stall_mode) begin
      gaps <= 5'($urandom);
      for (int i = 0; i < 4; i++) begin
        offer[i] <= (offer[i] && !taken[i]) || gaps[i];
      end
    end
  end

  assign m_tone_tready = !gaps[4];
  assign taken = {s_tap_tvalid && s_tap_tready, s_dec_final_tvalid && s_dec_final_tready,
                  s_dec_first_tvalid && s_dec_first_tready, s_smp_tvalid && s_smp_tready};
  int   tone_symbols = 0;

  int sample_beat = 0;
  int sample_packet = 0;
  int sample_in_packet = 0;
  int first_beat = 0;
  int first_packet = 0;
  int first_in_packet = 0;
  int final_beat = 0;
  int final_packet = 0;
  int final_in_packet = 0;
  int tap_beat = 0;
  int tap_packet = 0;
  int tap_in_packet = 0;

  assign s_smp_tvalid = streams_on && offer[0] && sample_packet < int'(params[0]);
  assign s_smp_tdata = sample_words[sample_beat];
  assign s_smp_tuser = sample_meta[sample_packet][20:16];
  assign s_smp_tlast = sample_in_packet == int'(sample_meta[sample_packet][15:0]) - 1;

  assign s_dec_first_tvalid = streams_on && offer[1] && first_packet < int'(params[1]);
  assign s_dec_first_tdata = first_words[first_beat][15:0];
  assign s_dec_first_tuser = first_meta[first_packet][19:16];
  assign s_dec_first_tlast = first_in_packet == int'(first_meta[first_packet][15:0]) - 1;

  // The deadline case holds the final stream after its first packets until some tone symbols have left.
  int final_hold_packets = -1;
  int final_release_symbols = 0;
  logic final_held;

  // In the loop mode the final packet of a symbol is offered only after that symbol's last tone.
  bit loop_mode = 1'b0;
  longint final_end [MAX_PACKETS];

  assign final_held = (final_hold_packets >= 0 && final_packet >= final_hold_packets && tone_symbols < final_release_symbols)
                   || (loop_mode && tone_symbols < final_packet + 1);
  assign s_dec_final_tvalid = streams_on && offer[2] && final_packet < int'(params[2]) && !final_held;
  assign s_dec_final_tdata = final_words[final_beat][15:0];
  assign s_dec_final_tuser = final_meta[final_packet][19:16];
  assign s_dec_final_tlast = final_in_packet == int'(final_meta[final_packet][15:0]) - 1;

  assign s_tap_tvalid = streams_on && offer[3] && tap_packet < int'(params[3]);
  assign s_tap_tdata = tap_words[tap_beat];
  assign s_tap_tuser = tap_meta[tap_packet][19:16];
  assign s_tap_tlast = tap_in_packet == int'(tap_meta[tap_packet][15:0]) - 1;

  always @(posedge clk) begin
    if (s_smp_tvalid && s_smp_tready) begin
      sample_beat <= sample_beat + 1;
      if (s_smp_tlast) begin
        sample_packet <= sample_packet + 1;
        sample_in_packet <= 0;
      end else begin
        sample_in_packet <= sample_in_packet + 1;
      end
    end
    if (s_dec_first_tvalid && s_dec_first_tready) begin
      first_beat <= first_beat + 1;
      if (s_dec_first_tlast) begin
        first_packet <= first_packet + 1;
        first_in_packet <= 0;
      end else begin
        first_in_packet <= first_in_packet + 1;
      end
    end
    if (s_dec_final_tvalid && s_dec_final_tready) begin
      final_beat <= final_beat + 1;
      if (s_dec_final_tlast) begin
        final_end[final_packet] = cycle;
        final_packet <= final_packet + 1;
        final_in_packet <= 0;
      end else begin
        final_in_packet <= final_in_packet + 1;
      end
    end
    if (s_tap_tvalid && s_tap_tready) begin
      tap_beat <= tap_beat + 1;
      if (s_tap_tlast) begin
        tap_packet <= tap_packet + 1;
        tap_in_packet <= 0;
      end else begin
        tap_in_packet <= tap_in_packet + 1;
      end
    end
  end

  // tone check
  longint cycle = 0;
  int     tone_count = 0;
  int     tone_errors = 0;
  int     index_errors = 0;
  longint symbol_end [MAX_PACKETS];

  function automatic logic [11:0] bitrev12(input logic [11:0] value);
    for (int i = 0; i < 12; i++) begin
      bitrev12[i] = value[11 - i];
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_tone_tvalid && m_tone_tready) begin
      automatic int position = tone_count % 4096;
      automatic int symbol = tone_count / 4096;
      automatic logic [31:0] expected = tone_words[tone_count];
      if (symbol >= int'(params[8]) && m_tone_tdata !== expected) begin
        if (tone_errors < 8) begin
          $display("tone mismatch: symbol %0d position %0d got %08h expected %08h", symbol, position, m_tone_tdata, expected);
        end
        tone_errors = tone_errors + 1;
      end
      if (m_tone_tuser !== bitrev12(12'(position)) || m_tone_tlast !== (position == 4095)) begin
        if (index_errors < 8) begin
          $display("tone index or tlast wrong: symbol %0d position %0d tuser %0d", symbol, position, m_tone_tuser);
        end
        index_errors = index_errors + 1;
      end
      if (position == 4095) begin
        symbol_end[symbol] = cycle;
        tone_symbols = tone_symbols + 1;
      end
      tone_count = tone_count + 1;
    end
  end

  // event trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace) begin
      if (dut.u_sequencer.feed_start) $display("%0d frame source %0d tag %02h", cycle, dut.u_sequencer.feed_source, dut.u_sequencer.feed_tag);
      if (dut.u_sequencer.conv_start) $display("%0d conv start region %0d", cycle, dut.u_sequencer.conv_region);
      if (dut.u_sequencer.conv_done) $display("%0d conv done", cycle);
      if (dut.u_sequencer.fft_start) $display("%0d fft start slot %0d wait %0d", cycle, dut.u_sequencer.fft_slot, dut.u_sequencer.fft_wait_corr);
      if (dut.u_sequencer.tap_activate) $display("%0d tap activate", cycle);
      if (dut.u_sequencer.symbol_start) $display("%0d symbol start user %02h slot %0d", cycle, dut.u_sequencer.symbol_user, dut.u_sequencer.symbol_slot);
      if (dut.u_sequencer.symbol_done) $display("%0d symbol done", cycle);
      if (dut.u_sequencer.feed_frame_done) $display("%0d frame done", cycle);
      if (dut.u_sequencer.flag_deadline) $display("%0d deadline flag", cycle);
    end
  end

  // register port
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    logic [31:0] value;
    longint limit;
    int midreset;

    void'($value$plusargs("final_hold_packets=%d", final_hold_packets));
    loop_mode = $test$plusargs("loop");
    stall_mode = $test$plusargs("stall");
    void'($value$plusargs("final_release_symbols=%d", final_release_symbols));
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/first";
    end
    for (int i = 0; i < MAX_PACKETS; i++) begin
      sample_meta[i] = 32'h0;
      first_meta[i] = 32'h0;
      final_meta[i] = 32'h0;
      tap_meta[i] = 32'h0;
    end
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/twiddle.hex"}, twiddle);
    $readmemh({case_dir, "/samples.hex"}, sample_words);
    $readmemh({case_dir, "/samples_meta.hex"}, sample_meta);
    $readmemh({case_dir, "/first.hex"}, first_words);
    $readmemh({case_dir, "/first_meta.hex"}, first_meta);
    $readmemh({case_dir, "/final.hex"}, final_words);
    $readmemh({case_dir, "/final_meta.hex"}, final_meta);
    $readmemh({case_dir, "/taps.hex"}, tap_words);
    $readmemh({case_dir, "/taps_meta.hex"}, tap_meta);
    $readmemh({case_dir, "/tones.hex"}, tone_words);
    $display("case %s: %0d sample packets, %0d tone symbols expected", case_dir, params[0], params[4]);

    // Both resets are held for more than their minimum of eight cycles.
    repeat (4) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    reg_read(8'h00, value);
    check("capability reports MACS", value == 32'(MACS));
    reg_read(8'h14, value);
    check("deadline reset value", value == 32'h4000);

    // setup
    reg_write(8'h04, params[6]);
    if (params[7] != 32'h0) begin
      reg_write(8'h14, params[7]);
    end
    reg_write(8'h0C, 32'h0);
    for (int i = 0; i < 512; i++) begin
      reg_write(8'h10, twiddle[i]);
    end
    reg_read(8'h0C, value);
    check("twiddle address wrapped after 256 words", value == 32'h0);

    @(posedge clk);
    streams_on <= 1'b1;

    // An optional core reset in mid-traffic restarts the case.
    if ($value$plusargs("midreset=%d", midreset)) begin
      repeat (midreset) @(posedge clk);
      core_reset_restart();
      reg_write(8'h04, params[6]);
      if (params[7] != 32'h0) begin
        reg_write(8'h14, params[7]);
      end
    end

    limit = cycle + 40000 * (longint'(params[0]) + 2);
    while (tone_symbols < int'(params[4]) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    check("every tone symbol left", tone_symbols == int'(params[4]));
    check("tones equal the model", tone_errors == 0 && tone_count >= 4096 * int'(params[4]));
    check("tone index and tlast", index_errors == 0);
    reg_read(8'h18, value);
    check("TONE_SYMBOLS count", value == params[4]);
    reg_read(8'h08, value);
    check("FLAGS equal the model", value == params[5]);
    if (value != params[5]) begin
      $display("FLAGS %03h expected %03h", value, params[5]);
    end
    for (int s = 1; s < tone_symbols; s++) begin
      $display("symbol %0d: last tone at cycle %0d, %0d cycles after the previous", s, symbol_end[s], symbol_end[s] - symbol_end[s - 1]);
      if (loop_mode) begin
        $display("symbol %0d: decision loop %0d cycles", s, symbol_end[s] - final_end[s - 1]);
      end
    end

    if ($test$plusargs("reset_checks")) begin
      reset_checks();
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // A core reset of minimum length, after which the case starts again from its first packets.
  // The sources stop as the reset is asserted and offer again while the block is still in reset.
  task automatic core_reset_restart();
    streams_on <= 1'b0;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    check("every tready low four cycles into a core reset",
          {s_smp_tready, s_tap_tready, s_dec_first_tready, s_dec_final_tready, m_tone_tvalid} == 5'b0);
    sample_beat <= 0;
    sample_packet <= 0;
    sample_in_packet <= 0;
    first_beat <= 0;
    first_packet <= 0;
    first_in_packet <= 0;
    final_beat <= 0;
    final_packet <= 0;
    final_in_packet <= 0;
    tap_beat <= 0;
    tap_packet <= 0;
    tap_in_packet <= 0;
    tone_count = 0;
    tone_symbols = 0;
    tone_errors = 0;
    index_errors = 0;
    @(posedge clk);
    streams_on <= 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Resets of each domain alone at their minimum length, with a register access meeting each.
  task automatic reset_checks();
    logic [31:0] value;
    longint limit;

    // A register-port reset abandons the handshake; the held request repeats the write after it.
    @(posedge reg_clk);
    reg_we <= 1'b1;
    reg_addr <= 8'h14;
    reg_wdata <= 32'h0000_0555;
    reg_req <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (8) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
    reg_read(8'h00, value);
    check("register port answers after its own reset", value == 32'(MACS));
    reg_read(8'h14, value);
    check("write held across a register-port reset lands", value == 32'h0000_0555);

    // A write that meets a core reset is performed after the core leaves it.
    fork
      reg_write(8'h14, 32'h0000_1234);
      begin
        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    reg_read(8'h14, value);
    check("write meeting a core reset is performed after it", value == 32'h0000_1234);
    reg_read(8'h18, value);
    check("core reset clears TONE_SYMBOLS", value == 32'h0);

    // Second pass of the case after a core reset, streams offered from the first cycle after it.
    core_reset_restart();
    fork
      reg_write(8'h04, params[6]);
    join_none

    limit = cycle + 40000 * (longint'(params[0]) + 2);
    while (tone_symbols < int'(params[4]) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    check("after core reset: tones equal the model, twiddles kept", tone_errors == 0 && tone_symbols == int'(params[4]));
    reg_read(8'h08, value);
    check("after core reset: FLAGS equal the model", value == params[5]);
  endtask

endmodule
