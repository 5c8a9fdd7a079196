// Unit testbench of the convolver with its tap and tail buffers.
module isic_conv_tb;

  parameter int MACS = 2;

  localparam int RECORD = 516;
  localparam int MAX_CASES = 64;
  localparam int TAPS_BASE = 4;
  localparam int PREVIOUS_BASE = 132;
  localparam int CURRENT_BASE = 260;
  localparam int EXPECTED_BASE = 388;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic        rst;
  logic        ifc_enable;
  logic        tap_valid;
  logic        tap_ready;
  logic [31:0] tap_data;
  logic        tap_last;
  logic [3:0]  tap_user;
  logic        tap_shadow_full;
  logic [3:0]  tap_shadow_user;
  logic        tap_activate;
  logic        eng_valid;
  logic [11:0] eng_pos;
  logic [31:0] eng_data;
  logic [7:0]  eng_tag;
  logic        region_clear;
  logic        region;
  logic        conv_start;
  logic        conv_region;
  logic        conv_long;
  logic        conv_slot;
  logic        conv_busy;
  logic        conv_done;
  logic        corr_valid;
  logic [6:0]  corr_index;
  logic [31:0] corr_data;
  logic        corr_slot;

  isic_convolver #(.MACS(MACS)) dut (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .scan_en(1'b0),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_data(tap_data),
    .tap_last(tap_last),
    .tap_user(tap_user),
    .tap_shadow_full(tap_shadow_full),
    .tap_shadow_user(tap_shadow_user),
    .tap_activate(tap_activate),
    .eng_valid(eng_valid),
    .eng_pos(eng_pos),
    .eng_data(eng_data),
    .eng_tag(eng_tag),
    .region_clear(region_clear),
    .region(region),
    .conv_start(conv_start),
    .conv_region(conv_region),
    .conv_long(conv_long),
    .conv_slot(conv_slot),
    .conv_busy(conv_busy),
    .conv_done(conv_done),
    .corr_valid(corr_valid),
    .corr_index(corr_index),
    .corr_data(corr_data),
    .corr_slot(corr_slot)
  );

  // sample buffer fed by the corrections, for the correction-to-FFT timing
  logic        wr_valid;
  logic        wr_ready;
  logic        wr_slot;
  logic        wr_last;
  logic [31:0] wr_data;
  logic        fft_start;
  logic        fft_slot;
  logic        fft_valid;
  logic [31:0] fft_data;
  logic        fft_last;
  logic        fft_busy;
  logic [1:0]  slot_free;

  isic_sample_buffer u_buffer (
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
    .corr_done(conv_done),
    .fft_start(fft_start),
    .fft_slot(fft_slot),
    .fft_wait_corr(1'b1),
    .fft_valid(fft_valid),
    .fft_ready(1'b1),
    .fft_data(fft_data),
    .fft_last(fft_last),
    .fft_busy(fft_busy),
    .slot_free(slot_free)
  );

  logic [31:0] vectors [MAX_CASES * RECORD];
  int          case_count;
  int          passed;
  int          failed;
  longint      cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // correction monitor
  int          seen_count = 0;
  logic [6:0]  seen_index [MAX_CASES * 128];
  logic [31:0] seen_data [MAX_CASES * 128];
  logic        seen_slot [MAX_CASES * 128];

  always @(posedge clk) begin
    if (corr_valid) begin
      if (seen_count < MAX_CASES * 128) begin
        seen_index[seen_count] <= corr_index;
        seen_data[seen_count] <= corr_data;
        seen_slot[seen_count] <= corr_slot;
        seen_count <= seen_count + 1;
      end
    end
  end

  // FFT read monitor
  logic [31:0] symbol [4096];
  int          read_count = 0;
  int          read_errors = 0;
  longint      read_last_cycle = 0;

  function automatic logic [15:0] subtract_sat(input logic [15:0] left, input logic [15:0] right);
    int difference;
    difference = int'($signed(left)) - int'($signed(right));
    if (difference > 32767) begin
      return 16'h7fff;
    end
    if (difference < -32768) begin
      return 16'h8000;
    end
    return 16'(difference);
  endfunction

  int check_base = 0;
  int check_effective = 0;

  always @(posedge clk) begin
    if (fft_valid) begin
      logic [31:0] expected;
      expected = symbol[read_count];
      if (read_count < check_effective) begin
        expected = {subtract_sat(symbol[read_count][31:16], vectors[check_base + EXPECTED_BASE + read_count][31:16]),
                    subtract_sat(symbol[read_count][15:0], vectors[check_base + EXPECTED_BASE + read_count][15:0])};
      end
      if (fft_data !== expected) begin
        read_errors <= read_errors + 1;
      end
      read_count <= read_count + 1;
      if (fft_last) begin
        read_last_cycle <= cycle;
      end
    end
  end

  task automatic write_symbol(input logic slot);
    while (!slot_free[slot]) begin
      @(negedge clk);
    end
    for (int i = 0; i < 4096; i++) begin
      symbol[i] = $urandom;
      wr_valid <= 1'b1;
      wr_slot <= slot;
      wr_last <= i == 4095;
      wr_data <= symbol[i];
      @(negedge clk);
    end
    wr_valid <= 1'b0;
    wr_last <= 1'b0;
  endtask

  function automatic logic [11:0] bitrev12(input logic [11:0] value);
    for (int b = 0; b < 12; b++) begin
      bitrev12[b] = value[11 - b];
    end
  endfunction

  // engine frame with the tails at their bit-reversed positions and noise elsewhere
  int frame_position;
  int frame_number;

  task automatic send_frame(input int base, input int kind, input logic long_prefix, input logic second,
                            input logic alone, input logic frame_region, input int number);
    int ncp;
    int j;
    logic [11:0] nidx;
    ncp = long_prefix ? 352 : 288;
    frame_number = number;
    frame_position = 0;
    for (int t = 0; t < 4096; t++) begin
      while ($urandom_range(3) == 0) begin
        eng_valid <= 1'b0;
        @(negedge clk);
      end
      nidx = bitrev12(12'(t));
      eng_valid <= 1'b1;
      eng_pos <= 12'(t);
      eng_tag <= {1'b0, alone, second, long_prefix, frame_region, 2'(kind), kind != 3};
      eng_data <= $urandom;
      if (kind == 2) begin
        j = 4096 - int'(nidx);
        if (j >= 1 && j <= 128) begin
          eng_data <= vectors[base + PREVIOUS_BASE + j - 1];
        end
      end else if (kind == 1) begin
        j = 4096 - ncp - int'(nidx);
        if (j >= 1 && j <= 128) begin
          eng_data <= vectors[base + CURRENT_BASE + j - 1];
        end
      end
      frame_position = t;
      @(negedge clk);
    end
    eng_valid <= 1'b0;
    frame_position = 4096;
  endtask

  task automatic send_taps(input int base, input int length);
    for (int m = 1; m <= length; m++) begin
      tap_valid <= 1'b1;
      tap_data <= vectors[base + TAPS_BASE + m - 1];
      tap_last <= m == length;
      tap_user <= 4'(m);
      while (!tap_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    tap_valid <= 1'b0;
    tap_last <= 1'b0;
  endtask

  task automatic pulse_start(input logic job_region, input logic long_prefix, input logic slot);
    conv_region <= job_region;
    conv_long <= long_prefix;
    conv_slot <= slot;
    conv_start <= 1'b1;
    @(negedge clk);
    conv_start <= 1'b0;
  endtask

  task automatic run_case(input int number);
    int base;
    int length;
    int effective;
    logic long_prefix;
    int order;
    int start_position;
    logic job_region;
    logic slot;
    longint start_cycle;
    longint done_cycle;
    int errors;
    int second_frame;
    int first_seen;
    int count;
    logic measure;
    longint offset;

    base = number * RECORD;
    length = int'(vectors[base]);
    long_prefix = vectors[base + 1][0];
    order = int'(vectors[base + 2]);
    start_position = int'(vectors[base + 3]);
    job_region = 1'(number % 2);
    slot = 1'(number / 2 % 2);
    effective = long_prefix ? (length > 64 ? length - 64 : 0) : length;
    errors = 0;

    // A clean L = 128 case also runs the head correction and the FFT read of a symbol.
    measure = start_position >= 4096 && length == 128;
    if (measure) begin
      write_symbol(slot);
      check_base = base;
      check_effective = effective;
    end

    // new tap set, then the tail region
    send_taps(base, length);
    if (!tap_shadow_full || tap_shadow_user !== 4'(length)) begin
      $display("FAIL conv M=%0d case %0d: shadow set not reported after the tap packet", MACS, number);
      errors++;
    end
    tap_activate <= 1'b1;
    region <= job_region;
    region_clear <= 1'b1;
    @(negedge clk);
    tap_activate <= 1'b0;
    region_clear <= 1'b0;
    first_seen = seen_count;

    second_frame = order == 2 ? 1 : 2;
    frame_number = 0;
    frame_position = 0;
    fork
      begin
        if (order == 0) begin
          send_frame(base, 2, long_prefix, 1'b0, 1'b0, job_region, 1);
          send_frame(base, 1, long_prefix, 1'b1, 1'b0, job_region, 2);
        end else if (order == 1) begin
          send_frame(base, 1, long_prefix, 1'b0, 1'b0, job_region, 1);
          send_frame(base, 2, long_prefix, 1'b1, 1'b0, job_region, 2);
        end else begin
          send_frame(base, 1, long_prefix, 1'b0, 1'b1, job_region, 1);
        end
        // Pick-off traffic into the other region while the convolution runs.
        if (start_position < 4096) begin
          send_frame(base, 1, 1'b0, 1'b0, 1'b0, ~job_region, 3);
        end
      end
      begin
        while (!(frame_number == second_frame && frame_position >= start_position)) begin
          @(negedge clk);
        end
        start_cycle = cycle;
        if (measure) begin
          read_count = 0;
          read_errors = 0;
          fft_slot <= slot;
          fft_start <= 1'b1;
        end
        pulse_start(job_region, long_prefix, slot);
        fft_start <= 1'b0;
        while (!conv_done) begin
          @(negedge clk);
        end
        done_cycle = cycle;
        while (measure && fft_busy) begin
          @(negedge clk);
        end
      end
    join

    // check every correction
    repeat (2) @(negedge clk);
    count = seen_count - first_seen;
    if (count != effective) begin
      $display("FAIL conv M=%0d case %0d: %0d corrections, expected %0d", MACS, number, count, effective);
      errors++;
    end
    for (int k = 0; k < effective && k < count; k++) begin
      if (seen_index[first_seen + k] !== 7'(k) || seen_data[first_seen + k] !== vectors[base + EXPECTED_BASE + k]
          || seen_slot[first_seen + k] !== slot) begin
        if (errors < 8) begin
          $display("FAIL conv M=%0d case %0d: k=%0d got index %0d data %08h, expected %08h", MACS, number, k,
                   seen_index[first_seen + k], seen_data[first_seen + k], vectors[base + EXPECTED_BASE + k]);
        end
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS conv M=%0d case %0d: L=%0d long=%0d order=%0d start=%0d, %0d corrections, start to done %0d cycles",
               MACS, number, length, long_prefix, order, start_position, effective, done_cycle - start_cycle);
      passed++;
    end else begin
      failed++;
    end
    if (start_position >= 4096) begin
      $display("CYCLES conv M=%0d L=%0d long=%0d: %0d", MACS, length, long_prefix, done_cycle - start_cycle);
    end

    // The read started with the convolution and was held at the head words. A read started
    // this many cycles after conv_start would have met no hold at all.
    if (measure) begin
      offset = read_last_cycle - start_cycle - 4100;
      if (read_count == 4096 && read_errors == 0) begin
        $display("PASS conv M=%0d case %0d: corrected head read back, FFT start %0d cycles after conv_start runs without hold",
                 MACS, number, offset);
        passed++;
      end else begin
        $display("FAIL conv M=%0d case %0d: %0d samples read back, %0d wrong", MACS, number, read_count, read_errors);
        failed++;
      end
    end
  endtask

  // A swap asked for during a convolution must wait for its end. The first convolution runs
  // with an all-zero set while the set of case 0 waits in the shadow, and the second with that set.
  task automatic run_activate_check();
    int   base;
    int   first_seen;
    int   errors;
    logic early_swap;
    base = 0;
    errors = 0;
    for (int m = 1; m <= 128; m++) begin
      tap_valid <= 1'b1;
      tap_data <= '0;
      tap_last <= m == 128;
      tap_user <= 4'd0;
      while (!tap_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    tap_valid <= 1'b0;
    tap_last <= 1'b0;
    tap_activate <= 1'b1;
    region <= 1'b0;
    region_clear <= 1'b1;
    @(negedge clk);
    tap_activate <= 1'b0;
    region_clear <= 1'b0;
    send_taps(base, 128);
    send_frame(base, 2, 1'b0, 1'b0, 1'b0, 1'b0, 1);
    send_frame(base, 1, 1'b0, 1'b1, 1'b0, 1'b0, 2);
    repeat (8) begin
      @(negedge clk);
    end

    first_seen = seen_count;
    pulse_start(1'b0, 1'b0, 1'b0);
    repeat (100) begin
      @(negedge clk);
    end
    tap_activate <= 1'b1;
    @(negedge clk);
    tap_activate <= 1'b0;
    early_swap = 1'b0;
    while (!conv_done) begin
      early_swap |= !tap_shadow_full;
      @(negedge clk);
    end
    repeat (2) begin
      @(negedge clk);
    end
    if (seen_count - first_seen != 128 || early_swap || tap_shadow_full) begin
      errors++;
    end
    for (int k = 0; k < 128; k++) begin
      if (seen_data[first_seen + k] !== '0) begin
        errors++;
      end
    end

    first_seen = seen_count;
    pulse_start(1'b0, 1'b0, 1'b0);
    while (!conv_done) begin
      @(negedge clk);
    end
    repeat (2) begin
      @(negedge clk);
    end
    if (seen_count - first_seen != 128) begin
      errors++;
    end
    for (int k = 0; k < 128; k++) begin
      if (seen_data[first_seen + k] !== vectors[base + EXPECTED_BASE + k]) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS conv M=%0d: tap_activate during a convolution takes effect after it", MACS);
      passed++;
    end else begin
      $display("FAIL conv M=%0d: tap_activate during a convolution, %0d errors", MACS, errors);
      failed++;
    end
  endtask

  initial begin
    string path;
    cycle = 0;
    passed = 0;
    failed = 0;
    frame_position = 0;
    frame_number = 0;
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("cases=%d", case_count)) begin
      $display("FAIL conv M=%0d: +vectors and +cases are needed", MACS);
      $finish;
    end
    $readmemh(path, vectors);
    rst <= 1'b1;
    ifc_enable <= 1'b0;
    tap_valid <= 1'b0;
    tap_last <= 1'b0;
    tap_activate <= 1'b0;
    eng_valid <= 1'b0;
    region_clear <= 1'b0;
    region <= 1'b0;
    conv_start <= 1'b0;
    wr_valid <= 1'b0;
    wr_last <= 1'b0;
    fft_start <= 1'b0;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    ifc_enable <= 1'b1;
    @(negedge clk);
    for (int number = 0; number < case_count; number++) begin
      run_case(number);
    end
    run_activate_check();
    $display("conv M=%0d: %0d passed, %0d failed", MACS, passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL conv M=%0d: time-out, frame %0d at %0d, busy %0d, d_active %0d, d_k0 %0d, d_j %0d, out_k0 %0d",
             MACS, frame_number, frame_position, dut.busy, dut.d_active, dut.d_k0, dut.d_j, dut.out_k0);
    $finish;
  end

endmodule
