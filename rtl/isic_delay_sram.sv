// Feedback delay line in single-port SRAM, two samples a 64-bit word.
//
// Even ticks write the pair pushed at the two ticks before, and odd tick k reads the
// pair that ticks k + 3 and k + 4 will pop, so the macro sees at most one access a
// cycle at any input rate. Each bank's read data is registered at the macro and moves
// into the output pair at the next odd tick, where it waits for the following ticks.
module isic_delay_sram #(
  parameter int DELAY = 2048,
  parameter int MACRO_WORDS = 256,
  localparam int WORDS = DELAY / 2,
  localparam int BANKS = WORDS / MACRO_WORDS,
  localparam int WORD_BITS = $clog2(WORDS),
  localparam int MACRO_BITS = $clog2(MACRO_WORDS),
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tick,
  input  logic [31:0] push,
  output logic [31:0] pop
);

  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] read_word;
  logic                 parity;
  logic [BANK_BITS-1:0] write_bank;
  logic [BANK_BITS-1:0] read_bank;
  logic [BANK_BITS-1:0] last_read_bank;
  logic [31:0]          push_low;
  logic [31:0]          push_high;
  logic [63:0]          pair;
  logic [BANKS-1:0]     bank_enable;
  logic [BANKS-1:0]     bank_read_done;
  logic [63:0]          bank_read [BANKS];
  logic [63:0]          bank_held [BANKS];
  logic [63:0]          held;

  generate
    if (BANKS > 1) begin : g_banks
      assign write_bank = write_word[WORD_BITS-1:MACRO_BITS];
      assign read_bank = read_word[WORD_BITS-1:MACRO_BITS];
      assign held = bank_held[last_read_bank];

      always_ff @(posedge clk) begin
        if (tick && parity) begin
          last_read_bank <= read_bank;
        end
      end
    end else begin : g_single
      assign write_bank = 1'b0;
      assign read_bank = 1'b0;
      assign held = bank_held[0];
      assign last_read_bank = 1'b0;
    end
  endgenerate

  // tick counters
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= WORD_BITS'(WORDS - 1);
      read_word <= WORD_BITS'(2);
      parity <= 1'b0;
      bank_read_done <= '0;
    end else begin
      bank_read_done <= bank_enable & {BANKS{parity}};
      if (tick) begin
        parity <= ~parity;
        if (parity) begin
          read_word <= read_word + 1'b1;
        end else begin
          write_word <= write_word + 1'b1;
        end
      end
    end
  end

  // write staging and output pair
  always_ff @(posedge clk) begin
    if (tick && !parity) begin
      push_low <= push;
    end
    if (tick && parity) begin
      push_high <= push;
      pair <= held;
    end
  end

  generate
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_enable[b] = tick & ((parity ? read_bank : write_bank) == BANK_BITS'(b));

      isic_sram_sp #(.DEPTH(MACRO_WORDS), .WIDTH(64)) u_macro (
        .clk(clk),
        .scan_en(scan_en),
        .ce(bank_enable[b]),
        .we(~parity),
        .addr(parity ? read_word[MACRO_BITS-1:0] : write_word[MACRO_BITS-1:0]),
        .wdata({push_high, push_low}),
        .rdata(bank_read[b])
      );

      always_ff @(posedge clk) begin
        if (bank_read_done[b]) begin
          bank_held[b] <= bank_read[b];
        end
      end
    end
  endgenerate

  assign pop = parity ? pair[63:32] : pair[31:0];

endmodule
