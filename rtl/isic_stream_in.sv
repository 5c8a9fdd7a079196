// AXI4-Stream input register: a two-entry skid buffer, so tready comes from a flop.
module isic_stream_in #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ifc_enable,

  input  logic [WIDTH-1:0] s_data,
  input  logic             s_valid,
  output logic             s_ready,

  output logic [WIDTH-1:0] m_data,
  output logic             m_valid,
  input  logic             m_ready
);

  logic             ready_q;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;

  assign s_ready = ready_q & ifc_enable;
  assign accept = s_valid & s_ready;
  assign main_free = m_ready | ~m_valid;

  // main register
  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else if (main_free) begin
      m_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      m_data <= skid_valid ? skid_data : s_data;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (main_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~main_free) begin
      skid_data <= s_data;
    end
  end

  // tready counts on a beat whenever it was high, which keeps tvalid out of its path. With the
  // consumer stalled it then alternates, and with the consumer ready it stays high.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= main_free | ~(skid_valid | ready_q);
    end
  end

endmodule
