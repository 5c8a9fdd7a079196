// Two-port register file wrapper, one read and one write port on one clock.
module isic_sram_2p #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data
);

  logic rd_en_gated;
  logic wr_en_gated;
  assign rd_en_gated = rd_en & ~scan_en;
  assign wr_en_gated = wr_en & ~scan_en;

  generate
    if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk(clk), .ren_in(rd_en_gated), .raddr_in(rd_addr), .rdata_out(rd_data),
        .wclk(clk), .wen_in(wr_en_gated), .waddr_in(wr_addr), .wdata_in(wr_data), .wmask_in({WIDTH{1'b1}})
      );
    end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk(clk), .ren_in(rd_en_gated), .raddr_in(rd_addr), .rdata_out(rd_data),
        .wclk(clk), .wen_in(wr_en_gated), .waddr_in(wr_addr), .wdata_in(wr_data), .wmask_in({WIDTH{1'b1}})
      );
    end else if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
      fakeregfile_32x46 u_macro (
        .rclk(clk), .ren_in(rd_en_gated), .raddr_in(rd_addr), .rdata_out(rd_data),
        .wclk(clk), .wen_in(wr_en_gated), .waddr_in(wr_addr), .wdata_in(wr_data), .wmask_in({WIDTH{1'b1}})
      );
    end else begin : g_unsupported
      isic_sram_2p_unsupported_size u_error ();
    end
  endgenerate

endmodule
