// Sample packet framing: exactly 4096 samples a symbol into the sample buffer.
module isic_sample_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [4:0]  in_user,

  input  logic        slot_free,
  output logic        slot,
  output logic        symbol_start,
  output logic [4:0]  symbol_user,
  output logic        symbol_done,
  output logic        symbol_done_slot,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic        wr_slot,
  output logic        wr_last,
  output logic [31:0] wr_data,

  output logic        flag_early,
  output logic        flag_late
);

  typedef enum logic [1:0] {
    IDLE,
    COPY,
    PAD,
    CUT
  } state_t;

  state_t     state;
  logic [11:0] count;
  logic        take;
  logic        write;
  logic        final_beat;

  assign final_beat = (count == 12'd4095);

  // write side
  always_comb begin
    wr_valid = 1'b0;
    wr_data = in_data;
    in_ready = 1'b0;
    case (state)
      IDLE: begin
        wr_valid = in_valid & slot_free;
        in_ready = wr_ready & slot_free;
      end
      COPY: begin
        wr_valid = in_valid;
        in_ready = wr_ready;
      end
      PAD: begin
        wr_valid = 1'b1;
        wr_data = 32'h0;
      end
      CUT: begin
        in_ready = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign take = in_valid & in_ready;
  assign write = wr_valid & wr_ready;
  assign wr_slot = slot;
  assign wr_last = final_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 12'd0;
      slot <= 1'b0;
      symbol_user <= 5'd0;
    end else begin
      if (write) begin
        count <= count + 12'd1;
      end
      case (state)
        IDLE: begin
          if (write) begin
            symbol_user <= in_user;
            state <= in_last ? PAD : COPY;
          end
        end
        COPY: begin
          if (write & final_beat) begin
            state <= in_last ? IDLE : CUT;
            slot <= ~slot;
          end else if (write & in_last) begin
            state <= PAD;
          end
        end
        PAD: begin
          if (write & final_beat) begin
            state <= IDLE;
            slot <= ~slot;
          end
        end
        CUT: begin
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

  // symbol events and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_start <= 1'b0;
      symbol_done <= 1'b0;
      symbol_done_slot <= 1'b0;
      flag_early <= 1'b0;
      flag_late <= 1'b0;
    end else begin
      symbol_start <= (state == IDLE) & write;
      symbol_done <= write & final_beat;
      symbol_done_slot <= slot;
      flag_early <= write & in_last & ~final_beat & (state == IDLE || state == COPY);
      flag_late <= write & final_beat & ~in_last & (state == COPY);
    end
  end

endmodule
