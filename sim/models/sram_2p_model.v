// Behavioural two-port register file: registered read, old data when a read meets a write to the same word.
module sram_2p_model #(
  parameter BITS = 64,
  parameter WORD_DEPTH = 128,
  parameter ADDR_WIDTH = 7
) (
  input                       rclk,
  input                       ren_in,
  input      [ADDR_WIDTH-1:0] raddr_in,
  output reg [BITS-1:0]       rdata_out,
  input                       wclk,
  input                       wen_in,
  input      [ADDR_WIDTH-1:0] waddr_in,
  input      [BITS-1:0]       wdata_in,
  input      [BITS-1:0]       wmask_in
);

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {BITS{1'bx}};
    end
  end

endmodule
