# Routing of isic_compact: global and detailed routing, fill, extraction. The released stage script, with the overflow
# count read from the router's summary of its last global route and a final repair of the routed design.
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
tee -file $report_dir/route_global.log [list global_route -end_incremental -verbose]

# Overflow
# The global router is run without -allow_congestion, so it stops the stage when any gcell edge is short of real
# tracks. Edges that only exceed the capacity left after the layer adjustments are counted here, from the router's own
# summary of the last global route, which is the one that detailed routing takes. The congestion report is written
# only where some edge is over, so it can't tell no overflow from a route that reported nothing. The stage stops when
# the summary can't be read.
source $::env(ISIC_HOOK_DIR)/route_overflow.tcl
set overflow [route_overflow $report_dir/route_global.log]
set overflow_report [open $report_dir/route_overflow.txt w]
puts $overflow_report "adjusted_capacity_overflow_edges [dict get $overflow edges]"
puts $overflow_report "source [dict get $overflow source]"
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
source $::env(ISIC_HOOK_DIR)/routed_repair.tcl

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
