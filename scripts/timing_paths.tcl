# Worst setup and hold paths at one corner, the stage that dominates each, and the clock tree's insertion delay and skew
# Environment: the layout as TIMING_DEF, TIMING_ODB or TIMING_NETLIST, with TIMING_SPEF and TIMING_CORNER (SS, TT or FF);
# TIMING_SDC (the functional mode if unset) and TIMING_REPORT are optional.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
package require json

proc fail {message} {
  puts "timing_paths: FAIL, $message"
  exit 1
}

# Inputs
set layout_kinds {}
foreach name {TIMING_DEF TIMING_ODB TIMING_NETLIST} {
  if {[setting_from_env $name ""] ne ""} {
    lappend layout_kinds $name
  }
}
if {[llength $layout_kinds] != 1} {
  fail "name exactly one of TIMING_DEF, TIMING_ODB and TIMING_NETLIST"
}
set layout_kind [lindex $layout_kinds 0]
set layout $::env($layout_kind)
set spef [setting_from_env TIMING_SPEF ""]
set corner [setting_from_env TIMING_CORNER ""]
set mode_sdc [setting_from_env TIMING_SDC $sdc_file]
set corner_libs [dict create SS $slow_libs FF $fast_libs TT [string map {_SS_ _TT_} $slow_libs]]
if {![dict exists $corner_libs $corner]} {
  fail "TIMING_CORNER is '$corner', not one of [dict keys $corner_libs]"
}
foreach {what file} [list $layout_kind $layout TIMING_SPEF $spef constraints $mode_sdc] {
  if {$file eq "" || ![file readable $file]} {
    fail "$what '$file' is not readable"
  }
}
foreach file [dict get $corner_libs $corner] {
  if {![file readable $file]} {
    fail "Liberty file $file of corner $corner is not readable"
  }
}

# Design
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
if {$layout_kind eq "TIMING_ODB"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$layout_kind eq "TIMING_DEF"} {
    read_def $layout
  } else {
    read_verilog $layout
    link_design isic
  }
}

# Constraints and parasitics
# The parasitics go in before the constraints, so that the port delays are taken from the mean arrival of the
# extracted tree, and once more after them, because a load set later is timed without its parasitics.
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Nets with loads but no parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set listing 0
foreach line [split $annotation \n] {
  if {[string match "Found * unannotated drivers*" $line]} {
    set listing 1
    continue
  }
  if {[string match "Found *" $line]} {
    set listing 0
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded nets have no parasitics in $spef, such as [lindex $bare 0]"
}

# Worst paths
# Each path is one line: its slack and data arrival, the number of cells and the sums of cell and wire delay along
# the data path, the clock skew from launch to capture pin, and the largest single stage.
proc worst_paths {delay count} {
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count $count -sort_by_slack -format json]
  set ranked {}
  foreach check [dict get [json::json2dict $text] checks] {
    lappend ranked [list [dict get $check slack] $check]
  }
  lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

proc latency {clock_path} {
  expr {([dict get [lindex $clock_path end] arrival] - [dict get [lindex $clock_path 0] arrival]) * 1e12}
}

proc path_line {check} {
  set launch_path [expr {[dict exists $check source_clock_path] ? [dict get $check source_clock_path] : {}}]
  set data_path [dict get $check source_path]
  set capture_path [expr {[dict exists $check target_clock_path] ? [dict get $check target_clock_path] : {}}]

  # The first stage is clock to output where the path starts at a register; an input port's delay is left out.
  set stages {}
  set first [lindex $data_path 0]
  if {[llength $launch_path] > 0 && [dict get $first instance] ne ""
      && [dict get $first instance] eq [dict get [lindex $launch_path end] instance]} {
    lappend stages [list [lindex $launch_path end] $first]
  }
  foreach previous [lrange $data_path 0 end-1] point [lrange $data_path 1 end] {
    lappend stages [list $previous $point]
  }

  set cells 0
  set cell_total 0.0
  set wire_total 0.0
  set largest -1.0
  set dominant ""
  foreach stage $stages {
    lassign $stage from to
    set delay [expr {([dict get $to arrival] - [dict get $from arrival]) * 1e12}]
    if {[dict get $to instance] ne "" && [dict get $to instance] eq [dict get $from instance]} {
      incr cells
      set cell_total [expr {$cell_total + $delay}]
      set name "cell [dict get $to instance] ([dict get $to cell])"
    } else {
      set wire_total [expr {$wire_total + $delay}]
      # A port's own point carries no net, and its net has the port's name.
      set name "net [expr {[dict exists $to net] ? [dict get $to net] : [dict get $to pin]}]"
    }
    if {$delay > $largest} {
      set largest $delay
      set dominant $name
    }
  }

  # Skew is taken between register clock pins only, so paths from or to ports have none. The pessimism of the
  # common part of the tree is given back, as the timer does, so a positive skew helps setup and hurts hold.
  set skew ""
  if {[llength $launch_path] > 0 && [llength $capture_path] > 0
      && [string first / [dict get $check startpoint]] >= 0 && [string first / [dict get $check endpoint]] >= 0} {
    set skew [expr {[latency $capture_path] - [latency $launch_path] + [dict get $check crpr] * 1e12}]
  }
  if {$skew ne ""} {
    lappend ::skews [list $skew [dict get $check startpoint] [dict get $check endpoint]]
  }

  set skew_text [expr {$skew eq "" ? "-" : [format %+.1f $skew]}]
  format "%8.1f %8.1f %6d %7.1f %7.1f %7s  %s -> %s  %s %.1f" [expr {[dict get $check slack] * 1e12}] \
    [expr {[dict get $check data_arrival_time] * 1e12}] $cells $cell_total $wire_total $skew_text \
    [dict get $check startpoint] [dict get $check endpoint] $dominant $largest
}

set skews {}
set report {}
lappend report "timing_paths: $layout_kind $layout, parasitics $spef, corner $corner, constraints $mode_sdc"
lappend report ""
set header [format "%8s %8s %6s %7s %7s %7s  %s" slack arrival cells cell wire skew "startpoint -> endpoint  largest stage"]
foreach {kind delay count} {Setup max 10 Hold min 5} {
  set checks [worst_paths $delay $count]
  if {[llength $checks] == 0} {
    fail "no [string tolower $kind] path found"
  }
  lappend report "$kind, $count worst (ps)" $header
  foreach check $checks {
    lappend report [path_line $check]
  }
  lappend report ""
}

# Clock tree
# Late arrivals of the rising edge. Macros and the clock gate are no sinks of the register tree, so they are
# kept apart from the flops, whose spread is the skew.
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    # Layout names escape the bus brackets, timing names do not.
    lappend macro_names [string map {\\ {}} [$inst getName]]
  }
}
set macro_cells [get_cells -quiet $macro_names]
if {[llength $macro_names] == 0 || [llength $macro_cells] != [llength $macro_names]} {
  fail "[llength $macro_cells] of [llength $macro_names] macros found by the timer"
}
set macro_pins [get_pins -of_objects $macro_cells -filter "is_clock == 1"]
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "is_clock == 1"]

proc arrival_line {what pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  foreach arrival $arrivals pin $pins {
    if {![string is double -strict $arrival]} {
      fail "clock pin [get_full_name $pin] has no arrival"
    }
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  format "  %-12s %6d pins  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f" $what [llength $pins] $low $mean $high [expr {$high - $low}]
}

proc pins_of_clock {pins name} {
  set found {}
  foreach pin $pins {
    if {$name in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      lappend found $pin
    }
  }
  return $found
}

lappend report "Clock tree, insertion delay at the clock pins (ps)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
      lappend flops $pin
    }
  }
  set gates [pins_of_clock $gate_pins $name]
  set macros [pins_of_clock $macro_pins $name]
  if {[llength $flops] == 0} {
    fail "clock $name reaches no flop"
  }
  lappend report [format "clock %s, period %.1f" $name [get_property $clock period]]
  lappend report [arrival_line flops $flops]
  foreach {what pins} [list "clock gates" $gates macros $macros] {
    if {[llength $pins] > 0} {
      lappend report [arrival_line $what $pins]
    }
  }
}

# Largest launch to capture skew among the paths above
set widest {}
foreach entry $skews {
  if {$widest eq "" || abs([lindex $entry 0]) > abs([lindex $widest 0])} {
    set widest $entry
  }
}
lappend report ""
if {$widest eq ""} {
  lappend report "No path above runs between two register clock pins."
} else {
  lappend report [format "Largest skew on the paths above (ps): %+.1f, %s -> %s" {*}$widest]
}

# Report
set text [join $report \n]
puts $text
if {[setting_from_env TIMING_REPORT ""] ne ""} {
  set channel [open $::env(TIMING_REPORT) w]
  puts $channel $text
  close $channel
}
puts "timing_paths: PASS"
