# Convolver accumulator: every bit must feed back to itself through logic alone and close in one core period.
# Environment: ACC_NETLIST, ACC_LIBERTY (a file listing the Liberty files), ACC_SDC, and ACC_SPEF where parasitics exist.

proc fail {message} {
  puts "accumulator loop: FAIL, $message"
  exit 1
}

foreach name {ACC_NETLIST ACC_LIBERTY ACC_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}

# Design
set channel [open $::env(ACC_LIBERTY)]
set liberty_files [split [string trim [read $channel]] \n]
close $channel
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $::env(ACC_NETLIST)
link_design isic
read_sdc $::env(ACC_SDC)
if {[info exists ::env(ACC_SPEF)] && $::env(ACC_SPEF) ne ""} {
  read_spef $::env(ACC_SPEF)
}

# Accumulator registers
set pattern {u_convolver\.g_lane\[[0-9]+\]\.u_mac\.acc_(re|im)\[[0-9]+\]}
set registers {}
foreach cell [all_registers -cells] {
  if {[regexp "^${pattern}" [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {[llength $registers] == 0} {
  fail "no register matches $pattern"
}

# One-cycle loop of each bit
set period [get_property [get_clocks clk] period]
set worst ""
set worst_register ""
foreach register $registers {
  set name [get_full_name $register]
  set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
  set data_pins [get_pins -of_objects $register -filter "direction == input && is_clock == 0"]
  set paths [find_timing_paths -from $clock_pin -to $data_pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "$name does not feed back to itself"
  }
  set path [lindex $paths 0]
  set launch [get_property [get_property $path startpoint_clock] name]
  set capture [get_property [get_property $path endpoint_clock] name]
  if {$launch ne "clk" || $capture ne "clk"} {
    fail "$name loop is timed from $launch to $capture, not within clk"
  }
  # A capture edge later than one period (a multicycle exception) shows as a required time past 1.5 periods,
  # which no clock tree latency reaches.
  set required [get_property $path required]
  if {$required > 1.5 * $period} {
    fail "$name loop has $required ps to close, more than one period of $period ps"
  }
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_register $register
  }
}

# Report
set lanes [llength [lsort -unique [lmap register $registers { regexp -inline {g_lane\[[0-9]+\]} [get_full_name $register] }]]]
puts "accumulator bits [llength $registers] in $lanes lanes, period $period ps"
report_checks -from [get_pins -of_objects $worst_register -filter "is_clock == 1"] -to $worst_register -digits 1
if {$worst < 0} {
  fail "worst loop slack [format %.1f $worst] ps at [get_full_name $worst_register]"
}
puts "accumulator loop: PASS, worst slack [format %.1f $worst] ps at [get_full_name $worst_register]"
