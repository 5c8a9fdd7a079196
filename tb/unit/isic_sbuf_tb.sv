// Unit testbench of the sample buffer with its head correction, and of the tone output.
module isic_sbuf_tb;

  localparam int RECORD = 4353;
  localparam int MAX_SYMBOLS = 8;
  localparam int SAMPLES_BASE = 1;
  localparam int CORRECTIONS_BASE = 4097;
  localparam int EXPECTED_BASE = 4225;
  localparam int ENGINE_LATENCY = 24;
  localparam int TONE_FRAMES = 3;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic        rst;
  logic        ifc_enable;
  logic        wr_valid;
  logic        wr_ready;
  logic        wr_slot;
  logic        wr_last;
  logic [31:0] wr_data;
  logic        corr_valid;
  logic [6:0]  corr_index;
  logic [31:0] corr_data;
  logic        corr_slot;
  logic        corr_done;
  logic        fft_start;
  logic        fft_slot;
  logic        fft_wait_corr;
  logic        fft_valid;
  logic        fft_ready;
  logic [31:0] fft_data;
  logic        fft_last;
  logic        fft_busy;
  logic [1:0]  slot_free;

  isic_sample_buffer dut (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .scan_en(1'b0),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_slot(wr_slot),
    .wr_last(wr_last),
    .wr_data(wr_data),
    .corr_valid(corr_valid),
    .corr_index(corr_index),
    .corr_data(corr_data),
    .corr_slot(corr_slot),
    .corr_done(corr_done),
    .fft_start(fft_start),
    .fft_slot(fft_slot),
    .fft_wait_corr(fft_wait_corr),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_data(fft_data),
    .fft_last(fft_last),
    .fft_busy(fft_busy),
    .slot_free(slot_free)
  );

  // tone output
  logic        eng_valid;
  logic [11:0] eng_pos;
  logic [31:0] eng_data;
  logic [7:0]  eng_tag;
  logic [31:0] m_tone_tdata;
  logic [11:0] m_tone_tuser;
  logic        m_tone_tlast;
  logic        m_tone_tvalid;
  logic        m_tone_tready;
  logic        room;
  logic        tone_symbol_done;

  isic_tone_out #(.ENGINE_LATENCY(ENGINE_LATENCY)) u_tone (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .eng_valid(eng_valid),
    .eng_pos(eng_pos),
    .eng_data(eng_data),
    .eng_tag(eng_tag),
    .m_tone_tdata(m_tone_tdata),
    .m_tone_tuser(m_tone_tuser),
    .m_tone_tlast(m_tone_tlast),
    .m_tone_tvalid(m_tone_tvalid),
    .m_tone_tready(m_tone_tready),
    .room(room),
    .tone_symbol_done(tone_symbol_done)
  );

  logic [31:0] vectors [MAX_SYMBOLS * RECORD];
  int          symbol_count;
  int          passed;
  int          failed;
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [11:0] bitrev12(input logic [11:0] value);
    for (int b = 0; b < 12; b++) begin
      bitrev12[b] = value[11 - b];
    end
  endfunction

  // FFT read monitor
  int     read_count = 0;
  int     read_errors = 0;
  int     read_symbol = 0;
  longint read_last_cycle = 0;

  always @(posedge clk) begin
    if (fft_valid && fft_ready) begin
      if (fft_data !== (read_count < 128 ? vectors[read_symbol * RECORD + EXPECTED_BASE + read_count]
                                        : vectors[read_symbol * RECORD + SAMPLES_BASE + read_count])
          || fft_last !== (read_count == 4095)) begin
        if (read_errors < 8) begin
          $display("FAIL sbuf symbol %0d: sample %0d read %08h last %0d", read_symbol, read_count, fft_data, fft_last);
        end
        read_errors <= read_errors + 1;
      end
      read_count <= read_count + 1;
      if (fft_last) begin
        read_last_cycle <= cycle;
      end
    end
  end

  // write monitor: wr_ready must stay high while samples are offered
  int write_stalls = 0;

  always @(posedge clk) begin
    if (wr_valid && !wr_ready && ifc_enable) begin
      write_stalls <= write_stalls + 1;
    end
  end

  task automatic write_symbol(input int number, input logic slot, input bit gaps);
    while (!slot_free[slot]) begin
      @(negedge clk);
    end
    for (int i = 0; i < 4096; i++) begin
      while (gaps && $urandom_range(7) == 0) begin
        wr_valid <= 1'b0;
        @(negedge clk);
      end
      wr_valid <= 1'b1;
      wr_slot <= slot;
      wr_last <= i == 4095;
      wr_data <= vectors[number * RECORD + SAMPLES_BASE + i];
      @(negedge clk);
      while (!wr_ready) begin
        @(negedge clk);
      end
    end
    wr_valid <= 1'b0;
    wr_last <= 1'b0;
  endtask

  task automatic send_corrections(input int number, input logic slot, input int spacing);
    int length;
    length = int'(vectors[number * RECORD]);
    for (int k = 0; k < length; k++) begin
      repeat ($urandom_range(spacing)) begin
        @(negedge clk);
      end
      corr_valid <= 1'b1;
      corr_index <= 7'(k);
      corr_data <= vectors[number * RECORD + CORRECTIONS_BASE + k];
      corr_slot <= slot;
      @(negedge clk);
      corr_valid <= 1'b0;
    end
    repeat ($urandom_range(spacing)) begin
      @(negedge clk);
    end
    corr_done <= 1'b1;
    corr_slot <= slot;
    @(negedge clk);
    corr_done <= 1'b0;
  endtask

  task automatic read_symbol_out(input int number, input logic slot, input logic wait_corr, input int ready_percent,
                                 input int delay, output longint start_cycle);
    repeat (delay) begin
      @(negedge clk);
    end
    read_symbol = number;
    read_count = 0;
    read_errors = 0;
    fft_slot <= slot;
    fft_wait_corr <= wait_corr;
    fft_start <= 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    fft_start <= 1'b0;
    while (fft_busy) begin
      fft_ready <= $urandom_range(99) < ready_percent;
      @(negedge clk);
    end
    fft_ready <= 1'b1;
  endtask

  // symbol n sits in slot n % 2 and is read while symbol n + 1 fills the other slot
  task automatic run_symbol(input int number);
    logic   slot;
    logic   wait_corr;
    int     ready_percent;
    int     spacing;
    int     delay;
    int     stalls_before;
    longint start_cycle;
    longint span;

    slot = 1'(number % 2);
    wait_corr = int'(vectors[number * RECORD]) != 0 || number % 3 == 0;
    ready_percent = number == 0 ? 100 : 40 + 10 * (number % 6);
    spacing = number % 2 == 0 ? 0 : number;
    delay = number == 0 ? 140 : 0;
    stalls_before = write_stalls;
    fork
      begin
        if (number + 1 < symbol_count) begin
          write_symbol(number + 1, ~slot, number != 0);
        end
      end
      begin
        if (wait_corr) begin
          send_corrections(number, slot, spacing);
        end
      end
      begin
        read_symbol_out(number, slot, wait_corr, ready_percent, delay, start_cycle);
      end
    join
    repeat (2) begin
      @(negedge clk);
    end
    span = read_last_cycle - start_cycle;
    if (read_count == 4096 && read_errors == 0 && write_stalls == stalls_before) begin
      $display("PASS sbuf symbol %0d: slot %0d, %0d corrections, wait %0d, ready %0d%%, start to last sample %0d cycles",
               number, slot, vectors[number * RECORD], wait_corr, ready_percent, span);
      passed++;
    end else begin
      $display("FAIL sbuf symbol %0d: %0d samples read, %0d wrong, %0d write stalls", number, read_count, read_errors,
               write_stalls - stalls_before);
      failed++;
    end
    if (number == 0) begin
      if (span <= 4096 + 8) begin
        $display("PASS sbuf throughput: 4096 samples read in %0d cycles while the other slot filled at one sample a cycle",
                 span);
        passed++;
      end else begin
        $display("FAIL sbuf throughput: 4096 samples took %0d cycles", span);
        failed++;
      end
    end
  endtask

  // Tone output: engine outputs through a model of the engine latency, gated by room.
  logic [31:0] tone_expected [TONE_FRAMES * 4096];
  int          tone_count = 0;
  int          tone_errors = 0;
  int          tone_done_count = 0;
  int          tone_peak = 0;
  logic        pipe_valid [ENGINE_LATENCY];
  logic [11:0] pipe_pos [ENGINE_LATENCY];
  logic [31:0] pipe_data [ENGINE_LATENCY];
  logic [7:0]  pipe_tag [ENGINE_LATENCY];
  logic        feed;
  logic [11:0] feed_pos;
  logic [31:0] feed_data;
  logic [7:0]  feed_tag;

  always @(posedge clk) begin
    pipe_valid[0] <= feed & ~rst;
    pipe_pos[0] <= feed_pos;
    pipe_data[0] <= feed_data;
    pipe_tag[0] <= feed_tag;
    for (int i = 1; i < ENGINE_LATENCY; i++) begin
      pipe_valid[i] <= pipe_valid[i-1] & ~rst;
      pipe_pos[i] <= pipe_pos[i-1];
      pipe_data[i] <= pipe_data[i-1];
      pipe_tag[i] <= pipe_tag[i-1];
    end
  end

  assign eng_valid = pipe_valid[ENGINE_LATENCY-1];
  assign eng_pos = pipe_pos[ENGINE_LATENCY-1];
  assign eng_data = pipe_data[ENGINE_LATENCY-1];
  assign eng_tag = pipe_tag[ENGINE_LATENCY-1];

  always @(posedge clk) begin
    if (m_tone_tvalid && m_tone_tready) begin
      if (m_tone_tdata !== tone_expected[tone_count] || m_tone_tuser !== bitrev12(12'(tone_count % 4096))
          || m_tone_tlast !== (tone_count % 4096 == 4095)) begin
        if (tone_errors < 8) begin
          $display("FAIL tone %0d: data %08h index %0d last %0d", tone_count, m_tone_tdata, m_tone_tuser, m_tone_tlast);
        end
        tone_errors <= tone_errors + 1;
      end
      tone_count <= tone_count + 1;
    end
    if (tone_symbol_done) begin
      tone_done_count <= tone_done_count + 1;
    end
    if (int'(u_tone.count) > tone_peak) begin
      tone_peak <= int'(u_tone.count);
    end
  end

  task automatic run_tones();
    int frame;
    int kinds [5] = '{3, 1, 3, 0, 3};
    frame = 0;
    fork
      begin
        for (int f = 0; f < 5; f++) begin
          for (int t = 0; t < 4096; t++) begin
            while (!room) begin
              feed <= 1'b0;
              @(negedge clk);
            end
            feed <= 1'b1;
            feed_pos <= 12'(t);
            feed_data <= $urandom;
            feed_tag <= {5'd0, 2'(kinds[f]), 1'b0};
            @(negedge clk);
            if (kinds[f] == 3) begin
              tone_expected[frame * 4096 + t] = feed_data;
            end
          end
          if (kinds[f] == 3) begin
            frame++;
          end
        end
        feed <= 1'b0;
      end
      begin
        while (tone_count < TONE_FRAMES * 4096) begin
          if ($urandom_range(999) < 2) begin
            m_tone_tready <= 1'b0;
            repeat (200) begin
              @(negedge clk);
            end
          end
          m_tone_tready <= $urandom_range(99) < 70;
          @(negedge clk);
        end
      end
    join
    repeat (4) begin
      @(negedge clk);
    end
    if (tone_count == TONE_FRAMES * 4096 && tone_errors == 0 && tone_done_count == TONE_FRAMES && tone_peak <= 48) begin
      $display("PASS tone: %0d tones in order with index and tlast, %0d symbols counted, FIFO peak %0d of 48",
               tone_count, tone_done_count, tone_peak);
      passed++;
    end else begin
      $display("FAIL tone: %0d tones, %0d wrong, %0d symbols counted, FIFO peak %0d", tone_count, tone_errors,
               tone_done_count, tone_peak);
      failed++;
    end
  endtask

  initial begin
    string path;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("symbols=%d", symbol_count)) begin
      $display("FAIL sbuf: +vectors and +symbols are needed");
      $finish;
    end
    $readmemh(path, vectors);
    rst <= 1'b1;
    ifc_enable <= 1'b0;
    wr_valid <= 1'b0;
    wr_last <= 1'b0;
    corr_valid <= 1'b0;
    corr_done <= 1'b0;
    fft_start <= 1'b0;
    fft_ready <= 1'b1;
    feed <= 1'b0;
    m_tone_tready <= 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
    rst <= 1'b0;
    @(negedge clk);
    ifc_enable <= 1'b1;
    @(negedge clk);

    write_symbol(0, 1'b0, 1'b0);
    for (int number = 0; number < symbol_count; number++) begin
      run_symbol(number);
    end
    run_tones();
    $display("sbuf: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL sbuf: time-out, %0d samples read of symbol %0d, %0d tones", read_count, read_symbol, tone_count);
    $finish;
  end

endmodule
