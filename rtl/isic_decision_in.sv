// Decision packet framing: the head packet is fed as exactly 4096 beats, drained, or discarded.
module isic_decision_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,
  input  logic        in_last,
  input  logic [3:0]  in_user,

  output logic        head_valid,
  output logic [3:0]  head_user,
  input  logic        feed,
  input  logic        drain,
  input  logic        discard,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [15:0] beat_data,

  output logic        flag_mismatch,
  output logic        flag_early,
  output logic        flag_late
);

  typedef enum logic [2:0] {
    IDLE,
    FEED,
    PAD,
    CUT,
    DRAIN,
    DISCARD
  } state_t;

  state_t      state;
  logic [11:0] count;
  logic        take;
  logic        final_beat;
  logic        counting;

  assign final_beat = (count == 12'd4095);
  assign head_valid = (state == IDLE) & in_valid;
  assign head_user = in_user;

  // beat routing
  always_comb begin
    beat_valid = 1'b0;
    beat_data = in_data;
    in_ready = 1'b0;
    counting = 1'b0;
    case (state)
      FEED: begin
        beat_valid = in_valid;
        in_ready = beat_ready;
        counting = in_valid & beat_ready;
      end
      PAD: begin
        beat_valid = 1'b1;
        beat_data = 16'h0;
        counting = beat_ready;
      end
      DRAIN: begin
        in_ready = 1'b1;
        counting = in_valid;
      end
      CUT, DISCARD: begin
        in_ready = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 12'd0;
    end else begin
      if (counting) begin
        count <= count + 12'd1;
      end
      case (state)
        IDLE: begin
          count <= 12'd0;
          if (feed) begin
            state <= FEED;
          end else if (drain) begin
            state <= DRAIN;
          end else if (discard) begin
            state <= DISCARD;
          end
        end
        FEED: begin
          if (counting & final_beat) begin
            state <= in_last ? IDLE : CUT;
          end else if (counting & in_last) begin
            state <= PAD;
          end
        end
        PAD: begin
          if (counting & final_beat) begin
            state <= IDLE;
          end
        end
        // A drained packet is only counted, so its padding takes no cycles.
        DRAIN: begin
          if (counting & final_beat) begin
            state <= in_last ? IDLE : CUT;
          end else if (counting & in_last) begin
            state <= IDLE;
          end
        end
        CUT, DISCARD: begin
          if (take & in_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_mismatch <= 1'b0;
      flag_early <= 1'b0;
      flag_late <= 1'b0;
    end else begin
      flag_mismatch <= (state == IDLE) & discard & ~feed & ~drain;
      flag_early <= counting & in_last & ~final_beat & (state == FEED || state == DRAIN);
      flag_late <= counting & final_beat & ~in_last & (state == FEED || state == DRAIN);
    end
  end

endmodule
