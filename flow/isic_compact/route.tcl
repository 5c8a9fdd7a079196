# Routing of isic_compact: global and detailed routing, fill, extraction. The released stage script, with the overflow
# count below taking the router's silence as no edge over the adjusted capacity.
source [file join [file dirname [info script]] settings.tcl]

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $build_dir/cts.odb
# Scan enable and test mode are left free, so that the shift paths are timed and get hold repair too.
set ::env(ISIC_TEST_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $report_dir/route.congestion.rpt
global_route -congestion_report_file $report_dir/route.congestion.rpt
estimate_parasitics -global_routing
# Slew and load at the global route's wires: on this core a net from a cell in one sample-buffer channel to a cell in
# the other crosses the macros and can leave the placement's estimate far behind (one pin 13 ps over the slow
# corner's 320 ps limit at sign-off, floorplan east_stack_gap, before this step).
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Overflow
# The global router is run without -allow_congestion, so it stops the stage when any gcell edge is short of real
# tracks. Edges that only exceed the capacity left after the layer adjustments are counted here.
# The router writes its report only where some edge exceeds that capacity (seen on this level: three edges reported
# in one floorplan, no file in the next), so a missing file after a global route that ended without error counts
# none, and the count says so.
if {[file exists $report_dir/route.congestion.rpt]} {
  set congestion [open $report_dir/route.congestion.rpt]
  set reserve_overflow [regexp -all -line {^violation type:} [read $congestion]]
  close $congestion
  set overflow_source "congestion report"
} else {
  set reserve_overflow 0
  set overflow_source "no congestion report written"
}
set overflow_report [open $report_dir/route_overflow.txt w]
puts $overflow_report "adjusted_capacity_overflow_edges $reserve_overflow"
puts $overflow_report "source $overflow_source"
close $overflow_report

# Detailed routing
detailed_route -output_drc $report_dir/route.drc.rpt -verbose 0

# Final repair on the routed design
# The routed database is saved first, so that the repair can be run again from it. Repair then works on extracted
# parasitics: slew and load, setup and hold, each round routed and extracted again. On this core nets that cross a
# sample buffer between its two channels come out longer routed than their global route (pins 100 to 470 ps over the
# slow corner's 320 ps slew limit at the route's extraction, floorplan east_stack_gap), which no step before the
# detailed route can see.
write_db $build_dir/route_unrepaired.odb
repair_routed_timing -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -hold_margin $hold_margin

# Fill
filler_placement $fill_cells
global_connect

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
source $flow_dir/report.tcl
write_report route

# Results
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v
