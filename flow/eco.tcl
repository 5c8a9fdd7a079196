# Kit update ECO of isic: banned cells replaced, timing repaired at the new wire capacitance
source [file join [file dirname [info script]] settings.tcl]

# Start and kit
# The ECO starts from the frozen build's final database. Cell Liberty, extraction rules and layer RC come from
# the updated copy of the kit, which keeps the installed file names. The memories keep the installed views,
# because the update does not touch them.
set start_db [file normalize [setting_from_env ISIC_START_DB $root_dir/build/isic/final.odb]]
set kit_dir [file normalize [setting_from_env ISIC_KIT_DIR $root_dir/build/kit_eco]]
set old_rules $platform_dir/rcx_patterns.rules
set new_rules $kit_dir/rcx_patterns.rules
set new_layer_rc $kit_dir/setRC.tcl
proc kit_copy {path} {
  if {[file rootname [file tail $path]] in $::macro_masters} {
    return $path
  }
  set copy [file join $::kit_dir lib [file tail $path]]
  if {![file exists $copy]} {
    error "no updated copy of [file tail $path] in $::kit_dir/lib"
  }
  return $copy
}
set slow_libs [lmap lib $slow_libs { kit_copy $lib }]
set fast_libs [lmap lib $fast_libs { kit_copy $lib }]
set banned_file [open $kit_dir/banned_cells.txt]
set banned_cells [split [string trim [read $banned_file]]]
close $banned_file
if {[llength $banned_cells] == 0} {
  error "$kit_dir/banned_cells.txt lists no cell"
}
foreach file [list $new_rules $new_layer_rc] {
  if {![file exists $file]} {
    error "kit copy lacks $file"
  }
}

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $start_db
set block [ord::get_db_block]
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
# Scan enable and test mode are left free, so that the shift paths are timed and get hold repair too.
set ::env(ISIC_TEST_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $banned_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted timing of both corners, kept by step for the report
set timing [dict create]
proc extracted_timing {step rules} {
  set spef $::build_dir/eco_$step.spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach corner {slow fast} {
    dict set ::timing $step $corner [list [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  dict set ::timing $step limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# Timing before and after the capacitance change
extracted_timing frozen $old_rules
source $new_layer_rc
extracted_timing updated $new_rules

# State before the edits
# Fill goes first, so that only the cells and nets of the design are compared after the edits.
remove_fillers
global_route -start_incremental
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_state {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terminals [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  lsort $terminals
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_state $net]
  }
}

# Banned cells
# Each banned cell takes the next drive of the same cell. A2O1A1Ixp33 and OAI211xp5 come in no larger drive,
# so each becomes a pair of the same function, Y = !((A1 & A2 | B) & C) and Y = !((A1 | A2) & B & C). The
# first cell of the pair makes the AND-OR or the OR, and the second keeps the old name and drives Y.
set next_drive {
  AOI22xp33 AOI22xp5
  AOI211xp5 AOI211x1
  AOI31xp33 AOI31xp67
  OAI22xp33 OAI22xp5
  OAI31xp33 OAI31xp67
  O2A1O1Ixp33 O2A1O1Ixp5
  XOR2xp5 XOR2x1
  XNOR2xp5 XNOR2x1
}
set cell_pairs {
  A2O1A1Ixp33 {AO21x1 {A1 A1 A2 A2 B B} NAND2x1 {B C}}
  OAI211xp5 {OR2x2 {A A1 B A2} NAND3x1 {B B C C}}
}
proc kit_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the libraries read"
  }
  return $master
}
proc split_cell {inst pair vt} {
  lassign $pair first_master first_pins second_master second_pins
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net([[$iterm getMTerm] getName]) [$iterm getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set first [odb::dbInst_create $::block [kit_master $first_master$vt] ${name}_inner]
  set second [odb::dbInst_create $::block [kit_master $second_master$vt] $name]
  set link [odb::dbNet_create $::block ${name}_inner]
  foreach {pin old_pin} $first_pins {
    [$first findITerm $pin] connect $net($old_pin)
  }
  [$first findITerm Y] connect $link
  [$second findITerm A] connect $link
  foreach {pin old_pin} $second_pins {
    [$second findITerm $pin] connect $net($old_pin)
  }
  [$second findITerm Y] connect $net(Y)
  foreach cell [list $first $second] {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
set replaced [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $banned_cells} continue
  regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master_name -> base vt
  if {[dict exists $next_drive $base]} {
    set target [dict get $next_drive $base]$vt
    if {![$inst swapMaster [kit_master $target]]} {
      error "[$inst getName]: $master_name could not be swapped for $target"
    }
  } elseif {[dict exists $cell_pairs $base]} {
    set pair [dict get $cell_pairs $base]
    set target "[lindex $pair 0]$vt+[lindex $pair 2]$vt"
    split_cell $inst $pair $vt
  } else {
    error "[$inst getName]: no replacement for banned $master_name"
  }
  dict incr replaced "$master_name $target"
}

# Repair at the new capacitance
# Untouched nets keep the parasitics extracted with the new rules. Nets that the edits change are estimated
# from the updated layer RC.
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Legalization
# Only the new and resized cells may move, so the others are locked around the legalizer. The repair can move a
# cell that it leaves at its size (off a sagging rail, for one), so such a cell goes back to its start place first.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master_name x y orient
  if {$master_name ne [[$inst getMaster] getName]} continue
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco.placement.rpt

# Cell changes
set cells_added 0
set cells_changed 0
set cells_after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cells_after $name 1
  if {![dict exists $cells_before $name]} {
    incr cells_added
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    incr cells_changed
  }
}
set cells_removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr cells_removed
  }
}

# Wires of changed nets
# A net whose terminals changed, moved or got another master loses its wires and is routed again.
set nets_rerouted 0
set nets_new 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr nets_new
  } elseif {[dict get $nets_before $name] ne [net_state $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr nets_rerouted
  }
}
puts "eco: $cells_added cells added, $cells_removed removed, $cells_changed changed; $nets_rerouted nets rerouted, $nets_new new"

# Routing
global_route -end_incremental
detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 0
set drc_file [open $report_dir/eco.drc.rpt]
set route_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file

# Fill and supplies
# Every site of every row must hold a cell again, because the layout deck checks the implant and well layers
# across the rows.
filler_placement $fill_cells
global_connect
set row_length [dict create]
foreach row [$block getRows] {
  dict incr row_length [[$row getBBox] yMin] [[$row getBBox] dx]
}
set unpowered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict incr row_length [lindex [$inst getLocation] 1] [expr {-[[$inst getMaster] getWidth]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
set empty_sites 0
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {y length} $row_length {
  incr empty_sites [expr {$length / $site_width_dbu}]
}
if {$empty_sites != 0 || $unpowered != 0} {
  puts "Error: $empty_sites empty sites and $unpowered unconnected supply pins after fill"
  exit 1
}

# Timing after repair
extracted_timing repaired $new_rules
set antenna_violations [check_antennas -report_file $report_dir/eco.antenna.rpt]

# Reports
source $flow_dir/report.tcl
write_report eco
set report [open $report_dir/eco_update.txt w]
puts $report "start $start_db"
puts $report "kit $kit_dir"
set replaced_total 0
dict for {change count} $replaced {
  puts $report "replaced $change $count"
  incr replaced_total $count
}
puts $report "replaced_total $replaced_total"
puts $report "cells_added $cells_added"
puts $report "cells_removed $cells_removed"
puts $report "cells_changed $cells_changed"
puts $report "nets_rerouted $nets_rerouted"
puts $report "nets_new $nets_new"
puts $report "route_violations $route_violations"
puts $report "antenna_violations $antenna_violations"
puts $report "empty_sites $empty_sites"
puts $report "unpowered_pins $unpowered"
puts $report [format "%-8s %-6s %10s %10s %10s" step corner setup_wns setup_tns hold_wns]
foreach step {frozen updated repaired} {
  foreach corner {slow fast} {
    lassign [dict get $timing $step $corner] setup_wns setup_tns hold_wns
    puts $report [format "%-8s %-6s %10.1f %10.1f %10.1f" $step $corner $setup_wns $setup_tns $hold_wns]
  }
}
foreach step {frozen updated repaired} {
  lassign [dict get $timing $step limits] slew capacitance fanout
  puts $report "limits $step slew $slew capacitance $capacitance fanout $fanout"
}
close $report
puts [read [set file [open $report_dir/eco_update.txt]]][close $file]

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
