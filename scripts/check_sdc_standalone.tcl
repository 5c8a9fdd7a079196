# Stand-alone check of a hand-off SDC: plain SDC commands only, every name found, every port constrained.
# CHECK_SDC names the file and CHECK_NETLIST the netlist it belongs to.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set sdc $::env(CHECK_SDC)
set failed 0
proc verdict {name count detail {examples {}}} {
  if {$count == 0} {
    puts "PASS $name: 0 $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $count $detail[expr {[llength $examples] ? ": [join [lrange $examples 0 4] {, }]" : ""}]"
  }
}

# Design
# The fast libraries stand in for any corner, because the written file must not name a library.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $fast_libs {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design isic

# Reader
# The file runs in an interpreter that has no Tcl commands and no variables, so a source, proc, set, if or
# env test in it fails. Only the SDC commands and object queries below are passed on to the timer.
set reader [interp create -safe]
set tcl_commands [$reader eval {info commands}]
set spaces [$reader eval {namespace children ::}]
foreach name [$reader eval {info globals}] {
  $reader eval [list unset $name]
}
foreach command $tcl_commands {
  if {$command ne "namespace"} {
    $reader hide $command
  }
}
# Deleting the ::tcl namespace takes the namespace ensemble with it.
foreach space $spaces {
  $reader eval [list namespace delete $space]
}
if {![catch {$reader eval {namespace children ::}}]} {
  $reader hide namespace
}

set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay set_load
  set_driving_cell set_input_transition set_case_analysis set_timing_derate set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks}

set unmatched {}
# The timer reads its caller frames as lists, which an argument expansion would break, so eval passes them on.
proc query {command args} {
  set found [eval [linsert $args 0 $command]]
  if {![llength $found]} {
    lappend ::unmatched "$command $args"
  }
  return $found
}

set commands 0
set delayed [dict create]
set bound {}
proc constrain {command args} {
  incr ::commands
  if {$command eq "set_driving_cell" && "-library" in $args} {
    lappend ::bound [lindex $args [expr {[lsearch -exact $args -library] + 1}]]
  }
  eval [linsert $args 0 $command]
  if {$command in {set_input_delay set_output_delay}} {
    set sides [lmap side {min max} { expr {"-$side" in $args ? $side : [continue]} }]
    foreach port [lindex $args end] {
      foreach side [expr {[llength $sides] ? $sides : {min max}}] {
        dict set ::delayed $command [get_full_name $port] $side 1
      }
    }
  } elseif {$command eq "set_load"} {
    foreach port [lindex $args end] {
      dict set ::delayed set_load [get_full_name $port] max 1
    }
  }
}

foreach command $sdc_commands {
  interp alias $reader $command {} constrain $command
}
foreach command $queries {
  interp alias $reader $command {} query $command
}

# Read
set file [open $sdc]
set text [read $file]
close $file
puts "check_sdc_standalone: reading $sdc"
if {[catch {$reader eval $text} message]} {
  verdict plain 1 "command that is no plain SDC or failed, after $commands commands" [list $message]
} else {
  verdict plain 0 "commands that are no plain SDC, $commands SDC commands read"
}
puts "check_sdc_standalone: constraints read"
verdict library [llength $bound] "drivers bound to a library" [lsort -unique $bound]
verdict names [llength $unmatched] "queries that match nothing" $unmatched

# Ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set missing {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach side {min max} {
    if {![dict exists $delayed set_input_delay $name $side]} {
      lappend missing "$name input -$side"
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach side {min max} {
    if {![dict exists $delayed set_output_delay $name $side]} {
      lappend missing "$name output -$side"
    }
  }
  if {![dict exists $delayed set_load $name]} {
    lappend missing "$name load"
  }
}
verdict ports [llength $missing] "port delays or loads missing" $missing
verdict clocks [expr {[llength [all_clocks]] ? 0 : 1}] "files without a clock ([llength [all_clocks]] clocks)"

if {$failed} {
  puts "check_sdc_standalone: FAIL [file tail $sdc]"
  exit 1
}
puts "check_sdc_standalone: PASS [file tail $sdc]"
exit 0
