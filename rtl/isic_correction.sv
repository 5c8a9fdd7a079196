// Head correction: collects ecorr[k] eight at a time and subtracts them from a head word.
// Corrections for even and odd head words are staged in two banks, so the next word can
// fill while the previous one goes through its read-modify-write. Per slot it counts the head
// words already written back, which the FFT read port uses to hold a word until it is ready.
module isic_correction (
  input  logic         clk,
  input  logic         rst,

  input  logic         corr_valid,
  input  logic [6:0]   corr_index,
  input  logic [31:0]  corr_data,
  input  logic         corr_slot,
  input  logic         corr_done,
  input  logic [1:0]   slot_reset,

  output logic         read_request,
  output logic         access_slot,
  output logic [3:0]   access_word,
  input  logic         read_grant,
  input  logic [255:0] head_word,
  output logic         write_request,
  output logic [255:0] write_data,
  input  logic         write_grant,

  output logic [4:0]   words_done [2],
  output logic [1:0]   slot_complete
);

  // staging banks, one per head word parity
  logic [31:0] stage_data [2][8];
  logic [7:0]  stage_mask [2];
  logic        stage_ready [2];
  logic [3:0]  stage_word [2];
  logic        stage_slot [2];
  logic        last_bank;
  logic        take;
  logic        take_bank;
  logic        release_bank;

  always_ff @(posedge clk) begin
    if (corr_valid) begin
      stage_data[corr_index[3]][corr_index[2:0]] <= corr_data;
      stage_word[corr_index[3]] <= corr_index[6:3];
      stage_slot[corr_index[3]] <= corr_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_mask[0] <= '0;
      stage_mask[1] <= '0;
      stage_ready[0] <= 1'b0;
      stage_ready[1] <= 1'b0;
      last_bank <= 1'b0;
    end else begin
      if (release_bank) begin
        stage_mask[take_bank] <= '0;
        stage_ready[take_bank] <= 1'b0;
      end
      if (corr_valid) begin
        stage_mask[corr_index[3]][corr_index[2:0]] <= 1'b1;
        last_bank <= corr_index[3];
        if (corr_index[2:0] == 3'd7) begin
          stage_ready[corr_index[3]] <= 1'b1;
        end
      end
      // A partly filled last word goes out on corr_done, unless that bank is released now.
      if (corr_done && stage_mask[last_bank] != '0 && !(release_bank && take_bank == last_bank)) begin
        stage_ready[last_bank] <= 1'b1;
      end
    end
  end

  // Read-modify-write sequence. The head word is read as soon as the first correction of its
  // word arrives and waits in write_data, so only the subtraction and the write follow the
  // last correction.
  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    CAPTURE,
    HOLD,
    WRITE
  } state_t;

  state_t state;
  logic   pending [2];

  assign pending[0] = stage_mask[0] != '0;
  assign pending[1] = stage_mask[1] != '0;
  assign take = state == IDLE && (pending[0] || pending[1] || corr_valid);
  assign read_request = state == READ;
  assign write_request = state == WRITE;
  assign release_bank = state == HOLD && stage_ready[take_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= HOLD;
        end
        HOLD: begin
          if (stage_ready[take_bank]) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (write_grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The staged word goes first, the lower one if both banks hold corrections.
  logic next_bank;

  always_comb begin
    if (pending[0] && pending[1]) begin
      next_bank = stage_word[1] < stage_word[0];
    end else if (pending[0] || pending[1]) begin
      next_bank = pending[1];
    end else begin
      next_bank = corr_index[3];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      take_bank <= next_bank;
      if (pending[0] || pending[1]) begin
        access_slot <= stage_slot[next_bank];
        access_word <= stage_word[next_bank];
      end else begin
        access_slot <= corr_slot;
        access_word <= corr_index[6:3];
      end
    end
  end

  // subtract with saturation, missing corrections count as zero
  function automatic logic [15:0] subtract_sat(input logic [15:0] left, input logic [15:0] right);
    logic signed [16:0] difference;
    difference = $signed({left[15], left}) - $signed({right[15], right});
    if (difference > 17'sd32767) begin
      return 16'h7fff;
    end
    if (difference < -17'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      write_data <= head_word;
    end else if (release_bank) begin
      for (int i = 0; i < 8; i++) begin
        if (stage_mask[take_bank][i]) begin
          write_data[32*i +: 16] <= subtract_sat(write_data[32*i +: 16], stage_data[take_bank][i][15:0]);
          write_data[32*i+16 +: 16] <= subtract_sat(write_data[32*i+16 +: 16], stage_data[take_bank][i][31:16]);
        end
      end
    end
  end

  // progress per slot
  logic [1:0] done_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= '0;
      words_done[0] <= '0;
      words_done[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_reset[s]) begin
          done_seen[s] <= 1'b0;
          words_done[s] <= '0;
        end else begin
          if (corr_done && corr_slot == 1'(s)) begin
            done_seen[s] <= 1'b1;
          end
          if (write_request && write_grant && access_slot == 1'(s)) begin
            words_done[s] <= {1'b0, access_word} + 5'd1;
          end
        end
      end
    end
  end

  // A slot is complete once corr_done was seen and nothing of it is staged or in flight.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_complete[s] = done_seen[s];
      for (int b = 0; b < 2; b++) begin
        if (stage_mask[b] != '0 && stage_slot[b] == 1'(s)) begin
          slot_complete[s] = 1'b0;
        end
      end
      if (state != IDLE && access_slot == 1'(s)) begin
        slot_complete[s] = 1'b0;
      end
    end
  end

endmodule
