# Functional mode of isic_900, the 900 MHz grade of isic: the functional constraints of isic with the core clock at
# 1.111 ns. Port budgets and uncertainty stay those of isic, in ps. Times in ps, loads in fF.

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The layout flow sets ISIC_TEST_PINS_FREE to time both test states in one run, so that shift paths get hold repair.
if {![info exists ::env(ISIC_TEST_PINS_FREE)]} {
  # Scan shift is off in functional mode, so the scan muxes pass functional data.
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates follow their functional enables.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Layout sessions only: the test controls' setup is not timed at the core period. In functional mode both are held
  # low (the case analysis above, which sign-off applies), and in shift mode, whose constraints sign-off times at
  # 10 ns, each has 2 ns. At 1.111 ns the scan-enable tree to the 11,000 scan flops missed by 114 ps at the first
  # placement, which neither mode asks for. Their hold stays timed, so the shift paths still get hold repair.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] isic_common.sdc]

# Samples in
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [get_ports {s_smp_tdata* s_smp_tuser* s_smp_tlast s_smp_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_smp_tdata* s_smp_tuser* s_smp_tlast s_smp_tvalid}]
set_output_delay {*}$outside -max 450 [get_ports s_smp_tready]
set_output_delay {*}$outside -min 0 [get_ports s_smp_tready]

# Decisions in
set_input_delay {*}$outside -max 600 [get_ports {s_dec_first_tdata* s_dec_first_tuser* s_dec_first_tlast s_dec_first_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_dec_first_tdata* s_dec_first_tuser* s_dec_first_tlast s_dec_first_tvalid}]
set_input_delay {*}$outside -max 600 [get_ports {s_dec_final_tdata* s_dec_final_tuser* s_dec_final_tlast s_dec_final_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_dec_final_tdata* s_dec_final_tuser* s_dec_final_tlast s_dec_final_tvalid}]
set_output_delay {*}$outside -max 600 [get_ports {s_dec_first_tready s_dec_final_tready}]
set_output_delay {*}$outside -min 0 [get_ports {s_dec_first_tready s_dec_final_tready}]

# Taps in
set_input_delay {*}$outside -max 680 [get_ports {s_tap_tdata* s_tap_tuser* s_tap_tlast s_tap_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_tap_tdata* s_tap_tuser* s_tap_tlast s_tap_tvalid}]
set_output_delay {*}$outside -max 680 [get_ports s_tap_tready]
set_output_delay {*}$outside -min 0 [get_ports s_tap_tready]

# Tones out
set_output_delay {*}$outside -max 560 [get_ports {m_tone_tdata* m_tone_tuser* m_tone_tlast m_tone_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_tone_tdata* m_tone_tuser* m_tone_tlast m_tone_tvalid}]
set_input_delay {*}$outside -max 560 [get_ports m_tone_tready]
set_input_delay {*}$outside -min 0 [get_ports m_tone_tready]

# Core reset and scan chains 0 to 6
set_input_delay {*}$outside -max 625 [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set_output_delay {*}$outside -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan chain 7
set_input_delay {*}$outside -max 625 [get_ports scan_in[7]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$outside -max 625 [get_ports scan_out[7]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[7]]
