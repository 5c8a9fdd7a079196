# Macro placement of isic_compact along the data flow, on the derivative's smaller core
#
# The released rows do not fit the core of 285.12 x 142.56 um (specification, section "Area-reduced derivative"): an
# 84 um sample buffer under a 42 um engine macro leaves a band of 16.56 um between them. Each arrangement below is a
# list of rows, placed in order; macro_arrangement names the one that the layout takes, and the others stay, so that
# each floorplan tried (runs/) can be built again. A row entry holds:
#   groups   macro groups of the settings, whose members are taken in order as mirrored pairs: the first of each
#            pair turns its pins east, the second west, across one channel, and pairs stand back to back
#   channel  width of each pair's pin channel, um
#   y        top (flush with the core top, with M4 pins on tracks), bottom (flush with the core bottom),
#            "under ROW GAP" (GAP below the row ROW, top edges aligned) or "over ROW" (standing on the highest top
#            edge of ROW)
#   x        west or east (flush with that core edge), "after ROW GAP" (from the east end of ROW plus GAP) or
#            "before ROW GAP" (ending GAP west of the west end of ROW)
#   keepout  depth kept clear of global placement on each pin edge of a channel, um (default: the settings'
#            channel_keepout)

set macro_arrangements {
  released_rows {
    engine_north {groups {delay_2048 delay_1024 delay_512 delay_256 twiddle delay_128} channel 16.0 y top x east}
    sample_buffer {groups {sample_buffer} channel 24.0 y bottom x west}
    register_files {groups {delay_64 delay_32} channel 16.0 y bottom x east}
    convolver {groups {convolver} channel 16.0 y bottom x {before register_files 16.0}}
  }
  east_stack {
    sample_buffer {groups {sample_buffer} channel 24.0 y bottom x west}
    engine_first {groups {delay_2048} channel 16.0 y top x east}
    engine_second {groups {delay_1024} channel 16.0 y {under engine_first 0.0} x east}
    engine_third {groups {delay_512 twiddle} channel 16.0 y bottom x east}
    convolver {groups {convolver} channel 16.0 y bottom x {before engine_third 0.0}}
    engine_small {groups {delay_256 delay_128 delay_64 delay_32} channel 16.0 y top x {before engine_first 16.0}}
  }
  east_stack_gap {
    sample_buffer {groups {sample_buffer} channel 24.0 y bottom x west}
    engine_first {groups {delay_2048} channel 16.0 y top x east}
    engine_second {groups {delay_1024} channel 16.0 y {under engine_first 0.288} x east}
    engine_third {groups {delay_512 twiddle} channel 16.0 y bottom x east}
    convolver {groups {convolver} channel 16.0 y bottom x {before engine_third 0.0}}
    engine_small {groups {delay_256 delay_128 delay_64 delay_32} channel 16.0 y top x {before engine_first 16.0}}
  }
  east_stack_over_convolver {
    sample_buffer {groups {sample_buffer} channel 24.0 y bottom x west}
    engine_first {groups {delay_2048} channel 16.0 y top x east}
    engine_second {groups {delay_1024} channel 16.0 y {under engine_first 0.0} x east}
    engine_third {groups {delay_512 twiddle} channel 16.0 y bottom x east}
    convolver {groups {convolver} channel 16.0 y bottom x {before engine_third 0.0}}
    engine_fourth {groups {delay_256 delay_128} channel 16.0 y top x {before engine_first 16.0}}
    engine_last {groups {delay_64 delay_32} channel 16.0 y {over convolver} x {before engine_second 0.0}}
  }
}
if {![info exists macro_arrangement]} {
  set macro_arrangement east_stack_gap
}
if {![dict exists $macro_arrangements $macro_arrangement]} {
  error "macros: no arrangement $macro_arrangement"
}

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

# Shift of a row, at most one M3 and M5 track period, that takes the pin edges of the track-clear masters off every
# M3 and M5 track, as in the released floorplan (the router reaches fakeregfile_128x64's dense pins cleanly from M4
# alone).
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

# Extent of a row already placed: west end, east end, lowest bottom edge and highest top edge, um
set row_extents [dict create]

proc place_row {name members x y_rule channel direction keepout} {
  set x [expr {$x + [row_shift $members $x $channel $direction]}]
  set west $x
  set bottom $::core_ury
  set top $::core_lly
  foreach {first second} $members {
    foreach inst [list $first $second] orient {MY R0} {
      if {$inst eq ""} continue
      switch -- [lindex $y_rule 0] {
        top {
          # A north macro drops below the core top by less than one M4 pitch, which puts its M4 pins on tracks.
          set y [expr {floor(($::core_ury - [macro_height $inst]) / $::track_pitch) * $::track_pitch}]
        }
        bottom {
          set y $::core_lly
        }
        under {
          set gap [expr {[llength $y_rule] > 2 ? [lindex $y_rule 2] : 0.0}]
          set y [expr {[lindex [dict get $::row_extents [lindex $y_rule 1]] 2] - $gap - [macro_height $inst]}]
        }
        over {
          set y [lindex [dict get $::row_extents [lindex $y_rule 1]] 3]
        }
        default {
          error "macros: row $name has no rule for y: $y_rule"
        }
      }
      place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
      [[ord::get_db_block] findInst [$inst getName]] setPlacementStatus FIRM
      set bottom [expr {min($bottom, $y)}]
      set top [expr {max($top, $y + [macro_height $inst])}]
      set x [expr {$x + [macro_width $inst]}]
      if {$orient eq "MY"} {
        set x [snap_up [expr {$x + $channel}] 0.001]
      }
    }
  }
  dict set ::row_extents $name [list $west $x $bottom $top]
  # Soft blockages keep the global placer off the pin edges of each channel, channel_keepout deep on each side;
  # repair buffers may still go there. The middle of a channel takes cells, since the smaller core needs its area
  # (runs/, floorplan east_stack: with whole channels blocked every other free site was filled to the density target).
  set keepout [ord::microns_to_dbu $keepout]
  foreach {first second} $members {
    if {$second eq ""} continue
    set left [[$first getBBox] xMax]
    set right [[$second getBBox] xMin]
    set low [expr {max([[$first getBBox] yMin], [[$second getBBox] yMin])}]
    set high [expr {min([[$first getBBox] yMax], [[$second getBBox] yMax])}]
    if {2 * $keepout >= $right - $left} {
      set strips [list [list $left $right]]
    } else {
      set strips [list [list $left [expr {$left + $keepout}]] [list [expr {$right - $keepout}] $right]]
    }
    foreach strip $strips {
      set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[linsert $strip 1 $low] $high]
      $blockage setSoft
    }
  }
  puts [format "macro row %s: %d macros, x %.3f to %.3f um, bottom at %.3f um" $name [llength $members] $west $x $bottom]
}

dict for {name row} [dict get $macro_arrangements $macro_arrangement] {
  set members [row_members [dict get $row groups]]
  set channel [dict get $row channel]
  set width [row_width $members $channel]
  set x_rule [dict get $row x]
  switch -- [lindex $x_rule 0] {
    west { set x $core_llx; set direction 1 }
    east { set x [expr {$core_urx - $width}]; set direction -1 }
    after {
      set x [expr {[lindex [dict get $row_extents [lindex $x_rule 1]] 1] + [lindex $x_rule 2]}]
      set direction 1
    }
    before {
      set x [expr {[lindex [dict get $row_extents [lindex $x_rule 1]] 0] - [lindex $x_rule 2] - $width}]
      set direction -1
    }
    default { error "macros: row $name has no rule for x: $x_rule" }
  }
  set keepout [expr {[dict exists $row keepout] ? [dict get $row keepout] : $channel_keepout}]
  place_row $name $members [snap $x 0.001] [dict get $row y] $channel $direction $keepout
}
puts "macro arrangement: $macro_arrangement"

# Every macro must belong to a row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is in no row"
  }
}
