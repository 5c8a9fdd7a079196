// Behavioural single-port SRAM: registered read, undefined read data after a write or an idle cycle.
module sram_sp_model #(
  parameter BITS = 64,
  parameter WORD_DEPTH = 256,
  parameter ADDR_WIDTH = 8
) (
  input                       clk,
  input                       ce_in,
  input                       we_in,
  input      [ADDR_WIDTH-1:0] addr_in,
  input      [BITS-1:0]       wd_in,
  output reg [BITS-1:0]       rd_out
);

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {BITS{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
