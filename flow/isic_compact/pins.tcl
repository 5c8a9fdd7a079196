# Pin placement of isic_compact: each pin on its released edge, in its released order along that edge
# The order comes from the pin order that release 1.1 hands to the top (the settings' pin_order_file, made by
# scripts/pin_order.py from the final DEF): its edge, layer and position along the edge. On the smaller outline each
# edge's pins keep that order, at the released pitch of two tracks, centred in the widest stretch of the edge that no
# macro against it covers, within the core's extent less the corner clearance. The shapes are those that place_pins
# gave them in release 1.1, 0.084 um along the edge's normal by 0.024 um.

set pin_sizes [dict create $pin_layer_horizontal {0.084 0.024} $pin_layer_vertical {0.024 0.084}]
# Pin tracks of M4 and M5 lie at 0.012 + 0.048 i um on both axes.
set pin_track_offset 0.012
set pin_track_pitch 0.048

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Released order, by edge
set channel [open $pin_order_file]
while {[gets $channel header] >= 0 && [string index $header 0] eq "#"} {}
if {$header ne "pin,edge,layer,position_um,x_um,y_um"} {
  error "pins: unexpected header in $pin_order_file: $header"
}
set edge_pins [dict create]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#" || $line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "pins: unparsed line in $pin_order_file: $line"
  }
  lassign $fields name edge layer position
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of the pin order is no port of the design"
  }
  if {![dict exists $pin_sizes $layer]} {
    error "pins: $name is on $layer, which is no pin layer"
  }
  dict lappend edge_pins $edge [list $name $layer $position]
}
close $channel

# Stretches of an edge, within the core's extent, that no macro against that edge covers, in um
proc free_spans {edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu 1.0]
  if {$edge in {west east}} {
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set low [$core xMin]
    set high [$core xMax]
  }
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $edge {
      west { set near [expr {[$box xMin] - [$core xMin] < $reach}] }
      east { set near [expr {[$core xMax] - [$box xMax] < $reach}] }
      south { set near [expr {[$box yMin] - [$core yMin] < $reach}] }
      north { set near [expr {[$core yMax] - [$box yMax] < $reach}] }
    }
    if {!$near} continue
    if {$edge in {west east}} {
      lappend covered [list [$box yMin] [$box yMax]]
    } else {
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  set start $low
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span from to
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return [lmap span $spans { lmap value $span { ord::dbu_to_microns $value } }]
}

# A stretch of the south or north edge between the two macros of a mirrored pair is their pin channel, which carries
# a soft blockage; pins stay out of it.
proc in_pin_channel {edge span} {
  set middle [ord::microns_to_dbu [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]]
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set reach [ord::microns_to_dbu 1.0]
    switch $edge {
      south { set near [expr {[$box yMin] - [$core yMin] < $reach}] }
      north { set near [expr {[$core yMax] - [$box yMax] < $reach}] }
      default { set near 0 }
    }
    if {$near && [$box xMin] <= $middle && [$box xMax] >= $middle} {
      return 1
    }
  }
  return 0
}

set placed {}
dict for {edge pins} $edge_pins {
  set pins [lsort -real -index 2 $pins]
  set best {0 0}
  foreach span [free_spans $edge] {
    if {[in_pin_channel $edge $span]} continue
    if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  lassign $best low high
  set low [expr {$low + $pin_corner_clearance}]
  set high [expr {$high - $pin_corner_clearance}]
  set length [expr {([llength $pins] - 1) * $pin_pitch}]
  if {$high - $low < $length} {
    error [format "pins: %d pins of the %s edge need %.2f um, and its widest free stretch has %.2f um" \
      [llength $pins] $edge $length [expr {$high - $low}]]
  }
  set first [expr {$pin_track_offset + round(((($low + $high - $length) / 2.0) - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
  set index 0
  foreach pin $pins {
    lassign $pin name layer
    set along [expr {$first + $index * $pin_pitch}]
    switch $edge {
      west { set location [list 0.042 $along] }
      east { set location [list [expr {$die_width - 0.042}] $along] }
      south { set location [list $along 0.042] }
      north { set location [list $along [expr {$die_height - 0.042}]] }
      default { error "pins: unknown edge $edge in $pin_order_file" }
    }
    place_pin -pin_name $name -layer $layer -location [lmap value $location { format %.3f $value }] \
      -pin_size [dict get $pin_sizes $layer] -placed_status
    lappend placed $name
    incr index
  }
  puts [format "pins on the %s edge: %d in the released order, %.3f to %.3f um" $edge [llength $pins] $first \
    [expr {$first + $length}]]
}

# Every signal port must have come from the pin order.
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no place in $pin_order_file for [join [lrange $missing 0 9] {, }]"
}
puts "pins: [llength $placed] pins placed in the order of $pin_order_file"
