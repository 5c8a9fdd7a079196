// Scan shift of the stitched isic netlist, all eight chains at once
`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths, inversions and macro count from the netlist trace
  `include "chains.svh"

  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  isic dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_smp_tdata('0),
    .s_smp_tuser('0),
    .s_smp_tlast(1'b0),
    .s_smp_tvalid(1'b0),
    .s_smp_tready(),
    .s_tap_tdata('0),
    .s_tap_tuser('0),
    .s_tap_tlast(1'b0),
    .s_tap_tvalid(1'b0),
    .s_tap_tready(),
    .s_dec_first_tdata('0),
    .s_dec_first_tuser('0),
    .s_dec_first_tlast(1'b0),
    .s_dec_first_tvalid(1'b0),
    .s_dec_first_tready(),
    .s_dec_final_tdata('0),
    .s_dec_final_tuser('0),
    .s_dec_final_tlast(1'b0),
    .s_dec_final_tvalid(1'b0),
    .s_dec_final_tready(),
    .m_tone_tdata(),
    .m_tone_tuser(),
    .m_tone_tlast(),
    .m_tone_tvalid(),
    .m_tone_tready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata()
  );

  // Shift clocks
  // Both clocks run at 10 ns and rise together, as in the shift constraints.
  always #5 begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  bit stimulus [CHAIN_COUNT][$];
  bit response [CHAIN_COUNT][$];
  int cycles;

  // Delays at which the response repeats the stimulus
  // Every delay from 1 up to the traced length plus the margin is tried with both polarities, and the chain
  // passes only when the sole match is the traced length and inversion.
  function automatic string delays_seen(int chain, output bit passed);
    int window;
    int count;
    string found;
    window = CHAIN_LENGTH[chain] + MARGIN;
    count = 0;
    found = "";
    passed = 0;
    for (int delay = 1; delay <= CHAIN_LENGTH[chain] + MARGIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same;
        same = 1;
        for (int index = 0; index < window && same; index++) begin
          same = response[chain][delay - 1 + index] == (stimulus[chain][index] ^ polarity[0]);
        end
        if (same) begin
          count++;
          found = {found, $sformatf(" %0d", delay)};
          if (polarity) begin
            found = {found, " inverted"};
          end
          passed = delay == CHAIN_LENGTH[chain] && polarity == int'(CHAIN_INVERTS[chain]);
        end
      end
    end
    passed = passed && count == 1;
    return found == "" ? " none" : found;
  endfunction

  initial begin
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    cycles = 2 * (longest + MARGIN);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        stimulus[chain].push_back(1'($urandom));
      end
    end

    // Shift
    // Inputs change and outputs are sampled on the falling edge, half a period from the capture edge.
    scan_shift_pkg::shifting = 1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = stimulus[chain][0];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        response[chain].push_back(scan_out[chain]);
        scan_in[chain] = stimulus[chain][cycle + 1];
      end
    end
    scan_shift_pkg::shifting = 0;

    // Results
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit passed;
      string found;
      found = delays_seen(chain, passed);
      $display("shift chain %0d length %0d inverts %0d observed%s %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain], found, passed ? "PASS" : "FAIL");
    end
    $display("shift macros %0d of %0d enables %0d edges %0d cycles %0d %s", scan_shift_pkg::macros, MACRO_COUNT,
             scan_shift_pkg::enables, scan_shift_pkg::edges, cycles,
             scan_shift_pkg::macros == MACRO_COUNT && scan_shift_pkg::enables == 0 && scan_shift_pkg::edges > 0
             ? "PASS" : "FAIL");
    $display("shift done");
    $finish;
  end

endmodule
