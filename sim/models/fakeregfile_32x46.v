// Simulation model of the fakeregfile_32x46 register file.
module fakeregfile_32x46 (
  input          rclk,
  input          ren_in,
  input  [4:0]  raddr_in,
  output [45:0] rdata_out,
  input          wclk,
  input          wen_in,
  input  [4:0]  waddr_in,
  input  [45:0] wdata_in,
  input  [45:0] wmask_in
);

  sram_2p_model #(.BITS(46), .WORD_DEPTH(32), .ADDR_WIDTH(5)) u_model (
    .rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(rdata_out),
    .wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in)
  );

endmodule
