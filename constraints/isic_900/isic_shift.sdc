# Scan shift mode of isic_900, as that of isic: 100 MHz on both clocks. Times in ps, loads in fF.

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# Register port clock, which shifts chain 7
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open, so the gated flops shift too.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] isic_common.sdc]

# Core clock ports
set outside [at_mean_arrival clk]
set core_inputs [get_ports {s_smp_tdata* s_smp_tuser* s_smp_tlast s_smp_tvalid s_tap_tdata* s_tap_tuser* s_tap_tlast s_tap_tvalid s_dec_first_tdata* s_dec_first_tuser* s_dec_first_tlast s_dec_first_tvalid s_dec_final_tdata* s_dec_final_tuser* s_dec_final_tlast s_dec_final_tvalid m_tone_tready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_smp_tready s_tap_tready s_dec_first_tready s_dec_final_tready m_tone_tdata* m_tone_tuser* m_tone_tlast m_tone_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Register port clock ports
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs
