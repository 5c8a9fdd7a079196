# Macro placement along the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set track_pitch 0.048

proc macro_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Instances of one group, by master and name pattern, in name order
proc group_members {group} {
  lassign [dict get $::macro_groups $group] master_name pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macro group $group matches no instance of $master_name named $pattern"
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc row_members {groups} {
  set members {}
  foreach group $groups {
    lappend members {*}[group_members $group]
  }
  return $members
}

# Mirrored pairs: the first of each pair turns its pins east, the second west, across one channel.
# Pairs stand back to back, so the only gaps in a row are the pin channels.
proc row_width {members channel} {
  set width 0.0
  foreach {first second} $members {
    set width [expr {$width + [macro_width $first]}]
    if {$second ne ""} {
      set width [expr {$width + $channel + [macro_width $second]}]
    }
  }
  return $width
}

# Shift of a row, at most one M3 and M5 track period, that takes the pin edges of the track-clear masters
# off every M3 and M5 track. The router reaches fakeregfile_128x64's dense pins cleanly from M4 alone, and
# at other phases it dropped vias whose M4 ends touch the macro's supply pins (220 shorts and spacing faults).
proc pin_edge_clear {edge} {
  foreach {offset pitch} {0.009 0.036 0.012 0.048} {
    set track [expr {$offset + ceil(($edge - $offset) / $pitch - 1e-9) * $pitch}]
    if {$track <= $edge + $::macro_pin_depth + 0.001} {
      return 0
    }
  }
  return 1
}

proc row_shift {members x channel direction} {
  for {set step 0} {$step < 144} {incr step} {
    set shift [expr {$direction * $step * 0.001}]
    set position [expr {$x + $shift}]
    set clear 1
    foreach {first second} $members {
      foreach inst [list $first $second] orient {MY R0} {
        if {$inst eq ""} continue
        if {[[$inst getMaster] getName] in $::track_clear_masters} {
          set edge [expr {$orient eq "R0" ? $position : $position + [macro_width $inst] - $::macro_pin_depth}]
          if {![pin_edge_clear [snap $edge 0.001]]} {
            set clear 0
          }
        }
        set position [expr {$position + [macro_width $inst]}]
        if {$orient eq "MY"} {
          set position [snap_up [expr {$position + $channel}] 0.001]
        }
      }
    }
    if {$clear} {
      return $shift
    }
  }
  error "no row position clears the pins of $::track_clear_masters"
}

proc place_row {members x edge channel {direction 1}} {
  set x [expr {$x + [row_shift $members $x $channel $direction]}]
  foreach {first second} $members {
    foreach inst [list $first $second] orient {MY R0} {
      if {$inst eq ""} continue
      # A north macro drops below the core top by less than one M4 pitch, which puts its M4 pins on tracks.
      if {$edge eq "top"} {
        set y [expr {floor(($::core_ury - [macro_height $inst]) / $::track_pitch) * $::track_pitch}]
      } else {
        set y $::core_lly
      }
      place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
      [[ord::get_db_block] findInst [$inst getName]] setPlacementStatus FIRM
      set x [expr {$x + [macro_width $inst]}]
      if {$orient eq "MY"} {
        set x [snap_up [expr {$x + $channel}] 0.001]
      }
    }
  }
  # Soft blockages keep the global placer out of the pin channels; repair buffers may still go there.
  foreach {first second} $members {
    if {$second eq ""} continue
    set left [[$first getBBox] xMax]
    set right [[$second getBBox] xMin]
    set bottom [expr {max([[$first getBBox] yMin], [[$second getBBox] yMin])}]
    set top [expr {min([[$first getBBox] yMax], [[$second getBBox] yMax])}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top]
    $blockage setSoft
  }
}

# North row, west part: delay lines of the first stages from the west edge
set north_west [row_members $north_west_groups]
place_row $north_west $core_llx top $channel_width

# North row, east part: ends flush with the east edge, which leaves the register-port gap between the parts
set north_east [row_members $north_east_groups]
place_row $north_east [expr {$core_urx - [row_width $north_east $channel_width]}] top $channel_width -1

# South-west: sample buffer
set south_west [row_members $south_west_groups]
place_row $south_west $core_llx bottom $sample_channel_width
set south_west_end [expr {$core_llx + [row_width $south_west $sample_channel_width]}]

# South-east: remaining register files, flush with the east edge
set south_east [row_members $south_east_groups]
set south_east_start [expr {$core_urx - [row_width $south_east $channel_width]}]
place_row $south_east $south_east_start bottom $channel_width -1

# South-middle: convolver, centred between the two south groups
set south_middle [row_members $south_middle_groups]
set middle_width [row_width $south_middle $channel_width]
set middle_start [snap [expr {($south_west_end + $south_east_start - $middle_width) / 2.0}] 0.054]
place_row $south_middle $middle_start bottom $channel_width

# Every macro must belong to a group
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is in no group"
  }
}
