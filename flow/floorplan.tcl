# Floorplan of isic: outline, macros, pins, taps and power grid
source [file join [file dirname [info script]] settings.tcl]

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design isic
# Scan enable and test mode are left free, so that the shift paths are timed and get hold repair too.
set ::env(ISIC_TEST_PINS_FREE) 1
read_sdc $sdc_file

# Outline
# The frozen outline is a setting; the report gives the starting utilization that the present netlist reaches in it.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $die_size die_width die_height
lassign $core_size core_width core_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set outline_report [open $report_dir/floorplan_outline.txt w]
puts $outline_report [format "cell_area_um2 %.1f" $cell_area]
puts $outline_report [format "macro_area_um2 %.1f" $macro_area]
puts $outline_report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $outline_report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $outline_report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline_report

# Floorplan steps
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/taps.tcl
source $flow_dir/pdn.tcl

# Results
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
