# Placement of isic_compact: scan swap, global placement, spare cells, scan stitch, repair and detailed placement
source [file join [file dirname [info script]] settings.tcl]

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
# Scan enable and test mode are left free, so that the shift paths are timed and get hold repair too.
set ::env(ISIC_TEST_PINS_FREE) 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
source $flow_dir/scan_swap.tcl

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -random_seed $place_seed

# Spare cells
source $flow_dir/spare_cells.tcl

# Scan chains
source $flow_dir/scan_stitch.tcl

# Repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
source $flow_dir/report.tcl
write_report place

# Results
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
