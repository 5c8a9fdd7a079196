// Feedback delay line in a two-port register file, one sample a word.
//
// Every tick writes the sample pushed at the previous tick and reads the sample
// that the tick after next will pop. Read data lands in one of two registers,
// chosen by tick parity, so it waits there however long the next ticks take.
module isic_delay_regfile #(
  parameter int DELAY = 32,
  parameter int WIDTH = 46,
  localparam int ADDR_BITS = $clog2(DELAY)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tick,
  input  logic [31:0] push,
  output logic [31:0] pop
);

  logic [ADDR_BITS-1:0] write_address;
  logic [ADDR_BITS-1:0] read_address;
  logic                 parity;
  logic                 read_done;
  logic                 read_parity;
  logic [31:0]          push_held;
  logic [31:0]          prefetched [2];
  logic [WIDTH-1:0]     write_word;
  logic [WIDTH-1:0]     read_word;

  // tick counters
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= ADDR_BITS'(DELAY - 1);
      read_address <= ADDR_BITS'(2);
      parity <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= tick;
      if (tick) begin
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
        parity <= ~parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_parity <= parity;
    if (tick) begin
      push_held <= push;
    end
  end

  assign write_word = WIDTH'(push_held);

  isic_sram_2p #(.DEPTH(DELAY), .WIDTH(WIDTH)) u_line (
    .clk(clk),
    .scan_en(scan_en),
    .rd_en(tick),
    .rd_addr(read_address),
    .rd_data(read_word),
    .wr_en(tick),
    .wr_addr(write_address),
    .wr_data(write_word)
  );

  // read data registers
  always_ff @(posedge clk) begin
    if (read_done) begin
      prefetched[read_parity] <= read_word[31:0];
    end
  end

  assign pop = prefetched[parity];

endmodule
