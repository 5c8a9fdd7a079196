// Four-state check: no control output of the block is unknown once reset has acted.
`timescale 1ns/1ps
module isic_xcheck_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [31:0] s_smp_tdata = '0;
  logic [4:0] s_smp_tuser = '0;
  logic s_smp_tlast = 1'b0;
  logic s_smp_tvalid = 1'b0;
  logic s_smp_tready;
  logic [31:0] s_tap_tdata = '0;
  logic [3:0] s_tap_tuser = '0;
  logic s_tap_tlast = 1'b0;
  logic s_tap_tvalid = 1'b0;
  logic s_tap_tready;
  logic [15:0] s_dec_first_tdata = '0;
  logic [3:0] s_dec_first_tuser = '0;
  logic s_dec_first_tlast = 1'b0;
  logic s_dec_first_tvalid = 1'b0;
  logic s_dec_first_tready;
  logic [15:0] s_dec_final_tdata = '0;
  logic [3:0] s_dec_final_tuser = '0;
  logic s_dec_final_tlast = 1'b0;
  logic s_dec_final_tvalid = 1'b0;
  logic s_dec_final_tready;
  logic [31:0] m_tone_tdata;
  logic [11:0] m_tone_tuser;
  logic m_tone_tlast;
  logic m_tone_tvalid;
  logic m_tone_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #0.625 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  isic dut (.*);

  // control outputs
  // In a stitched netlist scan_out is the last flop of each chain, which holds data, so only the RTL's tied-low
  // scan_out is checked.
`ifdef STITCHED_NETLIST
  logic [5:0] control;
  assign control = {s_smp_tready, s_tap_tready, s_dec_first_tready, s_dec_final_tready, m_tone_tvalid, reg_ack};
`else
  logic [13:0] control;
  assign control = {s_smp_tready, s_tap_tready, s_dec_first_tready, s_dec_final_tready,
                    m_tone_tvalid, reg_ack, scan_out};
`endif

  int errors = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking && $isunknown(control)) begin
      errors++;
      $error("unknown control output %b at %0t", control, $time);
    end
    if (checking && m_tone_tvalid && $isunknown(m_tone_tlast)) begin
      errors++;
      $error("unknown m_tone_tlast with m_tone_tvalid at %0t", $time);
    end
  end

  initial begin
    // both resets for 16 core cycles, longer than either minimum
    repeat (16) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;

    // offer one beat on every input and read a register
    s_smp_tvalid = 1'b1;
    s_tap_tvalid = 1'b1;
    s_dec_first_tvalid = 1'b1;
    s_dec_final_tvalid = 1'b1;
    repeat (4) @(posedge clk);
    s_smp_tvalid = 1'b0;
    s_tap_tvalid = 1'b0;
    s_dec_first_tvalid = 1'b0;
    s_dec_final_tvalid = 1'b0;

    @(posedge reg_clk);
    reg_addr = 8'h00;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    if ($isunknown(reg_rdata)) begin
      errors++;
      $error("unknown read data from CAPABILITY");
    end
    @(posedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);

    repeat (2000) @(posedge clk);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog: no verdict after 200 us");
    $finish;
  end

endmodule
