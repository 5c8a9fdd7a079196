# Pin placement by edge

set block [ord::get_db_block]

# Stretches of an edge that no macro against that edge covers
proc free_spans {edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu 1.0]
  if {$edge in {left right}} {
    set length [[$block getDieArea] yMax]
  } else {
    set length [[$block getDieArea] xMax]
  }
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $edge {
      left { set near [expr {[$box xMin] - [$core xMin] < $reach}] }
      right { set near [expr {[$core xMax] - [$box xMax] < $reach}] }
      bottom { set near [expr {[$box yMin] - [$core yMin] < $reach}] }
      top { set near [expr {[$core yMax] - [$box yMax] < $reach}] }
    }
    if {!$near} continue
    if {$edge in {left right}} {
      lappend covered [list [$box yMin] [$box yMax]]
    } else {
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  set start 0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low > $start} {
      lappend spans [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $length} {
    lappend spans [list $start $length]
  }
  return $spans
}

proc widest_span {edge} {
  set best {0 0}
  foreach span [free_spans $edge] {
    if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  return $best
}

# Each interface keeps to the widest free stretch of its edge.
set clearance [ord::microns_to_dbu $pin_corner_clearance]
foreach {edge patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  lassign [widest_span $edge] low high
  set low [ord::dbu_to_microns [expr {$low + $clearance}]]
  set high [ord::dbu_to_microns [expr {$high - $clearance}]]
  puts [format "pins on %s edge: %d, %.2f to %.2f um" $edge [llength $names] $low $high]
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_clearance -min_distance 2 -min_distance_in_tracks
