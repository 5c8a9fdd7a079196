# Register-port ECO of isic: the busy level's cones moved into the kit-updated build's final database
source [file join [file dirname [info script]] settings.tcl]

# Start, kit and patch
# The start is the kit-updated build's final database, and timing uses the updated kit copy as that build does.
# The cone file lists the changed registers, the new cells and their connections, from the patched synthesis.
set start_db [file normalize [setting_from_env ISIC_START_DB $root_dir/build/isic_eco/final.odb]]
set kit_dir [file normalize [setting_from_env ISIC_KIT_DIR $root_dir/build/kit_eco]]
set cone_file [file normalize [setting_from_env ISIC_CONE_FILE $build_dir/reg_port_cones.tcl]]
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
source $cone_file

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
# Scan enable and test mode are left free, so that the new shift paths get hold repair too.
set ::env(ISIC_TEST_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $banned_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $new_layer_rc

# Extracted timing of both corners, kept by step for the report
set timing [dict create]
proc extracted_timing {step} {
  set spef $::build_dir/reset_eco_$step.spef
  extract_parasitics -ext_model_file $::new_rules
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
  foreach corner {slow fast} {
    set slew_report $::report_dir/reset_eco_$step.$corner.slew.rpt
    report_check_types -max_slew -corner $corner > $slew_report
    set file [open $slew_report]
    if {![regexp {(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} [read $file] -> pin slew_slack]} {
      error "no worst slew in $slew_report"
    }
    close $file
    dict set ::timing $step slew_$corner [list $pin $slew_slack]
  }
}
extracted_timing start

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

# Old next-state logic
# The changed registers let go of their D nets. Gates left without a load are then removed, back to the
# registers, so that a gate which still feeds other logic stays.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver $iterm
  }
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} return
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend ::removed_cells [list [$inst getName] [$master getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}
set removed_cells {}
set old_nets {}
foreach name $eco_changed_registers {
  set data_pin [[find_inst $name] findITerm D]
  lappend old_nets [$data_pin getNet]
  $data_pin disconnect
}

# New cells
# The new registers are the scan twins of the synthesized flops and keep their names, which the equivalence
# checks pair with the RTL. Gates and nets take a prefix, because the two syntheses number theirs alike.
proc new_name {name} {
  return "reg_port_eco[string trimright $name _]"
}
set new_registers {}
foreach {name master sharing} $eco_new_registers {
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $master]] $name]
  lappend new_registers $flop
  dict set clock_sharing $name $sharing
}
foreach {name master} $eco_new_gates {
  odb::dbInst_create $block [[ord::get_db] findMaster $master] [new_name $name]
}
foreach {name pin reference} $eco_connections {
  if {[dict exists $eco_new_gates $name]} {
    set inst [find_inst [new_name $name]]
  } else {
    set inst [find_inst $name]
  }
  if {[lindex $reference 0] eq "new"} {
    set net_name [new_name [lindex $reference 1]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
  } else {
    set net [[[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
    if {$net eq "NULL"} {
      error "$reference has no net"
    }
  }
  [$inst findITerm $pin] connect $net
}
foreach net $old_nets {
  remove_unloaded $net
}

# Placement of the new cells
# They start at the centre of the registers that they connect to, which are the register port's below the
# north edge, and the legalizer takes them to the nearest free sites while every other cell is locked.
set new_cells [concat $new_registers [lmap {name master} $eco_new_gates { find_inst [new_name $name] }]]
set neighbour_x 0
set neighbour_y 0
set neighbours 0
foreach {name pin reference} $eco_connections {
  if {[lindex $reference 0] ne "pin"} continue
  lassign [[find_inst [lindex $reference 1]] getLocation] x y
  incr neighbour_x $x
  incr neighbour_y $y
  incr neighbours
}
set centre_x [expr {$neighbour_x / $neighbours}]
set centre_y [expr {$neighbour_y / $neighbours}]
puts [format "reset eco: new cells start at (%.3f, %.3f)" [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
foreach inst $new_cells {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
proc lock_unchanged {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::cells_before $name]} continue
    lassign [dict get $::cells_before $name] master_name x y orient
    if {$master_name ne [[$inst getMaster] getName]} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}
set locked [lock_unchanged]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clock, scan enable and chains of the new flops
# Each flop takes the clock net of the nearest register-port flop on its clock, so that it sits on a leaf of
# the same tree, and that flop's scan enable net.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc nearest {inst names} {
  set best NULL
  foreach name $names {
    set other [find_inst $name]
    if {$best eq "NULL" || [distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  return $best
}
set scan_enable_limit 32
foreach flop $new_registers {
  set neighbour [nearest $flop [dict get $clock_sharing [$flop getName]]]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  set enable [[$neighbour findITerm SE] getNet]
  if {[llength [$enable getITerms]] >= $scan_enable_limit} {
    error "scan enable net [$enable getName] of [$neighbour getName] has no room for [$flop getName]"
  }
  # The scan enable tree is kept from timing repair, so its net is opened only for this connection.
  set kept [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$flop findITerm SE] connect $enable
  $enable setDoNotTouch $kept
  dict set chain_neighbour [$flop getName] $neighbour
}

# A new flop follows its neighbour in that neighbour's chain. The synchronizer's stages go in together, first
# stage ahead, so the chain never ends on the first stage and keeps its inversion count.
proc insert_after {previous flops} {
  set link [[$previous findITerm QN] getNet]
  set next_loads {}
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next_loads $iterm
    }
  }
  set next_ports [$link getBTerms]
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
  }
  foreach iterm $next_loads {
    $iterm disconnect
    $iterm connect $link
  }
  foreach bterm $next_ports {
    $bterm disconnect
    $bterm connect $link
  }
  if {[llength $next_loads] + [llength $next_ports] != 1} {
    error "[$previous getName] leads its chain to [expr {[llength $next_loads] + [llength $next_ports]}] places"
  }
}
set synchronizer {}
foreach flop $new_registers {
  if {[string match $sync_first_stage [$flop getName]]} {
    set synchronizer [linsert $synchronizer 0 $flop]
  } elseif {[string match *sync.stage2* [$flop getName]]} {
    lappend synchronizer $flop
  } else {
    insert_after [dict get $chain_neighbour [$flop getName]] [list $flop]
  }
}
if {[llength $synchronizer] != 2} {
  error "expected the two stages of one synchronizer among the new flops, found [llength $synchronizer]"
}
insert_after [dict get $chain_neighbour [[lindex $synchronizer 0] getName]] $synchronizer
global_connect

# Repair at the new capacitance
# Untouched nets keep their extracted parasitics, and the new ones are estimated from the updated layer RC.
# Setup and hold are repaired only where a slack falls below its margin. The hold repair pads endpoints that
# already meet the margin as well, which would put buffers into untouched logic all over the die.
repair_design
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "reset eco: after the edit, setup slack $setup_slack, hold slack $hold_slack"
if {$setup_slack < 0} {
  repair_timing -setup -skip_pin_swap
}
if {$hold_slack < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
set locked [lock_unchanged]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/reset_eco.placement.rpt

# Cell changes
set added_cells {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added_cells [list $name [[$inst getMaster] getName] {*}[$inst getLocation]]
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed_cells [list $name {*}[dict get $cells_before $name] {*}[cell_state $inst]]
  }
}

# Wires of changed nets
set rerouted_nets {}
set new_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    lappend new_nets $name
  } elseif {[dict get $nets_before $name] ne [net_state $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted_nets $name
  }
}
puts "reset eco: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $changed_cells] changed;\
  [llength $rerouted_nets] nets rerouted, [llength $new_nets] new"

# Routing
global_route -end_incremental
detailed_route -output_drc $report_dir/reset_eco.drc.rpt -verbose 0
set drc_file [open $report_dir/reset_eco.drc.rpt]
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
extracted_timing repaired
set antenna_violations [check_antennas -report_file $report_dir/reset_eco.antenna.rpt]

# Reports
source $flow_dir/report.tcl
write_report reset_eco
set report [open $report_dir/reset_eco_update.txt w]
puts $report "start $start_db"
puts $report "cones $cone_file"
foreach cell $removed_cells {
  puts $report [format "removed %s %s %.3f %.3f" [lindex $cell 0] [lindex $cell 1] \
    [ord::dbu_to_microns [lindex $cell 2]] [ord::dbu_to_microns [lindex $cell 3]]]
}
foreach cell $added_cells {
  puts $report [format "added %s %s %.3f %.3f" [lindex $cell 0] [lindex $cell 1] \
    [ord::dbu_to_microns [lindex $cell 2]] [ord::dbu_to_microns [lindex $cell 3]]]
}
foreach cell $changed_cells {
  lassign $cell name old_master old_x old_y old_orient new_master new_x new_y new_orient
  puts $report [format "changed %s %s %.3f %.3f %s %.3f %.3f" $name $old_master [ord::dbu_to_microns $old_x] \
    [ord::dbu_to_microns $old_y] $new_master [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]]
}
foreach name $rerouted_nets {
  puts $report "rerouted $name"
}
foreach name $new_nets {
  puts $report "new_net $name"
}
puts $report "cells_added [llength $added_cells]"
puts $report "cells_removed [llength $removed_cells]"
puts $report "cells_changed [llength $changed_cells]"
puts $report "nets_rerouted [llength $rerouted_nets]"
puts $report "nets_new [llength $new_nets]"
puts $report "route_violations $route_violations"
puts $report "antenna_violations $antenna_violations"
puts $report "empty_sites $empty_sites"
puts $report "unpowered_pins $unpowered"
puts $report [format "%-8s %-6s %10s %10s %10s" step corner setup_wns setup_tns hold_wns]
foreach step {start repaired} {
  foreach corner {slow fast} {
    lassign [dict get $timing $step $corner] setup_wns setup_tns hold_wns
    puts $report [format "%-8s %-6s %10.1f %10.1f %10.1f" $step $corner $setup_wns $setup_tns $hold_wns]
  }
}
foreach step {start repaired} {
  lassign [dict get $timing $step limits] slew capacitance fanout
  puts $report "limits $step slew $slew capacitance $capacitance fanout $fanout"
}
foreach step {start repaired} {
  foreach corner {slow fast} {
    lassign [dict get $timing $step slew_$corner] pin slew_slack
    puts $report [format "slew %-8s %-6s worst slack %.1f at %s" $step $corner $slew_slack $pin]
  }
}
close $report

# Paths of the new logic at both corners
set new_pins {}
foreach name [concat $eco_changed_registers [lmap flop $new_registers { $flop getName }]] {
  lappend new_pins [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -to $new_pins -group_path_count 5 -digits 1 \
    > $report_dir/reset_eco.paths.$corner.setup.rpt
  report_checks -path_delay min -corner $corner -to $new_pins -group_path_count 5 -digits 1 \
    > $report_dir/reset_eco.paths.$corner.hold.rpt
}
puts [read [set file [open $report_dir/reset_eco_update.txt]]][close $file]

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
