# Scan chains of a stitched isic netlist, traced from each scan output back to its scan input
# SCAN_NETLIST names the netlist, SCAN_OUT_DIR the folder for chains.txt and chains.svh.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set netlist_file [file normalize $::env(SCAN_NETLIST)]
set out_dir [file normalize $::env(SCAN_OUT_DIR)]
set chain_count 8
set register_chain 7
set first_stage_pattern *stage1*

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist_file
link_design isic
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Single input of a buffer or inverter, or NULL for any other cell
proc repeater_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set master [[$inst getMaster] getName]
  if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} $master]} {
    return NULL
  }
  return [lindex $inputs 0]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# Port behind a pin, through buffers, inverters and clock gates
# Returns the port name, prefixed with ~ when the path inverts, or a description of what stopped the trace.
proc source_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~" : ""}][$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set input [$inst findITerm CLK]
    } else {
      set input [repeater_input $inst]
    }
    if {$input eq "NULL"} {
      return "[plain_name $inst] ([[$inst getMaster] getName])"
    }
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  return "no port within 100 cells"
}

# Chains
# Each chain is walked from scan_out back over QN to SI, through any buffers and inverters on the links.
set on_chain [dict create]
set problems_of [dict create]
set lengths {}
set inversions {}
set clocks_of [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set problems {}
  set flops {}
  set inverted 0
  set source ""
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    if {$net eq "NULL"} {
      lappend problems "link [llength $flops] from the output is unconnected"
      break
    }
    set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { $bterm getName } else { continue } }]
    if {[llength $ports]} {
      set source [lindex $ports 0]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend problems "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "[plain_name $inst] is reached twice"
        break
      }
      dict set on_chain [$inst getName] $chain
      lappend flops $inst
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm SI] getNet]
      continue
    }
    set input [repeater_input $inst]
    if {$input eq "NULL"} {
      lappend problems "link passes through [plain_name $inst] ([[$inst getMaster] getName])"
      break
    }
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  if {$source ne "scan_in\[$chain\]" && $source ne ""} {
    lappend problems "chain starts at $source"
  }

  # Clock and enable of every flop
  set clocks [dict create]
  set bad_enables 0
  foreach flop $flops {
    dict incr clocks [source_port [$flop findITerm CLK]]
    if {[source_port [$flop findITerm SE]] ne "scan_en"} {
      incr bad_enables
    }
  }
  set clock_names [lsort [dict keys $clocks]]
  if {[llength $clock_names] > 1} {
    lappend problems "mixes clocks ([join [lmap name $clock_names { string cat $name " x" [dict get $clocks $name] }] {, }])"
  }
  set expected_clock [expr {$chain == $register_chain ? "reg_clk" : "clk"}]
  if {[llength $clock_names] == 1 && $clock_names ne $expected_clock} {
    lappend problems "clocked by $clock_names, not $expected_clock"
  }
  if {$bad_enables} {
    lappend problems "$bad_enables flops have SE not driven from scan_en"
  }

  # The flop nearest scan_out is the last one of the chain.
  set last [expr {[llength $flops] ? [plain_name [lindex $flops 0]] : "none"}]
  if {[string match $first_stage_pattern $last]} {
    lappend problems "ends on synchronizer first stage $last"
  }
  if {[llength $flops] == 0} {
    lappend problems "holds no flops"
  }

  lappend lengths [llength $flops]
  lappend inversions $inverted
  dict set clocks_of $chain [expr {[llength $clock_names] ? [string map {" " _} [join $clock_names +]] : "none"}]
  dict set problems_of $chain $problems
  dict set last_of $chain $last
}

# Flops left off every chain
set orphans {}
set scan_flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
  if {![is_scan_flop $inst]} continue
  incr scan_flop_count
  if {![dict exists $on_chain [$inst getName]]} {
    lappend orphans [plain_name $inst]
  }
}

# Results
file mkdir $out_dir
set report [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set problems [dict get $problems_of $chain]
  puts $report [format "chain %d %d %s %s %s %s" $chain [lindex $lengths $chain] [dict get $clocks_of $chain] \
    [lindex $inversions $chain] [dict get $last_of $chain] [expr {[llength $problems] ? [join $problems {; }] : "ok"}]]
}
puts $report "flops $scan_flop_count [llength $orphans] [expr {[llength $orphans] ? [lindex $orphans 0] : "none"}]"
puts $report "macros $macro_count"
close $report

set header [open $out_dir/chains.svh w]
puts $header "// Generated by scripts/scan_trace.tcl from $netlist_file, do not edit"
puts $header "localparam int CHAIN_COUNT = $chain_count;"
puts $header "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
puts $header "localparam int MACRO_COUNT = $macro_count;"
close $header

puts "traced $chain_count chains over $scan_flop_count scan flops, $macro_count macros"
