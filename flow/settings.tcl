# Layout settings of isic, by stage

# Paths
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set build_dir [file normalize [setting_from_env ISIC_BUILD_DIR $root_dir/build/isic]]
set report_dir $build_dir/reports
set netlist [file normalize [setting_from_env ISIC_NETLIST $build_dir/synth.v]]
set sdc_file [file normalize [setting_from_env ISIC_SDC $root_dir/constraints/isic_func.sdc]]
file mkdir $build_dir $report_dir
set_thread_count [setting_from_env ISIC_THREADS 8]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  lappend fast_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
# The macros have a typical view only, which serves both corners under the constraints' 10% derate.
foreach macro $macro_masters {
  lappend slow_libs $lib_dir/$macro.lib
  lappend fast_libs $lib_dir/$macro.lib
}

# Both corners from the clock tree on, so that hold is repaired where it is tightest
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Floorplan
# The outline was frozen at RTL freeze, sized from the first synthesis for 53% starting utilization as a 2:1 core
# (derived in the specification, section "Floorplan"). It stays fixed whatever the netlist now holds.
set die_size {319.896 162.000}
set core_margin 2.16
set core_size {315.576 157.680}
set channel_width 16.0
# The sample-buffer pairs share one channel for 1,046 pins, which needs more vertical tracks than 16 um gives.
set sample_channel_width 24.0
set macro_row_halo_x 1.0
set macro_row_halo_y 0.54
# Macros whose pin edge is kept off the M3 and M5 tracks, and the depth of their pins
set track_clear_masters {fakeregfile_128x64}
set macro_pin_depth 0.024

# Macro groups
# Each group is a master and a glob on the hierarchical instance name, matched without the netlist's escapes;
# members are taken in name order.
set macro_groups {
  sample_buffer {fakeram7_256x256 *u_sample_buffer.*}
  delay_2048 {fakeram_256x64 *u_engine.g_stage?0?.*}
  delay_1024 {fakeram_256x64 *u_engine.g_stage?1?.*}
  delay_512 {fakeram_256x64 *u_engine.g_stage?2?.*}
  delay_256 {fakeram7_128x64 *u_engine.g_stage?3?.*}
  twiddle {fakeram_256x64 *u_engine.u_twiddle.*}
  delay_128 {fakeregfile_128x64 *u_engine.g_stage?4?.*}
  delay_64 {fakeregfile_64x64 *u_engine.g_stage?5?.*}
  delay_32 {fakeregfile_32x46 *u_engine.g_stage?6?.*}
  convolver {fakeram7_256x32 *u_convolver.*}
}
set north_west_groups {delay_2048 delay_1024}
set north_east_groups {delay_512 delay_256 twiddle delay_128}
set south_west_groups {sample_buffer}
set south_middle_groups {convolver}
set south_east_groups {delay_64 delay_32}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_clearance 2.0
set pin_groups {
  left {s_smp_* s_tap_* s_dec_first_* s_dec_final_*}
  right {m_tone_*}
  top {reg_*}
  bottom {clk rst_n scan_en test_mode scan_in* scan_out*}
}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}
# Over macros the M5 straps run every 2.16 um from 1.08 um in, so that the narrowest register file (6.08 um) has
# three pairs across its M4 supply pins. M6 every 4.32 um and M7 every 3.24 um, rails alternating, give each macro
# several risers of each rail to the mesh; at twice these pitches the east-edge register files dropped 7%.
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 2.16}
set m7_strap {width 0.544 spacing 2.696 pitch 6.48 offset 3.24}
set m8_strap {width 2.0 spacing 3.0 pitch 10.0 offset 1.5}
set m9_strap {width 2.0 spacing 3.0 pitch 10.0 offset 1.5}
# The default via arrays between M6 and M7, and between M8 and M9, break the layout deck's cut spacing.
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_pitch 25.0

# Scan
set scan_chain_count 8
set scan_register_chain 7
set scan_core_clock clk
set scan_register_clock reg_clk
set scan_swap {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
# First stages of the isic_sync instances, which are all named *_sync or u_sync
set sync_first_stage {*sync.stage1*}
set scan_leaf_buffer BUFx4_ASAP7_75t_R
set scan_leaf_fanout 24
set scan_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_trunk_fanout 8

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHLx* DLLx* *_ASAP7_75t_SL}

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 24
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set hold_margin 10

# Routing
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
# Each Vt needs fillers of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
