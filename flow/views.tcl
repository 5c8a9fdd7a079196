# Hand-off views of isic: the abstract, or one corner's timing model and parasitics
source [file join [file dirname [info script]] settings.tcl]

set view [setting_from_env ISIC_VIEW slow]
set view_dir $build_dir/views
file mkdir $view_dir

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Abstract
if {$view eq "abstract"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/isic.lef
  exit
}

# Libraries of this corner alone
# Each corner is written in a session of its own. With several corners loaded, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the level above.
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  lappend typical_libs $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  lappend typical_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  lappend typical_libs $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  lappend typical_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  lappend typical_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend typical_libs $lib_dir/$macro.lib
}
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
if {![dict exists $corner_libs $view]} {
  puts "Error: unknown view $view"
  exit 1
}
foreach lib [dict get $corner_libs $view] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Constraints
# The model is made from copies of the functional constraints without set_driving_cell, because the level above
# drives these pins with its own cells and a driver here would be folded into the model's input arcs.
set sdc_dir $view_dir/sdc_$view
file mkdir $sdc_dir
foreach name {isic_func.sdc isic_common.sdc} {
  set source [open $root_dir/constraints/$name]
  set copy [open $sdc_dir/$name w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_sdc $sdc_dir/isic_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/isic_$view.spef
read_spef $view_dir/isic_$view.spef

# Timing model
write_timing_model -library_name isic_$view -cell_name isic $view_dir/isic_$view.lib
report_checks -path_delay min_max -digits 1 > $report_dir/views_$view.txt
