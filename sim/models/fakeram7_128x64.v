// Simulation model of the fakeram7_128x64 macro.
module fakeram7_128x64 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [6:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  sram_sp_model #(.BITS(64), .WORD_DEPTH(128), .ADDR_WIDTH(7)) u_model (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out)
  );

endmodule
