// Symbol sequencer. Each sample slot carries one symbol record, which pairs the symbol with its
// first-pass and final decision packets and follows it through its IFFTs, convolution and FFT.
// When the engine input is idle, one frame is planned and started in the next cycle: the oldest
// symbol's FFT when it may start, else an IFFT of the symbol being paired, else a zero frame when
// tones or a completed tail are still inside the engine. While a convolution runs, only its own
// symbol's FFT may start.
module isic_sequencer (
  input  logic        clk,
  input  logic        rst,

  input  logic        correct_enable,
  input  logic [19:0] deadline,
  output logic        flag_deadline,

  // sample packets
  input  logic        symbol_start,
  input  logic [4:0]  symbol_user,
  input  logic        symbol_slot,
  input  logic        symbol_done,
  input  logic        symbol_done_slot,
  input  logic [1:0]  buffer_slot_free,
  output logic        slot_free,

  // decision streams
  input  logic        first_offered,
  input  logic        first_head_valid,
  input  logic [3:0]  first_head_user,
  output logic        first_feed,
  output logic        first_drain,
  output logic        first_discard,
  input  logic        final_offered,
  input  logic        final_head_valid,
  input  logic [3:0]  final_head_user,
  output logic        final_feed,
  output logic        final_drain,
  output logic        final_discard,

  // engine feed
  input  logic        feed_busy,
  input  logic        feed_frame_done,
  output logic        feed_start,
  output logic [1:0]  feed_source,
  output logic [7:0]  feed_tag,

  // sample buffer
  output logic        fft_start,
  output logic        fft_slot,
  output logic        fft_wait_corr,

  // convolver
  input  logic        tap_shadow_full,
  input  logic [3:0]  tap_shadow_user,
  output logic        tap_activate,
  output logic        region_clear,
  output logic        region,
  output logic        conv_start,
  output logic        conv_region,
  output logic        conv_long,
  input  logic        conv_done
);

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_FIRST = 2'd1;
  localparam logic [1:0] SOURCE_FINAL = 2'd2;
  localparam logic [1:0] SOURCE_SAMPLES = 2'd3;

  function automatic logic [3:0] next_index(input logic [3:0] index);
    logic [4:0] sum;
    sum = {1'b0, index} + 5'd1;
    if (sum >= 5'd14) begin
      sum = sum - 5'd14;
    end
    return sum[3:0];
  endfunction

  // symbol records, one per sample slot
  logic [1:0] rec_valid;
  logic [3:0] rec_index [2];
  logic [3:0] rec_next [2];
  logic [3:0] rec_prev [2];
  logic [1:0] rec_alone;
  logic [1:0] rec_long;
  logic [1:0] rec_correct;
  logic [1:0] rec_samples_done;
  logic [1:0] rec_first_done;
  logic [1:0] rec_final_done;
  logic [1:0] rec_second;
  logic [1:0] rec_conv_started;
  logic [1:0] rec_fft_started;

  logic       pair_slot;
  logic       fft_pointer;
  logic       have_last;
  logic [3:0] last_index;

  // engine bookkeeping
  logic       drain_needed;
  logic       frame_fft;
  logic       frame_slot;
  logic       conv_pending;
  logic       conv_pending_slot;
  logic       conv_running;

  // frame plan
  logic       plan_valid;
  logic       plan_fft;
  logic       plan_ifft;
  logic       plan_first;
  logic       plan_conv;
  logic       plan_clear;
  logic       plan_activate;
  logic       plan_wait_corr;
  logic [1:0] plan_source;
  logic [7:0] plan_tag;
  logic       activated;
  logic       execute;

  // Head classification for both slots at once, selected by pair_slot at the end.
  logic [1:0] first_is_index;
  logic [1:0] first_is_next;
  logic [1:0] final_is_prev;
  logic [1:0] final_is_index;

  for (genvar s = 0; s < 2; s++) begin : g_compare
    assign first_is_index[s] = (first_head_user == rec_index[s]);
    assign first_is_next[s] = (first_head_user == rec_next[s]);
    assign final_is_prev[s] = (final_head_user == rec_prev[s]);
    assign final_is_index[s] = (final_head_user == rec_index[s]);
  end

  // pairing of the symbol in pair_slot
  logic pair_valid;
  logic first_pending;
  logic first_head;
  logic first_matches;
  logic first_next;
  logic final_pending;
  logic final_head;
  logic final_matches;
  logic final_next;
  logic first_lost;
  logic final_lost;

  assign pair_valid = rec_valid[pair_slot] & ~(rec_first_done[pair_slot] & rec_final_done[pair_slot]);

  // A stream with a planned IFFT is left alone until the plan has started.
  assign first_pending = pair_valid & ~rec_first_done[pair_slot] & ~(plan_valid & plan_ifft & plan_first);
  assign first_head = first_pending & first_head_valid;
  assign first_matches = first_head & first_is_index[pair_slot];
  assign first_next = first_head & first_is_next[pair_slot];

  assign final_pending = pair_valid & ~rec_final_done[pair_slot] & ~(plan_valid & plan_ifft & ~plan_first);
  assign final_head = final_pending & final_head_valid;
  assign final_matches = final_head & final_is_prev[pair_slot];
  assign final_next = final_head & final_is_index[pair_slot];

  // A packet for a symbol that is not corrected is still consumed, so that pairing stays in step.
  assign first_drain = first_matches & ~rec_correct[pair_slot];
  assign final_drain = final_matches & ~rec_correct[pair_slot];
  assign first_discard = first_head & ~first_is_index[pair_slot] & ~first_is_next[pair_slot];
  assign final_discard = final_head & ~final_is_prev[pair_slot] & ~final_is_index[pair_slot];

  // A symbol gives up a stream in the cycle after DEADLINE consecutive cycles without its packet.
  logic        counting;
  logic        at_limit;
  logic        expire;
  logic [19:0] wait_count;
  logic [19:0] wait_limit;

  assign counting = pair_valid & rec_samples_done[pair_slot]
                  & ((first_pending & ~first_offered) | (final_pending & ~final_offered));
  assign expire = counting & at_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_limit <= 20'd0;
      wait_count <= 20'd0;
      at_limit <= 1'b0;
    end else begin
      wait_limit <= deadline - 20'd1;
      at_limit <= counting & (deadline != 20'd0) & (wait_count >= wait_limit);
      if (~counting | expire) begin
        wait_count <= 20'd0;
      end else begin
        wait_count <= wait_count + 20'd1;
      end
    end
  end

  assign first_lost = first_next | (expire & first_pending & ~first_offered);
  assign final_lost = final_next | (expire & final_pending & ~final_offered);

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_deadline <= 1'b0;
    end else begin
      flag_deadline <= first_lost | final_lost;
    end
  end

  // frame choice
  logic       feed_idle;
  logic       fft_ready;
  logic       ifft_ready;
  logic       flush_ready;
  logic       choose_fft;
  logic       choose_ifft;
  logic       choose_flush;
  logic       choose_conv;
  logic       turn;
  logic [3:0] turn_index;

  assign feed_idle = ~feed_busy & ~feed_start;

  assign fft_ready = rec_valid[fft_pointer] & rec_samples_done[fft_pointer]
                   & rec_first_done[fft_pointer] & rec_final_done[fft_pointer]
                   & ~rec_fft_started[fft_pointer]
                   & (~rec_correct[fft_pointer] | rec_conv_started[fft_pointer]);
  assign ifft_ready = ~conv_running & rec_correct[pair_slot] & (first_matches | final_matches);
  assign flush_ready = ~conv_running & drain_needed;

  assign choose_fft = fft_ready;
  assign choose_ifft = ~fft_ready & ifft_ready;
  assign choose_flush = ~fft_ready & ~ifft_ready & flush_ready;
  assign choose_conv = conv_pending & ~fft_ready & (ifft_ready | flush_ready);

  // A symbol's turn for tap activation comes at its convolution, or at its FFT if it is not corrected.
  assign turn = choose_conv | (choose_fft & ~rec_correct[fft_pointer]);
  assign turn_index = choose_conv ? rec_index[conv_pending_slot] : rec_index[fft_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
      plan_fft <= 1'b0;
      plan_ifft <= 1'b0;
      plan_first <= 1'b0;
      plan_conv <= 1'b0;
      plan_clear <= 1'b0;
      plan_activate <= 1'b0;
      plan_wait_corr <= 1'b0;
      plan_source <= SOURCE_ZERO;
      plan_tag <= 8'h00;
    end else if (execute) begin
      plan_valid <= 1'b0;
    end else if (feed_idle & ~plan_valid) begin
      plan_valid <= choose_fft | choose_ifft | choose_flush;
      plan_fft <= choose_fft;
      plan_ifft <= choose_ifft;
      plan_first <= first_matches;
      plan_conv <= choose_conv;
      plan_clear <= ~rec_second[pair_slot];
      plan_activate <= turn & tap_shadow_full & (tap_shadow_user == turn_index);
      plan_wait_corr <= rec_correct[fft_pointer];
      if (choose_fft) begin
        plan_source <= SOURCE_SAMPLES;
        plan_tag <= {4'b0000, fft_pointer, 2'd3, 1'b0};
      end else if (choose_ifft) begin
        plan_source <= first_matches ? SOURCE_FIRST : SOURCE_FINAL;
        plan_tag <= {1'b0,
                     first_matches & rec_alone[pair_slot],
                     rec_second[pair_slot],
                     rec_long[pair_slot],
                     pair_slot,
                     first_matches ? 2'd1 : 2'd2,
                     1'b1};
      end else begin
        plan_source <= SOURCE_ZERO;
        plan_tag <= 8'h00;
      end
    end
  end

  // The set is activated one cycle ahead of the frame, so the convolver has it when the convolution starts.
  assign execute = plan_valid & (~plan_activate | activated);

  assign tap_activate = plan_valid & plan_activate & ~activated;

  always_ff @(posedge clk) begin
    if (rst) begin
      activated <= 1'b0;
    end else begin
      activated <= plan_valid & plan_activate & ~execute;
    end
  end

  // frame start
  assign feed_start = execute;
  assign feed_source = plan_source;
  assign feed_tag = plan_tag;
  assign fft_start = execute & plan_fft;
  assign fft_slot = fft_pointer;
  assign fft_wait_corr = plan_wait_corr;
  assign first_feed = execute & plan_ifft & plan_first;
  assign final_feed = execute & plan_ifft & ~plan_first;
  assign region_clear = execute & plan_ifft & plan_clear;
  assign region = pair_slot;
  assign conv_start = execute & plan_conv;
  assign conv_region = conv_pending_slot;
  assign conv_long = rec_long[conv_pending_slot];

  // engine state
  // Only an FFT and the last IFFT of a corrected symbol leave outputs that a zero frame must push out.
  // The first IFFT of a pair drains during the second, so the second can start as soon as it is offered.
  logic last_ifft;

  assign last_ifft = rec_correct[pair_slot] & (rec_second[pair_slot] | (plan_first & rec_alone[pair_slot]));

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_needed <= 1'b0;
      frame_fft <= 1'b0;
      frame_slot <= 1'b0;
      conv_pending <= 1'b0;
      conv_pending_slot <= 1'b0;
      conv_running <= 1'b0;
    end else begin
      if (execute) begin
        drain_needed <= plan_fft | (plan_ifft & last_ifft);
        frame_fft <= plan_fft;
        frame_slot <= fft_pointer;
      end
      if (execute & plan_ifft & last_ifft) begin
        conv_pending <= 1'b1;
        conv_pending_slot <= pair_slot;
      end else if (execute & plan_conv) begin
        conv_pending <= 1'b0;
      end
      if (execute & plan_conv) begin
        conv_running <= 1'b1;
      end else if (conv_done) begin
        conv_running <= 1'b0;
      end
    end
  end

  // record updates
  logic       create_alone;
  logic       first_finished;
  logic       final_finished;
  logic       pair_finished;

  assign create_alone = symbol_user[4] | ~have_last | (symbol_user[3:0] != next_index(last_index));

  assign first_finished = first_drain | first_lost | first_feed;
  assign final_finished = final_drain | final_lost | final_feed;
  assign pair_finished = pair_valid
                       & (rec_first_done[pair_slot] | first_finished)
                       & (rec_final_done[pair_slot] | final_finished);

  always_ff @(posedge clk) begin
    if (rst) begin
      have_last <= 1'b0;
      last_index <= 4'd0;
    end else if (symbol_start) begin
      have_last <= 1'b1;
      last_index <= symbol_user[3:0];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_record
    logic paired_here;

    assign paired_here = (pair_slot == s) & pair_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        rec_valid[s] <= 1'b0;
        rec_index[s] <= 4'd0;
        rec_next[s] <= 4'd0;
        rec_prev[s] <= 4'd0;
        rec_alone[s] <= 1'b0;
        rec_long[s] <= 1'b0;
        rec_correct[s] <= 1'b0;
        rec_samples_done[s] <= 1'b0;
        rec_first_done[s] <= 1'b0;
        rec_final_done[s] <= 1'b0;
        rec_second[s] <= 1'b0;
        rec_conv_started[s] <= 1'b0;
        rec_fft_started[s] <= 1'b0;
      end else if (symbol_start & (symbol_slot == s)) begin
        rec_valid[s] <= 1'b1;
        rec_index[s] <= symbol_user[3:0];
        rec_next[s] <= next_index(symbol_user[3:0]);
        rec_prev[s] <= last_index;
        rec_alone[s] <= create_alone;
        rec_long[s] <= (symbol_user[3:0] == 4'd0);
        rec_correct[s] <= correct_enable;
        rec_samples_done[s] <= 1'b0;
        rec_first_done[s] <= 1'b0;
        rec_final_done[s] <= create_alone;
        rec_second[s] <= 1'b0;
        rec_conv_started[s] <= 1'b0;
        rec_fft_started[s] <= 1'b0;
      end else begin
        if (symbol_done & (symbol_done_slot == s)) begin
          rec_samples_done[s] <= 1'b1;
        end
        if (paired_here & first_finished) begin
          rec_first_done[s] <= 1'b1;
        end
        if (paired_here & final_finished) begin
          rec_final_done[s] <= 1'b1;
        end
        if (paired_here & (first_lost | final_lost)) begin
          rec_correct[s] <= 1'b0;
        end
        if (paired_here & execute & plan_ifft) begin
          rec_second[s] <= 1'b1;
        end
        if (execute & plan_conv & (conv_pending_slot == s)) begin
          rec_conv_started[s] <= 1'b1;
        end
        if (execute & plan_fft & (fft_pointer == s)) begin
          rec_fft_started[s] <= 1'b1;
        end
        if (feed_frame_done & frame_fft & (frame_slot == s)) begin
          rec_valid[s] <= 1'b0;
        end
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_slot <= 1'b0;
      fft_pointer <= 1'b0;
    end else begin
      if (pair_finished) begin
        pair_slot <= ~pair_slot;
      end
      if (execute & plan_fft) begin
        fft_pointer <= ~fft_pointer;
      end
    end
  end

  assign slot_free = ~rec_valid[symbol_slot] & buffer_slot_free[symbol_slot];

endmodule
