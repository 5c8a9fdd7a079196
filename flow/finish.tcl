# Finishing of isic: fill, supplies and the final database
source [file join [file dirname [info script]] settings.tcl]

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/route.odb
set block [ord::get_db_block]

# Fill
# Every site of every row must hold a cell, because the layout deck checks the implant and well layers across
# the rows. The routing stage already fills them, so this only closes gaps that a later edit opened.
filler_placement $fill_cells

# Supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

# Row occupancy
set row_length [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [$box dx]
}
set cell_length [dict create]
set fillers 0
set decaps 0
set taps 0
set unplaced 0
set unpowered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match DECAP* $name]} {
    incr decaps
  } elseif {[string match FILLER* $name]} {
    incr fillers
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
  lassign [$inst getLocation] x y
  dict incr cell_length $y [$master getWidth]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set empty_sites 0
dict for {y length} $row_length {
  set used [expr {[dict exists $cell_length $y] ? [dict get $cell_length $y] : 0}]
  incr empty_sites [expr {($length - $used) / $site_dbu}]
}

# Checks
check_placement -verbose -report_file_name $report_dir/finish.placement.rpt
# The router's own wiring check sets wiring_faults.
source $::env(ISIC_HOOK_DIR)/wiring_faults.tcl
set report [open $report_dir/finish.txt w]
puts $report [format "rows %d" [llength [$block getRows]]]
puts $report [format "empty_sites %d" $empty_sites]
puts $report [format "fillers %d" $fillers]
puts $report [format "decaps %d" $decaps]
puts $report [format "taps %d" $taps]
puts $report [format "unplaced %d" $unplaced]
puts $report [format "unpowered_pins %d" $unpowered]
puts $report [format "wiring_faults %d" $wiring_faults]
close $report
if {$empty_sites != 0 || $taps == 0 || $unplaced != 0 || $unpowered != 0} {
  puts "Error: finish checks failed, see $report_dir/finish.txt"
  exit 1
}

# Results
write_db $build_dir/final.odb
write_def $build_dir/final.def
# The netlist leaves out fill, decap and tap cells, which have no logic.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v
