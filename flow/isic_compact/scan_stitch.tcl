# Scan chains by location, after the first global placement

set block [ord::get_db_block]

# Clock port behind a flop, through clock gates and buffers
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
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Serpentine order over bands of rows, so that each link is short
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $flop]
  }
  lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }
}

# Flops by clock
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq $scan_core_clock} {
    lappend core_flops $inst
  } elseif {$port eq $scan_register_clock} {
    lappend register_flops $inst
  } else {
    error "scan flop [$inst getName] is clocked from '$port', which is neither $scan_core_clock nor $scan_register_clock"
  }
}

# Chains
# The design's own core flops are cut into vertical stripes of equal count, one chain a stripe. Each spare flop joins
# the stripe that its place falls in, so that the design's flops keep the stripes and links that they have without
# spares, but for the links that a spare flop now stands in.
set band [ord::microns_to_dbu 10.0]
set core_chain_count [expr {$scan_chain_count - 1}]
set own_flops {}
set spare_flops {}
foreach flop $core_flops {
  if {[string match $spare_prefix* [$flop getName]]} {
    lappend spare_flops $flop
  } else {
    lappend own_flops $flop
  }
}
set by_x [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $own_flops]
set stripes [dict create]
set stripe_starts {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set first [expr {$chain * $total / $core_chain_count}]
  set last [expr {($chain + 1) * $total / $core_chain_count - 1}]
  dict set stripes $chain [lrange $by_x $first $last]
  lappend stripe_starts [lindex [[lindex $by_x $first] getLocation] 0]
}
foreach flop $spare_flops {
  set x [lindex [$flop getLocation] 0]
  set chain 0
  foreach start [lrange $stripe_starts 1 end] {
    if {$x < $start} break
    incr chain
  }
  dict lappend stripes $chain $flop
}
set chains [dict create]
dict for {chain flops} $stripes {
  dict set chains $chain [serpentine $flops $band]
}
dict set chains $scan_register_chain [serpentine $register_flops $band]

# A chain that ends on a synchronizer's first stage would put its metastable output on a scan path, and so would one
# that ends on a spare flop once an ECO makes that flop a first stage. Such a flop trades places with the last flop
# that is neither.
proc may_end_chain {flop} {
  set name [string map {\\ {}} [$flop getName]]
  expr {![string match $::sync_first_stage $name] && ![string match $::spare_prefix* $name]}
}
dict for {chain flops} $chains {
  if {[may_end_chain [lindex $flops end]]} continue
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {[may_end_chain [lindex $flops $index]]} break
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages and spare flops"
  }
  set other [lindex $flops $index]
  set flops [lreplace $flops $index $index [lindex $flops end]]
  set flops [lreplace $flops end end $other]
  dict set chains $chain $flops
}

# Drivers left without loads once a scan output is freed
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# Stitching
dict for {chain flops} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  set old [$out_port getNet]
  $out_port disconnect
  remove_dangling $old
  $out_port connect $net
  set spares [llength [lsearch -all [lmap flop $flops { $flop getName }] $spare_prefix*]]
  puts [format "scan chain %d: %d flops (%d spare), ends on %s" $chain [llength $flops] $spares [[lindex $flops end] getName]]
}

# Scan enable tree
# Each level groups its loads by location into buffers, until the port can drive the rest. The leaves take
# small buffers with many loads, the trunk large ones with few, to keep the far end quick.
proc buffer_level {loads level master_name fanout} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master_name]
  set count [llength $loads]
  set columns [expr {max(1, int(ceil(sqrt(double($count) / $fanout))))}]
  set by_x [lsort -command {apply {{a b} { expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]} }}} $loads]
  set inputs {}
  set group 0
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set slice [lsort -command {apply {{a b} { expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]} }}} $slice]
    for {set start 0} {$start < [llength $slice]} {incr start $fanout} {
      set members [lrange $slice $start [expr {$start + $fanout - 1}]]
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$group"]
      set net [odb::dbNet_create $block "scan_en_${level}_$group"]
      set sum_x 0
      set sum_y 0
      foreach load $members {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $load disconnect
        $load connect $net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr group
    }
  }
  return $inputs
}

# Global placement may have buffered scan_en already; that tree is taken down and rebuilt by location.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set register_loads {}
set core_loads {}
set register_flops_by_name [dict create]
foreach flop [dict get $chains $scan_register_chain] {
  dict set register_flops_by_name [$flop getName] 1
}
set old_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne $scan_enable_net} {
    dict set old_nets [$net getName] 1
  }
  $enable disconnect
  if {[dict exists $register_flops_by_name [$inst getName]]} {
    lappend register_loads $enable
  } else {
    lappend core_loads $enable
  }
}
foreach name [dict keys $old_nets] {
  remove_dangling [$block findNet $name]
}

# The register-port flops get a short branch of their own: the core clock's budget reaches them over the
# clock crossing's max delay, which leaves less time than the core flops have.
set loads [buffer_level $register_loads register $scan_leaf_buffer $scan_leaf_fanout]
set core_loads [buffer_level $core_loads 0 $scan_leaf_buffer $scan_leaf_fanout]
set level 1
while {[llength $core_loads] > $scan_trunk_fanout} {
  set core_loads [buffer_level $core_loads $level $scan_trunk_buffer $scan_trunk_fanout]
  incr level
}
lappend loads {*}$core_loads

# The port drives one buffer, which repair may size, with the tree and the functional loads behind it.
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_trunk_buffer] scan_en_port_buffer]
set port_net [odb::dbNet_create $block scan_en_port]
foreach iterm [$scan_enable_net getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
foreach load $loads {
  $load connect $port_net
}
[$port_buffer findITerm A] connect $scan_enable_net
[$port_buffer findITerm Y] connect $port_net
set port [$block findBTerm scan_en]
set pin_box [[lindex [$port getBPins] 0] getBBox]
$port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin]}]
$port_buffer setPlacementStatus PLACED
global_connect

set tree [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] scan_en_buffer_*]]
puts "scan enable tree: $tree buffers in $level levels"

# Timing repair would otherwise take the tree apart and merge its groups into nets of 50 loads and more.
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
