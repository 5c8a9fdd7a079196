// Short feedback delay line in flip-flops, advanced by one place per tick.
module isic_delay_flops #(
  parameter int DELAY = 1
) (
  input  logic        clk,
  input  logic        tick,
  input  logic [31:0] push,
  output logic [31:0] pop
);

  logic [31:0] line [DELAY];

  always_ff @(posedge clk) begin
    if (tick) begin
      line[0] <= push;
      for (int i = 1; i < DELAY; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  assign pop = line[DELAY-1];

endmodule
