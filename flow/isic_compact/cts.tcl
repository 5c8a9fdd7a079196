# Clock tree of isic_compact, with the macros' clock pins hung on the register tree and the spare flops held after it
source [file join [file dirname [info script]] settings.tcl]

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $build_dir/place.odb
# Scan enable and test mode are left free, so that the shift paths are timed and get hold repair too.
set ::env(ISIC_TEST_PINS_FREE) 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform's clock wire value is far above M5's, where the trunks go.
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked apart from the flops around them,
# and their 2,000 inputs would then take hold buffers. They join the register tree after it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Spare flops
# They are leaves of the tree now, and from here on no repair may size them. The tree builder refuses a held sink, so
# the placement stage left them free.
set held 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "held $held spare flops"

# Macro clock pins on the nearest leaf of their own clock
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set feeds_registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set feeds_registers 1
      }
    }
    if {$feeds_registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each macro clock pin gets a buffer of its own beside the nearest leaf buffer, fed from the same net, so it
# arrives with that leaf's flops without loading the leaf (shared leaves broke the clock-slew limit).
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_clock_count 0
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set leaves [tree_leaves [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "no register leaf under $net_name for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [[driver_inst $leaf] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [driver_inst $best]
  if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    $iterm connect $best
    continue
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set name macro_clock_buffer_$macro_clock_count
  set buffer [odb::dbInst_create $block $macro_clock_master $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  incr macro_clock_count
}
global_connect
puts "hung [llength $macro_clocks] macro clock pins on register leaves, $macro_clock_count through buffers of their own"

# Timing after the tree
# Port budgets count from the mean clock arrival, which the constraints compute only once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
source $flow_dir/report.tcl
write_report cts
report_clock_skew > $report_dir/cts.skew.txt

# Results
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
