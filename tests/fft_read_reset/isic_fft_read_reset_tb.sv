// Core reset during the FFT read of the sample buffer, seen at the ports of isic (specification, section
// "Verification", "Core reset during the FFT read").
//
// Case "first" of tests/cases: one symbol with its first-pass packet and a tap set of 128 taps, and the symbol's
// expected tones. Every trial starts from a core reset and offers the three packets, without gaps, from the same
// cycle after it, so the block takes the same course in each. The first trial measures the cycle of the first tone.
// The FFT takes the symbol's samples from the sample buffer one a cycle, and its first tone leaves a fixed latency
// after the last, so a core reset LEAD cycles before the measured first tone meets the read about LEAD / 8 words
// before its end. The later trials put a core reset there, at a quarter, half and three quarters of the read, and then
// offer the packets again: the symbol's 4096 tones must match the case, with their tuser and tlast, and the first tone
// must leave in the measured cycle. The bench reads the sample buffer's read state at each reset only to confirm that
// premise, so it runs on the RTL alone; the outcome is judged at the ports.
`timescale 1ns/1ps
module isic_fft_read_reset_tb;

  localparam int N = 4096;
  localparam int TAP_BEATS = 128;
  localparam real PERIOD_NS = 1.25;
  localparam real EDGE_LEAD_NS = 0.02;
  localparam real DRIVE_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int START_CYCLES = 16;
  localparam int TRIAL_CYCLES = 60000;
  localparam int REG_TIMEOUT = 1000;
  localparam logic [7:0] ADDR_FLAGS = 8'h08;
  localparam logic [7:0] ADDR_TWIDDLE_ADDR = 8'h0C;
  localparam logic [7:0] ADDR_TWIDDLE_DATA = 8'h10;
  localparam logic [7:0] ADDR_TONE_SYMBOLS = 8'h18;
  localparam int LEADS [3] = '{3072, 2048, 1024};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [31:0] s_smp_tdata = '0;
  logic [4:0] s_smp_tuser = '0;
  logic s_smp_tlast = 1'b0;
  logic s_smp_tvalid = 1'b0;
  logic s_smp_tready;
  logic [31:0] s_tap_tdata = '0;
  logic [3:0] s_tap_tuser = '0;
  logic s_tap_tlast = 1'b0;
  logic s_tap_tvalid = 1'b0;
  logic s_tap_tready;
  logic [15:0] s_dec_first_tdata = '0;
  logic [3:0] s_dec_first_tuser = '0;
  logic s_dec_first_tlast = 1'b0;
  logic s_dec_first_tvalid = 1'b0;
  logic s_dec_first_tready;
  logic [15:0] s_dec_final_tdata = '0;
  logic [3:0] s_dec_final_tuser = '0;
  logic s_dec_final_tlast = 1'b0;
  logic s_dec_final_tvalid = 1'b0;
  logic s_dec_final_tready;
  logic [31:0] m_tone_tdata;
  logic [11:0] m_tone_tuser;
  logic m_tone_tlast;
  logic m_tone_tvalid;
  logic m_tone_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.3819;
    forever #2.5 reg_clk = ~reg_clk;
  end

  isic dut (.*);

  // Each trial prints its first ten errors and counts the rest.
  localparam int PRINTED_ERRORS = 10;
  int errors = 0;
  int trial_errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    trial_errors++;
    if (trial_errors <= PRINTED_ERRORS) begin
      $error("%s (cycle %0d)", message, cycle);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // case
  string case_dir;
  logic [31:0] params [16];
  logic [31:0] twiddle [512];
  logic [31:0] samples [N];
  logic [31:0] first [N];
  logic [31:0] taps [TAP_BEATS];
  logic [31:0] tones [N];
  logic [31:0] sample_meta [1];
  logic [31:0] first_meta [1];
  logic [31:0] tap_meta [1];

  // Each file is read into the staging array, where a missing or short file leaves its last entry unknown.
  logic [31:0] staging [N];

  task automatic read_file(input string name, input int entries);
    foreach (staging[i]) staging[i] = 'x;
    $readmemh({case_dir, "/", name}, staging, 0, entries - 1);
    if ($isunknown(staging[entries - 1])) begin
      fail($sformatf("case file %s/%s is missing or has fewer than %0d entries", case_dir, name, entries));
    end
  endtask

  task automatic load_case();
    read_file("params.hex", 9);
    foreach (params[i]) params[i] = staging[i];
    read_file("twiddle.hex", 512);
    foreach (twiddle[i]) twiddle[i] = staging[i];
    read_file("samples.hex", N);
    samples = staging;
    read_file("first.hex", N);
    first = staging;
    read_file("taps.hex", TAP_BEATS);
    foreach (taps[i]) taps[i] = staging[i];
    read_file("tones.hex", N);
    tones = staging;
    read_file("samples_meta.hex", 1);
    sample_meta[0] = staging[0];
    read_file("first_meta.hex", 1);
    first_meta[0] = staging[0];
    read_file("taps_meta.hex", 1);
    tap_meta[0] = staging[0];
    if (errors != 0) return;
    // one sample packet, one first-pass packet, no final packet, one tap set and one tone symbol, with FLAGS 0,
    // CONTROL and DEADLINE at their reset values and every tone checked
    if (params[0] != 1 || params[1] != 1 || params[2] != 0 || params[3] != 1 || params[4] != 1 || params[5] != 0
        || params[6] != 1 || params[7] != 0 || params[8] != 0) begin
      fail("the case is not one symbol with a first-pass packet and a tap set, from the reset values");
    end
    if (sample_meta[0][15:0] != N || first_meta[0][15:0] != N || tap_meta[0][15:0] != TAP_BEATS) begin
      fail($sformatf("packet lengths %0d, %0d and %0d, expected %0d, %0d and %0d", sample_meta[0][15:0],
                     first_meta[0][15:0], tap_meta[0][15:0], N, N, TAP_BEATS));
    end
  endtask

  // register port host, four-phase on reg_clk
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    result = 'x;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        #(DRIVE_NS);
        waited++;
      end while (reg_ack !== (phase == 0) && waited < REG_TIMEOUT);
      if (reg_ack !== (phase == 0)) begin
        fail($sformatf("reg_ack %s for an access to %02h", phase == 0 ? "never high" : "stuck high", address));
        reg_req = 1'b0;
        return;
      end
      if (phase == 0) begin
        result = reg_rdata;
        reg_req = 1'b0;
      end
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // Sources: while sending, each stream offers its one packet without gaps, and every stream stops at a reset.
  bit sending = 1'b0;
  int smp_beat = 0;
  int first_beat = 0;
  int tap_beat = 0;

  always @(posedge clk) begin
    if (!sending) begin
      smp_beat = 0;
      first_beat = 0;
      tap_beat = 0;
    end else begin
      if (s_smp_tvalid === 1'b1 && s_smp_tready === 1'b1) smp_beat++;
      if (s_dec_first_tvalid === 1'b1 && s_dec_first_tready === 1'b1) first_beat++;
      if (s_tap_tvalid === 1'b1 && s_tap_tready === 1'b1) tap_beat++;
    end
    s_smp_tvalid <= sending && smp_beat < N;
    s_smp_tdata <= samples[smp_beat % N];
    s_smp_tuser <= sample_meta[0][20:16];
    s_smp_tlast <= smp_beat == N - 1;
    s_dec_first_tvalid <= sending && first_beat < N;
    s_dec_first_tdata <= first[first_beat % N][15:0];
    s_dec_first_tuser <= first_meta[0][19:16];
    s_dec_first_tlast <= first_beat == N - 1;
    s_tap_tvalid <= sending && tap_beat < TAP_BEATS;
    s_tap_tdata <= taps[tap_beat % TAP_BEATS];
    s_tap_tuser <= tap_meta[0][19:16];
    s_tap_tlast <= tap_beat == TAP_BEATS - 1;
  end

  // tone sink, with m_tone_tready always high
  bit checking = 1'b0;
  int tone_count = 0;
  int tones_differ = 0;
  int first_tone_cycle = -1;

  function automatic logic [11:0] bitrev12(input int value);
    logic [11:0] result;
    for (int i = 0; i < 12; i++) result[11 - i] = value[i];
    return result;
  endfunction

  always @(posedge clk) begin
    if (checking && rst_n === 1'b1 && $isunknown(m_tone_tvalid)) begin
      fail("unknown m_tone_tvalid");
    end
    if (checking && rst_n === 1'b1 && m_tone_tvalid === 1'b1) begin
      if (tone_count == 0) first_tone_cycle = cycle;
      if (tone_count >= N) begin
        fail("a tone beyond the symbol's 4096");
      end else begin
        if (m_tone_tdata !== tones[tone_count]) begin
          tones_differ++;
          fail($sformatf("tone position %0d: got %08h, expected %08h", tone_count, m_tone_tdata,
                         tones[tone_count]));
        end
        if (m_tone_tuser !== bitrev12(tone_count)) begin
          fail($sformatf("tone position %0d: tuser %0d, expected %0d", tone_count, m_tone_tuser,
                         bitrev12(tone_count)));
        end
        if (m_tone_tlast !== (tone_count == N - 1)) begin
          fail($sformatf("tone position %0d: tlast %b", tone_count, m_tone_tlast));
        end
      end
      tone_count++;
    end
  end

  // A core reset of the minimum length, asserted just before a clk edge. The sources stop with it.
  task automatic core_reset();
    @(posedge clk);
    #(PERIOD_NS - EDGE_LEAD_NS);
    rst_n = 1'b0;
    sending = 1'b0;
    checking = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
  endtask

  // The packets start START_CYCLES after the reset ends; start_cycle is the cycle of the edge that first sees them.
  task automatic start_packets(output int start_cycle);
    tone_count = 0;
    tones_differ = 0;
    first_tone_cycle = -1;
    checking = 1'b1;
    repeat (START_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    sending = 1'b1;
    start_cycle = cycle;
  endtask

  task automatic wait_symbol(input string what);
    int waited;
    waited = 0;
    while (tone_count < N && waited < TRIAL_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (tone_count < N) begin
      fail($sformatf("%s: %0d of %0d tones within %0d cycles", what, tone_count, N, TRIAL_CYCLES));
    end
    repeat (300) @(posedge clk);
    if (smp_beat != N || first_beat != N || tap_beat != TAP_BEATS) begin
      fail($sformatf("%s: %0d samples, %0d first-pass decisions and %0d taps taken", what, smp_beat, first_beat,
                     tap_beat));
    end
  endtask

  initial begin
    int start_cycle;
    int measured;
    int target;
    logic [31:0] value;

    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases/first";
    end
    load_case();

    // power-up reset of both domains
    repeat (16) @(posedge reg_clk);
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    if (errors == 0) begin
      reg_write(ADDR_TWIDDLE_ADDR, 0);
      foreach (twiddle[i]) reg_write(ADDR_TWIDDLE_DATA, twiddle[i]);
    end

    // the reference trial
    if (errors == 0) begin
      core_reset();
      start_packets(start_cycle);
      wait_symbol("reference trial");
      measured = first_tone_cycle - start_cycle;
      $display("reference trial: first tone %0d cycles after the packets start", measured);
      if (measured < N + 128) begin
        fail($sformatf("first tone %0d cycles after the packets start, before the FFT can have read the symbol",
                       measured));
      end
    end

    // Each trial runs whatever the others gave, once the case, the twiddle load and the reference trial have passed.
    if (errors == 0) begin
      $display("reference trial passed");
    end
    if (errors != 0) begin
      $display("the trials with a reset during the FFT read were not run");
    end else begin
      foreach (LEADS[i]) begin
        trial_errors = 0;
        core_reset();
        start_packets(start_cycle);
        target = start_cycle + measured - LEADS[i];
        while (cycle < target) @(posedge clk);
        if (tone_count != 0 || smp_beat != N) begin
          fail($sformatf("lead %0d: %0d tones out and %0d samples taken at the reset", LEADS[i], tone_count,
                         smp_beat));
        end
        $display("core reset %0d cycles before the first tone, at cycle %0d, at word %0d of the FFT read", LEADS[i],
                 cycle, dut.u_sample_buffer.read_word);
        // The premise, read inside the RTL: the reset meets the read with 64 of its 512 words or more on either side.
        if (dut.u_sample_buffer.fft_active !== 1'b1 || dut.u_sample_buffer.read_word < 10'd64
            || dut.u_sample_buffer.read_word > 10'd448) begin
          fail($sformatf("lead %0d: the reset does not meet the middle of an FFT read (active %b, word %0d)",
                         LEADS[i], dut.u_sample_buffer.fft_active, dut.u_sample_buffer.read_word));
        end
        core_reset();
        start_packets(start_cycle);
        wait_symbol($sformatf("after the reset %0d cycles before the first tone", LEADS[i]));
        if (first_tone_cycle - start_cycle != measured) begin
          fail($sformatf("after the reset %0d cycles before the first tone: first tone %0d cycles after the start, %s %0d",
                         LEADS[i], first_tone_cycle - start_cycle, "reference", measured));
        end
        $display("trial with the reset %0d cycles before the first tone: %0d errors (%0d of %0d tones differ, %s %0d)",
                 LEADS[i], trial_errors, tones_differ, tone_count, "first tone after the start in cycles",
                 first_tone_cycle - start_cycle);
      end
      trial_errors = 0;
      reg_read(ADDR_TONE_SYMBOLS, value);
      if (value !== 32'd1) fail($sformatf("TONE_SYMBOLS %08h after the last trial, expected 1", value));
      reg_read(ADDR_FLAGS, value);
      if (value !== 32'd0) fail($sformatf("FLAGS %08h after the last trial, expected 0", value));
    end

    if (errors == 0) begin
      $display("FFT-READ-RESET PASS");
    end else begin
      $display("FFT-READ-RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    fail("watchdog: no verdict after 1 ms");
    $display("FFT-READ-RESET FAIL: watchdog");
    $finish;
  end

endmodule
