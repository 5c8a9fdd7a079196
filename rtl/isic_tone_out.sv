// Tone output: FFT outputs of the engine through a FIFO to the tone stream.
// The FIFO stores only the data, because tones of a frame always leave in position order and
// the tone index and tlast follow from a position count at the FIFO head. A spare register beside
// the output register lets the FIFO pop on registered state alone, so m_tone_tready only selects
// what the output and spare registers load.
module isic_tone_out #(
  parameter int DEPTH = 48,
  parameter int ENGINE_LATENCY = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ifc_enable,

  input  logic        eng_valid,
  input  logic [11:0] eng_pos,
  input  logic [31:0] eng_data,
  input  logic [7:0]  eng_tag,

  output logic [31:0] m_tone_tdata,
  output logic [11:0] m_tone_tuser,
  output logic        m_tone_tlast,
  output logic        m_tone_tvalid,
  input  logic        m_tone_tready,

  output logic        room,
  output logic        tone_symbol_done
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ROOM_LEVEL = DEPTH - ENGINE_LATENCY - 8;

  localparam logic [1:0] KIND_FFT = 2'd3;

  // FIFO
  logic [31:0]             entry [DEPTH];
  logic [31:0]             head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    push;
  logic                    pop;
  logic                    tone_valid;
  logic                    transfer;
  logic                    spare_valid;
  logic                    output_free;

  assign push = eng_valid & (eng_tag[2:1] == KIND_FFT);
  assign m_tone_tvalid = tone_valid & ifc_enable;
  assign transfer = m_tone_tvalid & m_tone_tready;
  assign pop = count != '0 && !spare_valid;

  // Entries are selected by compare, so a pointer value past DEPTH - 1 selects nothing.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == POINTER_BITS'(i)) begin
        entry[i] <= eng_data;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      room <= count + COUNT_BITS'(push) - COUNT_BITS'(pop) <= COUNT_BITS'(ROOM_LEVEL);
    end
  end

  // output and spare registers
  logic [11:0] position;
  logic [11:0] head_user;
  logic        head_last;
  logic [31:0] spare_data;
  logic [11:0] spare_user;
  logic        spare_last;

  assign output_free = !tone_valid || transfer;
  assign head_last = position == 12'd4095;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      head_user[b] = position[11 - b];
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && spare_valid) begin
      m_tone_tdata <= spare_data;
      m_tone_tuser <= spare_user;
      m_tone_tlast <= spare_last;
    end else if (output_free && pop) begin
      m_tone_tdata <= head;
      m_tone_tuser <= head_user;
      m_tone_tlast <= head_last;
    end
    if (!output_free && pop) begin
      spare_data <= head;
      spare_user <= head_user;
      spare_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
      spare_valid <= 1'b0;
      position <= '0;
      tone_symbol_done <= 1'b0;
    end else begin
      tone_symbol_done <= transfer & m_tone_tlast;
      if (pop) begin
        position <= position + 12'd1;
      end
      if (output_free) begin
        tone_valid <= spare_valid | pop;
        spare_valid <= 1'b0;
      end else if (pop) begin
        spare_valid <= 1'b1;
      end
    end
  end

endmodule
