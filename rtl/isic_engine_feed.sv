// Engine input select: one frame of 4096 samples from a decision stream, the sample buffer or zeros.
module isic_engine_feed (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [1:0]  start_source,
  input  logic [7:0]  start_tag,
  output logic        busy,
  output logic        frame_done,

  input  logic        first_valid,
  output logic        first_ready,
  input  logic [15:0] first_data,
  input  logic        final_valid,
  output logic        final_ready,
  input  logic [15:0] final_data,
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [31:0] fft_data,

  input  logic        tone_room,

  output logic        in_valid,
  output logic [31:0] in_data,
  output logic [7:0]  in_tag
);

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_FIRST = 2'd1;
  localparam logic [1:0] SOURCE_FINAL = 2'd2;
  localparam logic [1:0] SOURCE_SAMPLES = 2'd3;

  logic [1:0]  source;
  logic [7:0]  tag;
  logic [11:0] position;
  logic        tone_gate;
  logic        after_fft;
  logic        source_valid;
  logic        room_needed;
  logic        take;
  logic [15:0] decision;
  logic [31:0] sample;

  always_comb begin
    case (source)
      SOURCE_FIRST: source_valid = first_valid;
      SOURCE_FINAL: source_valid = final_valid;
      SOURCE_SAMPLES: source_valid = fft_valid;
      default: source_valid = 1'b1;
    endcase
  end

  // Tones leave from the last sample of an FFT frame through the whole next frame, so both wait for FIFO room.
  assign room_needed = tone_gate | ((source == SOURCE_SAMPLES) & (position == 12'd4095));
  assign take = busy & source_valid & (tone_room | ~room_needed);

  assign first_ready = busy & (source == SOURCE_FIRST) & (tone_room | ~room_needed);
  assign final_ready = busy & (source == SOURCE_FINAL) & (tone_room | ~room_needed);
  assign fft_ready = busy & (source == SOURCE_SAMPLES) & (tone_room | ~room_needed);

  // frame control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      frame_done <= 1'b0;
      position <= 12'd0;
      source <= SOURCE_ZERO;
      tag <= 8'h00;
      tone_gate <= 1'b0;
      after_fft <= 1'b0;
    end else begin
      frame_done <= take & (position == 12'd4095);
      if (start & ~busy) begin
        busy <= 1'b1;
        position <= 12'd0;
        source <= start_source;
        tag <= start_tag;
        tone_gate <= after_fft;
      end else if (take) begin
        position <= position + 12'd1;
        if (position == 12'd4095) begin
          busy <= 1'b0;
          after_fft <= (source == SOURCE_SAMPLES);
          tone_gate <= 1'b0;
        end
      end
    end
  end

  // Decisions enter at bit 6 so that a full-scale 8-bit decision stays inside 16 bits.
  assign decision = (source == SOURCE_FINAL) ? final_data : first_data;

  always_comb begin
    case (source)
      SOURCE_FIRST, SOURCE_FINAL: sample = {{2{decision[15]}}, decision[15:8], 6'd0, {2{decision[7]}}, decision[7:0], 6'd0};
      SOURCE_SAMPLES: sample = fft_data;
      default: sample = 32'h0;
    endcase
  end

  // engine input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_data <= sample;
      in_tag <= tag;
    end
  end

endmodule
