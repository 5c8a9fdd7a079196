// Simulation model of the fakeregfile_128x64 register file.
module fakeregfile_128x64 (
  input          rclk,
  input          ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input          wclk,
  input          wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  sram_2p_model #(.BITS(64), .WORD_DEPTH(128), .ADDR_WIDTH(7)) u_model (
    .rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(rdata_out),
    .wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in)
  );

endmodule
