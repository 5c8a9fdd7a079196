# Synthesis of isic at the slow corner.

set out [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out
set_thread_count $threads

# Libraries
# The first file sets the units (ps, fF), so the macros' views, in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend liberty_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  lappend liberty_files $lib_dir/$macro.lib
}
foreach file $liberty_files {
  read_liberty $file
}

# The equivalence check reads the same files.
set channel [open $out/synth_liberty.txt w]
puts $channel [join $liberty_files \n]
close $channel

# Cells kept out
# Every flop must have a scan twin, so DFFHQx4 and DFFLQx4 (Q output only) and the set-reset flop stay out.
# Scan flops come in only at the layout's scan step. Clock gating is not inferred, so the only gates are
# those of the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHLx* DLLx*}

# Register rules
# Registers keep the RTL's names and polarity, and none is merged or dropped as constant, so the
# sign-off comparison against the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top isic {*}$rtl_files
link_design isic
read_sdc -read_dir /opt/signoff $root/constraints/isic_func.sdc

# Build
# Rewrites that are hardest to prove are left out. At about the same cell count this took the equivalence
# proof from 23 minutes to under one.
synthesize -effort high -provable -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area >> $out/synth_cells.txt
report_checks -path_count 20 -digits 1 > $out/synth_timing.txt
report_wns -digits 1 >> $out/synth_timing.txt
report_tns -digits 1 >> $out/synth_timing.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
