// Late-tap convolver. MACS lanes work on consecutive outputs k0..k0+MACS-1 of one block and
// share one tap read per cycle, while d is read once per cycle in descending j and passed
// through a shift register, so lane i sees d[m-k0-i] next to tap h[m]. Blocks run in
// increasing k0 and the d reads of the next block overlap the last MACS-1 tap reads of the
// current one. A d word that is not yet written stalls the issue, and the corrections leave
// one per cycle in increasing k.
module isic_convolver #(
  parameter int MACS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ifc_enable,
  input  logic        scan_en,

  // tap stream
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [31:0] tap_data,
  input  logic        tap_last,
  input  logic [3:0]  tap_user,
  output logic        tap_shadow_full,
  output logic [3:0]  tap_shadow_user,
  input  logic        tap_activate,

  // engine output
  input  logic        eng_valid,
  input  logic [11:0] eng_pos,
  input  logic [31:0] eng_data,
  input  logic [7:0]  eng_tag,

  // tail regions
  input  logic        region_clear,
  input  logic        region,

  // convolution
  input  logic        conv_start,
  input  logic        conv_region,
  input  logic        conv_long,
  input  logic        conv_slot,
  output logic        conv_busy,
  output logic        conv_done,

  // corrections
  output logic        corr_valid,
  output logic [6:0]  corr_index,
  output logic [31:0] corr_data,
  output logic        corr_slot
);

  localparam int HISTORY = MACS - 1;

  // job registers
  logic       busy;
  logic       job_region;
  logic       job_long;
  logic [7:0] job_length;
  logic [7:0] active_length;
  logic [7:0] start_length;

  assign conv_busy = busy;

  always_comb begin
    if (!conv_long) begin
      start_length = active_length;
    end else if (active_length > 8'd64) begin
      start_length = active_length - 8'd64;
    end else begin
      start_length = '0;
    end
  end

  // tap and tail buffers
  logic        tap_read;
  logic [6:0]  tap_index;
  logic [31:0] tap_word;
  logic        tail_request;
  logic        tail_grant;
  logic [6:0]  tail_index;
  logic [31:0] tail_word;

  isic_tap_buffer u_taps (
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
    .write_block(busy | conv_start),
    .active_length(active_length),
    .read_enable(tap_read),
    .read_index(tap_index),
    .read_data(tap_word)
  );

  isic_tail_buffer u_tails (
    .clk(clk),
    .rst(rst),
    .ifc_enable(ifc_enable),
    .scan_en(scan_en),
    .eng_valid(eng_valid),
    .eng_pos(eng_pos),
    .eng_data(eng_data),
    .eng_tag(eng_tag),
    .region_clear(region_clear),
    .clear_region(region),
    .read_request(tail_request),
    .read_region(job_region),
    .read_index(tail_index),
    .read_grant(tail_grant),
    .read_data(tail_word)
  );

  // d stream: blocks k0 = 0, MACS, ..., each reading j = length-k0 down to 1
  logic       d_active;
  logic [7:0] d_k0;
  logic [7:0] d_j;
  logic       d_parity;
  logic [1:0] flush_left;
  logic       issuing;
  logic       issue;
  logic       d_block_end;
  logic [7:0] d_next_k0;

  assign issuing = d_active | (flush_left != '0);
  assign tail_request = busy & d_active;
  assign tail_index = 7'(d_j - 8'd1);
  assign issue = busy & issuing & (~d_active | tail_grant);
  assign d_block_end = d_j == 8'd1;
  assign d_next_k0 = d_k0 + 8'(MACS);

  // Tap stream: the d stream delayed by HISTORY issues, so m = j + k0 of that entry.
  logic       history_exists [HISTORY];
  logic [6:0] history_tap [HISTORY];
  logic       history_first [HISTORY];
  logic       history_last [HISTORY];
  logic       history_parity [HISTORY];

  assign tap_read = issue & history_exists[HISTORY-1];
  assign tap_index = history_tap[HISTORY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < HISTORY; i++) begin
        history_exists[i] <= 1'b0;
      end
    end else if (issue) begin
      history_exists[0] <= d_active;
      for (int i = 1; i < HISTORY; i++) begin
        history_exists[i] <= history_exists[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      history_tap[0] <= 7'(d_j + d_k0 - 8'd1 + (job_long ? 8'd64 : 8'd0));
      history_first[0] <= d_j == job_length - d_k0;
      history_last[0] <= d_block_end;
      history_parity[0] <= d_parity;
      for (int i = 1; i < HISTORY; i++) begin
        history_tap[i] <= history_tap[i-1];
        history_first[i] <= history_first[i-1];
        history_last[i] <= history_last[i-1];
        history_parity[i] <= history_parity[i-1];
      end
    end
  end

  // issue control
  logic [7:0] out_k0;
  logic       fifo_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      d_active <= 1'b0;
      flush_left <= '0;
      conv_done <= 1'b0;
    end else begin
      conv_done <= 1'b0;
      if (conv_start && !busy) begin
        busy <= 1'b1;
        d_active <= start_length != '0;
        flush_left <= '0;
      end else if (busy) begin
        if (issue && d_active && d_block_end && d_next_k0 >= job_length) begin
          d_active <= 1'b0;
          flush_left <= 2'(HISTORY);
        end else if (issue && !d_active) begin
          flush_left <= flush_left - 2'd1;
        end
        if (!issuing && out_k0 >= job_length && fifo_empty) begin
          busy <= 1'b0;
          conv_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (conv_start && !busy) begin
      job_region <= conv_region;
      job_long <= conv_long;
      job_length <= start_length;
      corr_slot <= conv_slot;
      d_k0 <= '0;
      d_j <= start_length;
      d_parity <= 1'b0;
    end else if (issue && d_active) begin
      if (d_block_end) begin
        d_k0 <= d_next_k0;
        d_j <= job_length - d_next_k0;
        d_parity <= ~d_parity;
      end else begin
        d_j <= d_j - 8'd1;
      end
    end
  end

  // read pipeline: issue, macro, read register
  logic       read_valid_1;
  logic       tap_exists_1;
  logic       first_1;
  logic       last_1;
  logic       tap_parity_1;
  logic       d_exists_1;
  logic       d_parity_1;
  logic       read_valid;
  logic       tap_exists;
  logic       first;
  logic       last;
  logic       tap_parity;
  logic       d_exists;
  logic       d_parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid_1 <= issue;
      read_valid <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tap_exists_1 <= history_exists[HISTORY-1];
    first_1 <= history_first[HISTORY-1];
    last_1 <= history_last[HISTORY-1];
    tap_parity_1 <= history_parity[HISTORY-1];
    d_exists_1 <= d_active;
    d_parity_1 <= d_parity;
    tap_exists <= tap_exists_1;
    first <= first_1;
    last <= last_1;
    tap_parity <= tap_parity_1;
    d_exists <= d_exists_1;
    d_parity_q <= d_parity_1;
  end

  // d shift register; entry 0 is the tail buffer's read register itself
  logic [31:0] shift_data [MACS];
  logic        shift_exists [MACS];
  logic        shift_parity [MACS];

  assign shift_data[0] = tail_word;
  assign shift_exists[0] = d_exists;
  assign shift_parity[0] = d_parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i < MACS; i++) begin
        shift_exists[i] <= 1'b0;
      end
    end else if (read_valid) begin
      for (int i = 1; i < MACS; i++) begin
        shift_exists[i] <= shift_exists[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int i = 1; i < MACS; i++) begin
        shift_data[i] <= shift_data[i-1];
        shift_parity[i] <= shift_parity[i-1];
      end
    end
  end

  // MAC lanes
  logic        lane_valid [MACS];
  logic [31:0] lane_result [MACS];

  for (genvar lane = 0; lane < MACS; lane++) begin : g_lane
    logic        use_sample;
    logic [31:0] sample;

    // Lane i pairs the tap with entry MACS-1-i, which belongs to the next block near a block end.
    assign use_sample = shift_exists[MACS-1-lane] & (shift_parity[MACS-1-lane] == tap_parity);
    assign sample = use_sample ? shift_data[MACS-1-lane] : '0;

    isic_mac u_mac (
      .clk(clk),
      .rst(rst),
      .in_valid(read_valid & tap_exists),
      .in_first(first),
      .in_last(last),
      .tap(tap_word),
      .sample(sample),
      .out_valid(lane_valid[lane]),
      .out_data(lane_result[lane])
    );
  end

  // correction queue
  // A block pushes at most MACS results and the queue never holds more than MACS before a push.
  localparam int FIFO_BITS = MACS > 2 ? 3 : 2;
  localparam int FIFO_DEPTH = 2 ** FIFO_BITS;

  logic [6:0]  fifo_index [FIFO_DEPTH];
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_write_pointer;
  logic [FIFO_BITS-1:0] fifo_read_pointer;
  logic [FIFO_BITS:0]   fifo_count;
  logic [3:0]  push_count;
  logic        pop;
  logic        bypass;
  logic [3:0]  queued_count;

  // The first result of a block skips the empty queue.
  assign fifo_empty = fifo_count == '0;
  assign pop = !fifo_empty;
  assign bypass = fifo_empty && push_count != '0;
  assign queued_count = push_count - 4'(bypass);

  always_comb begin
    push_count = '0;
    if (lane_valid[0]) begin
      for (int i = 0; i < MACS; i++) begin
        if (out_k0 + 8'(i) < job_length) begin
          push_count = push_count + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[0]) begin
      for (int i = 0; i < MACS; i++) begin
        fifo_index[FIFO_BITS'(fifo_write_pointer + FIFO_BITS'(i) - FIFO_BITS'(bypass))] <= 7'(out_k0 + 8'(i));
        fifo_data[FIFO_BITS'(fifo_write_pointer + FIFO_BITS'(i) - FIFO_BITS'(bypass))] <= lane_result[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (conv_start && !busy) begin
      out_k0 <= '0;
    end else if (lane_valid[0]) begin
      out_k0 <= out_k0 + 8'(MACS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      corr_valid <= 1'b0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + FIFO_BITS'(queued_count);
      fifo_read_pointer <= fifo_read_pointer + FIFO_BITS'(pop);
      fifo_count <= fifo_count + (FIFO_BITS+1)'(queued_count) - (FIFO_BITS+1)'(pop);
      corr_valid <= pop | bypass;
    end
  end

  // The corrections are registered here because they cross to the sample buffer.
  always_ff @(posedge clk) begin
    if (pop) begin
      corr_index <= fifo_index[fifo_read_pointer];
      corr_data <= fifo_data[fifo_read_pointer];
    end else if (bypass) begin
      corr_index <= 7'(out_k0);
      corr_data <= lane_result[0];
    end
  end

endmodule
