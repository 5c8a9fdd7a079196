// Reset sequencer for one clock domain.
module isic_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst,
  output logic ifc_enable
);

  logic reset_n_sync;
  logic request;
  logic hold;

  isic_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(reset_n),
    .q(reset_n_sync)
  );

  assign request = ~reset_n_sync;

  // The interfaces close one cycle before the logic is reset, and open one cycle after it leaves reset.
  // The hold flop makes even a one-cycle request give a full reset, so a closed interface is always followed by one.
  always_ff @(posedge clk) begin
    hold <= ifc_enable & request;
    rst <= hold | (request & ~ifc_enable);
    ifc_enable <= ~request & ~hold & ~rst;
  end

endmodule
