// Single-port SRAM wrapper. The macro is chosen by depth and width.
module isic_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata
);

  // No macro access while scan shifts, so the stored tables survive a shift.
  logic ce_gated;
  assign ce_gated = ce & ~scan_en;

  generate
    if (DEPTH == 256 && WIDTH == 256) begin : g_256x256
      fakeram7_256x256 u_macro (
        .clk(clk), .ce_in(ce_gated), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk(clk), .ce_in(ce_gated), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeram7_128x64 u_macro (
        .clk(clk), .ce_in(ce_gated), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk(clk), .ce_in(ce_gated), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
      );
    end else begin : g_unsupported
      isic_sram_sp_unsupported_size u_error ();
    end
  endgenerate

endmodule
