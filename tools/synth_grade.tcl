# Synthesis of a speed grade of isic at the slow corner: the released levels' script, with the constraints and the
# cell libraries and wire values taken from settings. ISIC_SDC names the grade's functional constraints,
# ISIC_KIT_LIB_DIR the folder of the kit copy's cell Liberty, which keeps the installed file names, and
# ISIC_KIT_LAYER_RC the kit copy's layer and wire values. Without them the script reads what tools/synth.tcl
# reads. That script stays as it is, so that the released levels' inputs are unchanged.

set out [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out
set_thread_count $threads

# Libraries
# The first file sets the units (ps, fF), so the macros' views, in ns and pF, come last.
# The memories' views always come from the installed kit, which the kit update leaves alone.
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_lib_dir [file normalize [setting_from_env ISIC_KIT_LIB_DIR $lib_dir]]
set sdc_file [file normalize [setting_from_env ISIC_SDC $root/constraints/isic_func.sdc]]
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files $cell_lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $cell_lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty_files $cell_lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $cell_lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend liberty_files $cell_lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  lappend liberty_files $lib_dir/$macro.lib
}
foreach file $liberty_files {
  read_liberty $file
}

# Wire values for the estimate: those of the kit copy, with the raised capacitance. The released script gives none
# and estimates with the built-in figure.
set layer_rc [setting_from_env ISIC_KIT_LAYER_RC ""]
if {$layer_rc ne ""} {
  source [file normalize $layer_rc]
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
read_sdc -read_dir /opt/signoff $sdc_file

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
