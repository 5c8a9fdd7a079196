// Unit testbench of the transform engine against the model's engine vectors.
`timescale 1ps / 1ps

module isic_engine_tb;

  localparam int N = 4096;
  localparam int MAX_FRAMES = 16;
  localparam int LATENCY = 24;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [7:0]  in_tag = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [11:0] out_pos;
  logic [7:0]  out_tag;
  logic        engine_busy;
  logic        tw_wr_req = 1'b0;
  logic [7:0]  tw_wr_addr = '0;
  logic [63:0] tw_wr_data = '0;
  logic        tw_wr_ack;

  logic [31:0] params [16];
  logic [31:0] twiddles [512];
  logic [31:0] tags [MAX_FRAMES];
  logic [31:0] inputs [MAX_FRAMES * N];
  logic [31:0] expected [MAX_FRAMES * N];

  int frames;
  int pass_number;
  int passed;
  int failed;
  int reported;
  longint cycle;
  longint entry_cycle [(MAX_FRAMES + 1) * N];
  int sent;
  int received;
  int seed;
  int clock_edges;
  int gated_edges;
  string case_dir;

  always #625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  isic_engine u_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_pos(out_pos),
    .out_tag(out_tag),
    .engine_busy(engine_busy),
    .tw_wr_req(tw_wr_req),
    .tw_wr_addr(tw_wr_addr),
    .tw_wr_data(tw_wr_data),
    .tw_wr_ack(tw_wr_ack)
  );

  task automatic fail(input string message);
    failed++;
    if (reported < 20) begin
      $display("FAIL pass %0d: %s", pass_number, message);
      reported++;
    end
  endtask

  // input cycles, for the latency check
  always @(posedge clk) begin
    if (!rst && in_valid) begin
      entry_cycle[sent] = cycle;
      sent++;
    end
  end

  // clock gate activity
  always @(posedge clk) begin
    clock_edges++;
  end

  always @(posedge u_engine.gclk) begin
    gated_edges++;
  end

  // output checker
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      int frame;
      int position;
      int index;
      frame = received / N;
      position = received % N;
      index = frame * N + position;
      if (frame >= frames) begin
        // position 0 of the zero frame leaves with its last input, unchecked
      end else if (out_pos != 12'(position)) begin
        fail($sformatf("frame %0d position %0d: out_pos %0d", frame, position, out_pos));
      end else if (out_tag != {7'(frame), tags[frame][0]}) begin
        fail($sformatf("frame %0d position %0d: out_tag %02x", frame, position, out_tag));
      end else if (out_data !== expected[index]) begin
        fail($sformatf("frame %0d position %0d: %08x, expected %08x", frame, position, out_data,
                       expected[index]));
      end else if (cycle - entry_cycle[index + N - 1] != LATENCY) begin
        fail($sformatf("frame %0d position %0d: latency %0d", frame, position,
                       cycle - entry_cycle[index + N - 1]));
      end else begin
        passed++;
      end
      received++;
    end
  end

  // Drive inputs 1 ps after the edge, never at it, because Verilator clocks the flops
  // behind the clock gate after a timing process's nonblocking updates at that edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic write_twiddles(input bit busy_test);
    for (int a = 0; a < 256; a++) begin
      tw_wr_addr = 8'(a);
      tw_wr_data = {twiddles[2*a+1], twiddles[2*a]};
      tw_wr_req = 1'b1;
      do begin
        step();
      end while (!tw_wr_ack);
      tw_wr_req = 1'b0;
      if (busy_test) begin
        repeat ($urandom_range(0, 40)) step();
      end
    end
  endtask

  task automatic send_sample(input logic [31:0] data, input logic [7:0] tag, input int gap_mode);
    if (gap_mode != 0) begin
      int chance;
      int gap;
      // one gap in a hundred is long enough to drain the pipeline and close the gate
      chance = $urandom_range(0, 99);
      if (chance == 0) begin
        gap = $urandom_range(30, 200);
      end else if (chance <= 20) begin
        gap = $urandom_range(1, 3);
      end else begin
        gap = 0;
      end
      in_valid = 1'b0;
      repeat (gap) step();
    end
    in_valid = 1'b1;
    in_data = data;
    in_tag = tag;
    step();
    in_valid = 1'b0;
  endtask

  task automatic run_pass(input int gap_mode);
    sent = 0;
    received = 0;
    for (int f = 0; f <= frames; f++) begin
      for (int i = 0; i < N; i++) begin
        if (f < frames) begin
          send_sample(inputs[f*N + i], {7'(f), tags[f][0]}, gap_mode);
        end else begin
          send_sample('0, 8'h00, gap_mode);
        end
      end
    end
    in_valid = 1'b0;
    repeat (LATENCY + 4) step();
    if (engine_busy) begin
      fail("engine still busy after the drain");
    end
    if (received < frames * N || received > frames * N + 1) begin
      fail($sformatf("%0d outputs, expected %0d", received, frames * N));
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/engine";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/twiddle.hex"}, twiddles);
    $readmemh({case_dir, "/tag.hex"}, tags);
    frames = int'(params[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      $display("FAIL bad frame count %0d in %s", frames, case_dir);
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({case_dir, "/in.hex"}, inputs, 0, frames * N - 1);
    $readmemh({case_dir, "/out.hex"}, expected, 0, frames * N - 1);
    passed = 0;
    failed = 0;
    reported = 0;
    cycle = 0;

    // pass 1: back to back
    pass_number = 1;
    repeat (4) step();
    rst = 1'b0;
    write_twiddles(1'b0);
    run_pass(0);
    $display("pass 1 (back to back): %0d outputs checked, %0d failures so far", received, failed);

    // pass 2: reset, then random gaps with a table rewrite in flight
    pass_number = 2;
    rst = 1'b1;
    repeat (3) step();
    rst = 1'b0;
    clock_edges = 0;
    gated_edges = 0;
    fork
      run_pass(1);
      write_twiddles(1'b1);
    join
    $display("pass 2: gated clock ran %0d of %0d cycles", gated_edges, clock_edges);
    if (gated_edges >= clock_edges) begin
      fail("the clock gate never closed");
    end
    $display("pass 2 (random gaps): %0d outputs checked, %0d failures so far", received, failed);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
