# Metal-only ECO of isic_compact: the reset-order fix made with the base's spare cells
source [file join [file dirname [info script]] settings.tcl]

set start_db [file normalize [setting_from_env ISIC_START_DB $project_dir/build/isic_compact/final.odb]]

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $start_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted timing, kept by step for the report
set timing [dict create]
proc extracted_timing {step} {
  set spef $::build_dir/eco_$step.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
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

extracted_timing base

# State of the base
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc net_state {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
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

global_route -start_incremental

# Design nets that the fix reads
proc find_register {name} {
  foreach inst [$::block getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "no register $name in the base"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain_name $inst]/$pin has no net"
  }
  return $net
}

set reset_pin_net [pin_net [find_register {u_reg_reset.u_sync.stage1$_DFF_P_}] D]
set core_reset_n [pin_net [find_register {u_core_reset.rst$_DFF_P_}] QN]
set core_enable_n [pin_net [find_register {u_core_reset.ifc_enable$_DFF_P_}] QN]

# Spare cells beside the register port
# Each role takes the free spare of its kind that lies nearest the port's core-side registers.
set anchor_x 0
set anchor_y 0
set anchors 0
foreach inst [$block getInsts] {
  if {![string match $spare_anchor_pattern [plain_name $inst]]} continue
  lassign [$inst getLocation] x y
  incr anchor_x $x
  incr anchor_y $y
  incr anchors
}
if {$anchors == 0} {
  error "no register matches $spare_anchor_pattern"
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend spares [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $inst]
  }
}
set spares [lmap item [lsort -integer -index 0 $spares] { lindex $item 1 }]
set used_spares {}

proc take_spare {role master_pattern {clock ""}} {
  foreach inst $::spares {
    if {$inst in [dict values $::used_spares]} continue
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    if {$clock ne "" && [clock_port [$inst findITerm CLK]] ne $clock} continue
    dict set ::used_spares $role $inst
    # The base holds its spare cells untouchable, so that no repair sizes or removes them; the one taken is freed
    # for its connections and held again before the results are written.
    $inst setDoNotTouch 0
    return $inst
  }
  error "no free spare cell $master_pattern [expr {$clock eq {} ? {} : "on $clock"}] left for $role"
}

# The base also holds the spare cells' tie and scan nets, so a held net is freed for the one change and held again.
proc move_iterm {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held $touched
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach touched $held {
    $touched setDoNotTouch 1
  }
}

proc connect_pin {inst pin net} {
  move_iterm [$inst findITerm $pin] $net
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

# Register-port reset into the core: two-flop synchronizer
set sync_first [take_spare reg_rst_n_sync_stage1 SDFH* clk]
set sync_second [take_spare reg_rst_n_sync_stage2 SDFH* clk]
set sync_inverter [take_spare reg_rst_n_sync_inverter INV*]
connect_pin $sync_first D $reset_pin_net
connect_pin $sync_inverter A [pin_net $sync_first QN]
set stage_net [new_net eco_reg_rst_n_stage1]
connect_pin $sync_inverter Y $stage_net
connect_pin $sync_second D $stage_net

# Hold flag: set while the core reset meets a register-port reset, cleared once that has ended
# The flops keep only QN, so the flag's next state is built from the inverted outputs.
set hold_flop [take_spare reg_reset_hold SDFH* clk]
set hold_set [take_spare reg_reset_hold_set NAND2*]
set hold_next [take_spare reg_reset_hold_next AND2*]
set hold_inverter [take_spare reg_reset_hold_inverter INV*]
connect_pin $hold_set A $core_reset_n
connect_pin $hold_set B [pin_net $hold_flop QN]
set set_net [new_net eco_reg_reset_hold_set]
connect_pin $hold_set Y $set_net
connect_pin $hold_next A [pin_net $sync_second QN]
connect_pin $hold_next B $set_net
set next_net [new_net eco_reg_reset_hold_next]
connect_pin $hold_next Y $next_net
connect_pin $hold_flop D $next_net
connect_pin $hold_inverter A [pin_net $hold_flop QN]
set hold_net [new_net eco_reg_reset_hold]
connect_pin $hold_inverter Y $hold_net

# Inputs that read the core's interface enable for the register port
# The enable is followed from its flop through buffers and inverters to the first gates. A gate whose loads reach
# only the port's core-side state, busy and access registers moves to the gated enable. A gate that reaches those
# and other registers as well can't be moved with spare cells alone, so it stops the stage.
proc register_cone {inst} {
  set registers {}
  set seen [dict create]
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set master [$current getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend registers [plain_name $current]
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend registers "port [$bterm getName]"
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return $registers
}

set moved_pins {}
set pending [list [list $core_enable_n 0]]
set visited [dict create]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net positive
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name] || [string match HB* $master_name]} {
      lappend pending [list [pin_net $inst Y] $positive]
      continue
    }
    if {[string match INV* $master_name]} {
      lappend pending [list [pin_net $inst Y] [expr {!$positive}]]
      continue
    }
    set cone [register_cone $inst]
    set port_side [llength [lsearch -all -regexp $cone {^u_reg_port\.(core_state|core_busy|access_)}]]
    if {$port_side == 0} continue
    if {$port_side != [llength $cone]} {
      error "[plain_name $inst]/[[$iterm getMTerm] getName] reaches the register port and other logic: [lsort -unique $cone]"
    }
    lappend moved_pins [list $iterm $positive]
  }
}
if {![llength $moved_pins]} {
  error "no input of the register port reads the core's interface enable"
}

set open_gate [take_spare core_open NOR2*]
connect_pin $open_gate A $core_enable_n
connect_pin $open_gate B $hold_net
set open_net [new_net eco_core_open]
connect_pin $open_gate Y $open_net
set closed_net NULL
foreach item $moved_pins {
  lassign $item iterm positive
  if {$positive} {
    set target $open_net
  } else {
    if {$closed_net eq "NULL"} {
      set closed_gate [take_spare core_closed OR2*]
      connect_pin $closed_gate A $core_enable_n
      connect_pin $closed_gate B $hold_net
      set closed_net [new_net eco_core_closed]
      connect_pin $closed_gate Y $closed_net
    }
    set target $closed_net
  }
  puts [format "eco: %s/%s moves to %s" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] [$target getName]]
  move_iterm $iterm $target
}

# Nets whose pins changed lose their wires and are routed again; all others keep theirs.
proc net_states {} {
  set states [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set states [$net getName] [net_state $net]
    }
  }
  return $states
}

# The changed nets go first and give way last. Without that the router moved a short piece of a neighbour's wire
# beside a taken spare cell to make way (run r19).
proc route_changed_nets {before step} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/eco_$step.drc.rpt -verbose 0 -first_nets $changed
  set drc_file [open $::report_dir/eco_$step.drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
  return $violations
}

set route_violations [route_changed_nets $nets_before edit]
extracted_timing edit

# Hold on the new inputs
# An input of the fix that misses hold gets the nearest free spare buffer in front of it, and only the nets around
# it are routed again, since no cell may be added or sized.
proc sta_pin {inst pin} {
  get_pins "[string map {[ \\[ ] \\]} [plain_name $inst]]/$pin"
}

set new_inputs {}
foreach role {reg_rst_n_sync_stage1 reg_rst_n_sync_stage2 reg_reset_hold} {
  lappend new_inputs [[dict get $used_spares $role] findITerm D]
}
foreach item $moved_pins {
  lappend new_inputs [lindex $item 0]
}
set hold_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach iterm $new_inputs {
    set slack [get_property [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] slack_min]
    if {$slack < $hold_margin} {
      lappend short $iterm
    }
  }
  if {![llength $short]} break
  set before [net_states]
  global_route -start_incremental
  foreach iterm $short {
    set buffer [take_spare hold_buffer_[llength $hold_buffers] BUFx2*]
    connect_pin $buffer A [$iterm getNet]
    set buffered_net [new_net eco_hold_[llength $hold_buffers]]
    connect_pin $buffer Y $buffered_net
    move_iterm $iterm $buffered_net
    lappend hold_buffers [list [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] [$buffer getName]]
  }
  incr route_violations [route_changed_nets $before hold_$round]
  extracted_timing edit
}

set rerouted_nets {}
set new_nets {}
dict for {name state} [net_states] {
  if {![dict exists $nets_before $name]} {
    lappend new_nets $name
  } elseif {[dict get $nets_before $name] ne $state} {
    lappend rerouted_nets $name
  }
}

# No cell may have moved, changed or come and gone, fill included.
set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "added $name"
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend cell_changes "changed $name"
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  lappend cell_changes "removed $name"
}
if {[llength $cell_changes]} {
  error "the ECO changed cells: [lrange $cell_changes 0 19]"
}


dict for {role inst} $used_spares {
  $inst setDoNotTouch 1
}

# Reports
source $flow_dir/report.tcl
write_report eco
set spare_left [dict create]
foreach inst $spares {
  if {$inst ni [dict values $used_spares]} {
    dict incr spare_left [[$inst getMaster] getName]
  }
}
set report [open $report_dir/eco_update.txt w]
puts $report "start $start_db"
dict for {role inst} $used_spares {
  lassign [$inst getLocation] x y
  puts $report [format "spare_used %s %s %s %.3f %.3f" $role [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach item $hold_buffers {
  puts $report "hold_buffer [lindex $item 0] [lindex $item 1]"
}
foreach item $moved_pins {
  set iterm [lindex $item 0]
  puts $report "moved_pin [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
}
foreach name $rerouted_nets {
  puts $report "rerouted $name"
}
foreach name $new_nets {
  puts $report "new_net $name"
}
foreach master [lsort [dict keys $spare_left]] {
  puts $report "spare_left $master [dict get $spare_left $master]"
}
puts $report "spare_cells [llength $spares]"
puts $report "spare_cells_used [dict size $used_spares]"
puts $report "cells_changed [llength $cell_changes]"
puts $report "nets_rerouted [llength $rerouted_nets]"
puts $report "nets_new [llength $new_nets]"
puts $report "route_violations $route_violations"
puts $report [format "%-6s %-6s %10s %10s %10s" step corner setup_wns setup_tns hold_wns]
foreach step {base edit} {
  foreach corner {slow fast} {
    lassign [dict get $timing $step $corner] setup_wns setup_tns hold_wns
    puts $report [format "%-6s %-6s %10.1f %10.1f %10.1f" $step $corner $setup_wns $setup_tns $hold_wns]
  }
}
foreach step {base edit} {
  lassign [dict get $timing $step limits] slew capacitance fanout
  puts $report "limits $step slew $slew capacitance $capacitance fanout $fanout"
}
close $report

# Paths through the new logic at both corners
set new_pins {}
foreach role {reg_rst_n_sync_stage1 reg_rst_n_sync_stage2 reg_reset_hold} {
  lappend new_pins [sta_pin [dict get $used_spares $role] D]
}
foreach item $moved_pins {
  set iterm [lindex $item 0]
  lappend new_pins [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through $new_pins -group_path_count 5 -digits 1 \
    > $report_dir/eco.paths.$corner.setup.rpt
  report_checks -path_delay min -corner $corner -through $new_pins -group_path_count 5 -digits 1 \
    > $report_dir/eco.paths.$corner.hold.rpt
}
puts [read [set file [open $report_dir/eco_update.txt]]][close $file]

# Results
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v
