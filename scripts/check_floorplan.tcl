# Floorplan and scan check of a placed isic, run by openroad in CI.
# CHECK_DEF names the placed DEF and CHECK_NETLIST the synthesized netlist. CHECK_REFERENCE_DEF, where given, names
# a released layout whose outline and macro placement the design must keep, as a drop-in for it (the 900 MHz grade
# against release 1.1). The starting utilization is then only reported, since the outline was fixed at RTL freeze
# for the first netlist, not for those of later builds.
# CHECK_SETTINGS, where given, names the layout settings of another level, whose outline the check then holds to that
# level's own fixed figures: isic_compact, the area-reduced derivative, on its outline of 289.44 x 146.88 um at 65%
# (specification, section "Area-reduced derivative"). CHECK_PIN_ORDER, where given, names a released pin order, whose
# edge, layer and order along the edge each pin must keep. CHECK_SPARES, where given, names the map of spare cells that
# the placement wrote, whose cells must all stand as inserted (specification, section "Spare cells").
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne "" ? $::env(CHECK_SETTINGS) : \
  [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]}]
source $settings_file

# Targets
set target_utilization 53.0
set utilization_tolerance 0.5
set target_aspect 2.0
set frozen_die {319.896 162.000}
set frozen_core {315.576 157.680}
if {[file tail [file dirname [file normalize $settings_file]]] eq "isic_compact"} {
  set target_utilization 65.0
  set frozen_die {289.440 146.880}
  set frozen_core {285.120 142.560}
}
# Macros stacked in one column may stand apart by up to this much, a gap that keeps the upper macro's lowest pins
# clear of the lower macro's obstruction; no cell row fits in it.
set max_stack_gap 0.54
set aspect_tolerance 0.02
set min_channel 16.0
set min_edge_clearance 30.0
# A flush macro may stand back by up to one M3 and M5 track period to set its pin phase.
set flush_tolerance 0.15
set top_signal_layer M7
set max_tap_distance 30.0
set target_chains 8
set max_scan_enable_fanout 32
# Spare flops of the control group, by clock
set spare_control_flops {clk 4 reg_clk 2}
set port_edges {
  s_smp_* left
  s_tap_* left
  s_dec_first_* left
  s_dec_final_* left
  m_tone_* right
  reg_* top
  clk bottom
  rst_n bottom
  scan_* bottom
  test_mode bottom
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {value} { ord::dbu_to_microns $value }
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Outline
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# Starting utilization: synthesized cells and macros over the core
set synthesized_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line unused name]} {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
      set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set utilization [expr {100.0 * $synthesized_area / $core_area}]
set reference_def [expr {[info exists ::env(CHECK_REFERENCE_DEF)] ? $::env(CHECK_REFERENCE_DEF) : ""}]
if {$reference_def eq ""} {
  verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of the core against %.1f%% (cells and macros of the netlist, %.1f um2)" \
      $utilization $target_utilization $synthesized_area]
} else {
  puts [format "NOTE utilization: %.2f%% of the core (cells and macros of the netlist, %.1f um2), reported and not judged, since the outline is kept from %s" \
    $utilization $synthesized_area $reference_def]
}

# Frozen outline, in the placed design and in the flow's settings
set die [$block getDieArea]
set placed_outline [format "die %.3f x %.3f, core %.3f x %.3f" [um [$die dx]] [um [$die dy]] $core_width $core_height]
set frozen_outline [format "die %.3f x %.3f, core %.3f x %.3f" {*}$frozen_die {*}$frozen_core]
set setting_outline [format "die %.3f x %.3f, core %.3f x %.3f" {*}$die_size {*}$core_size]
verdict outline_frozen [expr {$placed_outline eq $frozen_outline && $setting_outline eq $frozen_outline}] \
  "placed $placed_outline; settings $setting_outline; frozen $frozen_outline"

# Kept outline and macro placement of the reference layout
# The reference DEF is read as text, since the design is already loaded; names are compared without escapes.
if {$reference_def ne ""} {
  if {[catch {open $reference_def} channel]} {
    verdict reference_read 0 "cannot read $reference_def"
  } else {
    set text [read $channel]
    close $channel
    set reference_units [lindex [regexp -inline -line {^UNITS DISTANCE MICRONS (\d+) ;} $text] 1]
    set reference_die [regexp -inline -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text]
    set reference_macros [dict create]
    foreach {line name master x y orient} [regexp -all -inline -line \
        {^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $text] {
      if {$master in $macro_masters} {
        # DEF orientations under the database's names
        set orient [string map {FN MY FS MX FW MXR90 FE MYR90 N R0 S R180 W R90 E R270} $orient]
        dict set reference_macros [string map {\\ {}} $name] [list $master [expr {double($x) / $reference_units}] \
          [expr {double($y) / $reference_units}] $orient]
      }
    }
    unset text
    if {$reference_units eq "" || ![llength $reference_die] || ![dict size $reference_macros]} {
      verdict reference_read 0 "no units, die area or macro in $reference_def"
    } else {
      lassign [lrange $reference_die 1 end] x0 y0 x1 y1
      set reference_outline [format "die %.3f x %.3f at %.3f %.3f" [expr {double($x1 - $x0) / $reference_units}] \
        [expr {double($y1 - $y0) / $reference_units}] [expr {double($x0) / $reference_units}] [expr {double($y0) / $reference_units}]]
      set die [$block getDieArea]
      set design_outline [format "die %.3f x %.3f at %.3f %.3f" [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]]]
      verdict reference_outline [expr {$design_outline eq $reference_outline}] \
        "design $design_outline; reference $reference_outline"
      set problems {}
      set kept 0
      foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        lassign [$inst getLocation] x y
        set placed [list [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]]
        if {![dict exists $reference_macros $name]} {
          lappend problems "$name is not in the reference"
          continue
        }
        lassign [dict get $reference_macros $name] master rx ry rorient
        set wanted [list $master [format %.3f $rx] [format %.3f $ry] $rorient]
        if {$placed ne $wanted} {
          lappend problems "$name is $placed, reference $wanted"
        } else {
          incr kept
        }
        dict unset reference_macros $name
      }
      foreach name [dict keys $reference_macros] {
        lappend problems "$name of the reference is missing"
      }
      verdict reference_macros [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$kept macros at the reference's places and orientations"}]
    }
  }
}

# Macros: orientation, core edges, spacing and pin channels
# A macro with another macro between it and an edge is held to the spacing rule instead.
# The pins of every macro are on its west edge in R0, so MY turns them east; no other orientation is allowed.
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend problems "[$inst getName] is $orient"
  }
}
verdict macro_orientation [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros in R0 or MY"}]

set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach {edge distance} [list \
      west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
      south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]] {
    switch $edge {
      west { set strip [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] }
      east { set strip [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]] }
      south { set strip [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] }
      north { set strip [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]] }
    }
    lassign $strip x1 y1 x2 y2
    set shielded 0
    foreach other $macros {
      set o [$other getBBox]
      if {$other ne $inst && [$o xMin] < $x2 && [$o xMax] > $x1 && [$o yMin] < $y2 && [$o yMax] > $y1} {
        set shielded 1
      }
    }
    if {$shielded} continue
    if {$distance < -$flush_tolerance} {
      lappend problems "[$inst getName] is outside the core on the $edge"
    } elseif {$distance > $flush_tolerance && $distance < $min_edge_clearance} {
      lappend problems [format "%s is %.2f um from the %s edge" [$inst getName] $distance $edge]
    }
  }
}
verdict macro_core_edges [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "every macro flush or at least $min_edge_clearance um from each edge"}]

set problems {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set b [$second getBBox]
    set gap_x [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set gap_y [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set gap [expr {max($gap_x, $gap_y)}]
    set stacked [expr {$gap_x <= 0.001 && $gap_y > 0 && $gap_y <= $max_stack_gap}]
    if {$gap < 0} {
      lappend problems "[$first getName] overlaps [$second getName]"
    } elseif {$gap > 0.001 && $gap < $min_channel && !$stacked} {
      lappend problems [format "%s and %s are %.2f um apart" [$first getName] [$second getName] $gap]
    }
  }
}
verdict macro_spacing [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "macros abut, stack within $max_stack_gap um or leave at least $min_channel um"}]

# In front of each pin edge a channel of min_channel must be free of other macros and inside the core.
set problems {}
set channels 0
foreach inst $macros {
  set box [$inst getBBox]
  set depth [ord::microns_to_dbu $min_channel]
  if {[$inst getOrient] eq "MY"} {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    set channel [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $channel x1 y1 x2 y2
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    lappend problems "the pins of [$inst getName] face the core edge"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$o xMin] < $x2 && [$o xMax] > $x1 && [$o yMin] < $y2 && [$o yMax] > $y1} {
      lappend problems "the pin channel of [$inst getName] holds [$other getName]"
    }
  }
  incr channels
}
verdict pin_channels [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "$channels pin edges face at least $min_channel um of free core"}]

# Channels between two macros carry a soft placement blockage.
set problems {}
set covered 0
foreach first $macros {
  if {[$first getOrient] ne "MY"} continue
  set a [$first getBBox]
  foreach second $macros {
    if {[$second getOrient] ne "R0"} continue
    set b [$second getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$gap <= 0 || [um $gap] > 2 * $min_channel} continue
    if {[$b yMax] <= [$a yMin] || [$b yMin] >= [$a yMax]} continue
    # A blockage over the whole channel, or one on each pin edge (the derivative keeps the middle for cells)
    set found 0
    set west_edge 0
    set east_edge 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] || [$area yMax] <= [$a yMin] || [$area yMin] >= [$a yMax]} continue
      if {[$area xMin] <= [$a xMax] && [$area xMax] >= [$b xMin]} {
        set found 1
      }
      if {[$area xMin] <= [$a xMax] && [$area xMax] > [$a xMax]} {
        set west_edge 1
      }
      if {[$area xMax] >= [$b xMin] && [$area xMin] < [$b xMin]} {
        set east_edge 1
      }
    }
    if {$west_edge && $east_edge} {
      set found 1
    }
    if {$found} {
      incr covered
    } else {
      lappend problems "no soft blockage between [$first getName] and [$second getName]"
    }
  }
}
verdict channel_blockages [expr {![llength $problems] && $covered > 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "$covered shared channels blocked for global placement"}]

# Pin sides
set problems {}
set die [$block getDieArea]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $port_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set found ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { set found left }
      if {[$box xMax] >= [$die xMax]} { set found right }
      if {[$box yMin] <= [$die yMin]} { set found bottom }
      if {[$box yMax] >= [$die yMax]} { set found top }
    }
  }
  if {$wanted eq "" || $found ne $wanted} {
    lappend problems "$name on '$found', wanted '$wanted'"
  }
}
verdict pin_sides [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$signal_ports ports on their edges"}]

# Released pin order: each pin on its released edge and layer, and the pins of each edge in their released order
if {[info exists ::env(CHECK_PIN_ORDER)] && $::env(CHECK_PIN_ORDER) ne ""} {
  set problems {}
  set released [dict create]
  if {[catch {open $::env(CHECK_PIN_ORDER)} channel]} {
    lappend problems "cannot read $::env(CHECK_PIN_ORDER)"
  } else {
    while {[gets $channel header] >= 0 && [string index $header 0] eq "#"} {}
    if {$header ne "pin,edge,layer,position_um,x_um,y_um"} {
      lappend problems "unexpected header in $::env(CHECK_PIN_ORDER): $header"
    }
    while {[gets $channel line] >= 0} {
      if {[string index $line 0] eq "#" || $line eq ""} continue
      set fields [split $line ,]
      if {[llength $fields] != 6} {
        lappend problems "unparsed line in $::env(CHECK_PIN_ORDER): $line"
        continue
      }
      lassign $fields name edge layer position
      dict lappend released $edge [list $name $layer $position]
    }
    close $channel
  }
  set ordered 0
  dict for {edge pins} $released {
    set wanted [lmap pin [lsort -real -index 2 $pins] { lindex $pin 0 }]
    set found {}
    foreach pin $pins {
      lassign $pin name layer
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend problems "$name of the released order is no port"
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set placed_edge ""
      if {[$box xMin] <= [$die xMin]} { set placed_edge west }
      if {[$box xMax] >= [$die xMax]} { set placed_edge east }
      if {[$box yMin] <= [$die yMin]} { set placed_edge south }
      if {[$box yMax] >= [$die yMax]} { set placed_edge north }
      if {$placed_edge ne $edge || [[$box getTechLayer] getName] ne $layer} {
        lappend problems "$name is on $placed_edge [[$box getTechLayer] getName], released $edge $layer"
        continue
      }
      set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      lappend found [list $name $along]
    }
    set order [lmap pin [lsort -integer -index 1 $found] { lindex $pin 0 }]
    if {$order ne $wanted} {
      for {set index 0} {$index < [llength $wanted]} {incr index} {
        if {[lindex $order $index] ne [lindex $wanted $index]} break
      }
      lappend problems "the $edge edge departs from the released order at [lindex $wanted $index] (placed [lindex $order $index])"
    } else {
      incr ordered [llength $order]
    }
  }
  verdict pin_order [expr {![llength $problems] && $ordered > 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$ordered pins on their released edges and layers, in the released order of [dict size $released] edges"}]
}

# Routing layers: signals up to M7, M8 and M9 for the supplies alone
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set problems {}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set high [lindex [split $value -] end]
  if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
    lappend problems "setting $name reaches $high"
  }
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend problems "pins on $layer"
  }
}
set wired 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend problems "net [$net getName] on [$layer getName]"
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "special wiring of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
verdict routing_layers [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals up to $top_signal_layer ($wired nets routed so far)"}]

# Taps: every row, channel rows included, within reach of a tap of its own row
set problems {}
set rows 0
set channel_rows 0
set row_taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  dict lappend row_taps $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
}
set reach [ord::microns_to_dbu $max_tap_distance]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  incr rows
  set beside 0
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$m yMin] <= $y && [$m yMax] > $y && ([$m xMax] <= [$box xMin] + [ord::microns_to_dbu 2.0] && [$m xMax] >= [$box xMin] - [ord::microns_to_dbu 2.0])} {
      set beside 1
    }
  }
  if {$beside} {
    incr channel_rows
  }
  set taps [lsort -integer [lmap x [expr {[dict exists $row_taps $y] ? [dict get $row_taps $y] : {}}] {
    expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]}
  }]]
  if {![llength $taps]} {
    lappend problems [format "row at %.3f um, %.2f um long, has no tap" [um $y] [um [$box dx]]]
    continue
  }
  set worst [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set worst [expr {max($worst, ($right - $left) / 2)}]
  }
  if {$worst > $reach} {
    lappend problems [format "row at %.3f um from %.2f um leaves %.2f um to a tap" [um $y] [um [$box xMin]] [um $worst]]
  }
}
verdict taps [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] rows: [join [lrange $problems 0 4] "; "]" : "$rows rows ($channel_rows beside macros) within $max_tap_distance um of a tap"}]

# Scan chains
# Buffers and inverters (repair, hold and port buffers) may stand between two links.
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name] || [string match CKINV* $name]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port at the root of an input pin, back through repeaters and clock gates
proc root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" && [is_repeater $inst]} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs and output ports reached from a net through repeaters
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set problems {}
set lengths {}
set chain_ends {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set wanted [expr {$chain == $scan_register_chain ? $scan_register_clock : $scan_core_clock}]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    set inputs [lsearch -all -inline -not -glob [lmap item $next { expr {[string match *ITerm* $item] ? $item : "port"} }] port]
    set ports [lsearch -all -inline [lmap item $next { expr {[string match *ITerm* $item] ? "" : [$item getName]} }] scan_out*]
    if {[llength $inputs] + [llength $ports] != 1} {
      lappend problems "chain $chain forks or breaks after [expr {$last eq {} ? {its input} : $last}]"
      break
    }
    if {[llength $ports]} {
      if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on [lindex $ports 0]"
      }
      set ended 1
      break
    }
    set flop [[lindex $inputs 0] getInst]
    set last [$flop getName]
    if {![dict exists $scan_flops $last] || [dict get $scan_flops $last]} {
      lappend problems "chain $chain meets $last twice or outside the scan flops"
      break
    }
    dict set scan_flops $last 1
    set clock [root_port [$flop findITerm CLK]]
    if {$clock ne $wanted} {
      lappend problems "chain $chain holds $last clocked by '$clock'"
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended} {
    dict set chain_ends $chain $last
  }
  if {$ended && [string match $sync_first_stage [string map {\\ {}} $last]]} {
    lappend problems "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} {
  lappend problems "$missing scan flops are in no chain"
}
verdict scan_chains [expr {![llength $problems] && [dict size $scan_flops] > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$target_chains chains of [join $lengths {, }] flops, clocks kept apart"}]

# Scan enable on a buffer tree
set problems {}
set worst_fanout 0
set tree_nets [dict create]
foreach name [dict keys $scan_flops] {
  set enable [[$block findInst $name] findITerm SE]
  if {[root_port $enable] ne "scan_en"} {
    lappend problems "$name/SE is not driven from scan_en"
    continue
  }
  set net [$enable getNet]
  while {$net ne "NULL" && ![dict exists $tree_nets [$net getName]]} {
    dict set tree_nets [$net getName] [llength [$net getITerms]]
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
dict for {name fanout} $tree_nets {
  if {$fanout - 1 > $worst_fanout} {
    set worst_fanout [expr {$fanout - 1}]
    set worst_net $name
  }
}
if {$worst_fanout > $max_scan_enable_fanout} {
  lappend problems "scan enable net $worst_net drives $worst_fanout pins"
}
verdict scan_enable [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[dict size $tree_nets] nets, fanout at most $worst_fanout"}]

# Spare cells
# Each cell of the map stands where the placement put it, with its master, orientation and a status that no later step
# moves; no other cell carries the prefix. Each cluster holds the full mix of the settings, tied by its own tie cells,
# clear of macros, their halos and every placement blockage, and no chain ends on a spare flop.
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
  set map [dict create]
  set problems {}
  if {![info exists spare_rows] || ![info exists spare_prefix]} {
    lappend problems "the settings $settings_file hold no spare mix"
  } elseif {[catch {open $::env(CHECK_SPARES)} channel]} {
    lappend problems "cannot read $::env(CHECK_SPARES)"
  } else {
    gets $channel header
    if {$header ne "cluster,group,clock,instance,master,x_um,y_um,orient"} {
      lappend problems "unexpected header in $::env(CHECK_SPARES): $header"
    }
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 5]] || ![string is double -strict [lindex $fields 6]]} {
        lappend problems "unparsed line in $::env(CHECK_SPARES): $line"
        continue
      }
      dict set map [lindex $fields 3] $fields
    }
    close $channel
  }
  if {![llength $problems] && ![dict size $map]} {
    lappend problems "$::env(CHECK_SPARES) lists no spare cell"
  }
  set placed 0
  dict for {name fields} $map {
    lassign $fields cluster group clock name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name of cluster $cluster is missing"
      continue
    }
    lassign [$inst getLocation] found_x found_y
    set found [list [[$inst getMaster] getName] [format %.3f [um $found_x]] [format %.3f [um $found_y]] [$inst getOrient]]
    set wanted [list $master [format %.3f $x] [format %.3f $y] $orient]
    if {$found ne $wanted} {
      lappend problems "$name is $found, inserted as $wanted"
    } elseif {![$inst isFixed]} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    } else {
      incr placed
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && ![dict exists $map [$inst getName]]} {
      lappend problems "[$inst getName] is not in the map"
    }
  }
  verdict spare_cells [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$placed cells of the map in place, with their masters and orientations, fixed"}]

  # Mix and ties, by cluster
  set problems {}
  set clusters [dict create]
  dict for {name fields} $map {
    dict lappend clusters [lindex $fields 0] $name
  }
  set wanted_mix [dict create]
  foreach row $spare_rows {
    foreach {kind master} $row {
      dict incr wanted_mix $master
    }
  }
  # Spare cells that an ECO has taken are wired into the design, and are listed in its report.
  set used_spares [dict create]
  if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    if {[catch {open $::env(CHECK_SPARES_USED)} channel]} {
      lappend problems "cannot read $::env(CHECK_SPARES_USED)"
    } else {
      while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "spare_used"} {
          dict set used_spares [lindex $line 2] [lindex $line 1]
        }
      }
      close $channel
      if {![dict size $used_spares]} {
        lappend problems "$::env(CHECK_SPARES_USED) lists no spare cell in use"
      }
    }
  }
  set control_flops [dict create]
  set tie_masters [lsort -unique [lmap {kind master} [concat {*}$spare_rows] { expr {$kind eq "tie" ? $master : [continue]} }]]
  dict for {cluster names} $clusters {
    lassign [dict get $map [lindex $names 0]] unused group clock
    set mix [dict create]
    set ties {}
    set cells {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      lappend cells $inst
      dict incr mix [[$inst getMaster] getName]
      if {[[$inst getMaster] getName] in $tie_masters} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ties [[$iterm getNet] getName]
          }
        }
      }
    }
    if {[lsort -stride 2 -index 0 $mix] ne [lsort -stride 2 -index 0 $wanted_mix]} {
      lappend problems "cluster $cluster holds [lsort -stride 2 -index 0 $mix]"
      continue
    }
    foreach inst $cells {
      set master [$inst getMaster]
      if {[$master getName] in $tie_masters} continue
      if {[dict exists $used_spares [$inst getName]]} {
        if {$group eq "control" && [$master isSequential]} {
          dict incr control_flops $clock
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$master isSequential] && $pin in {CLK SE SI QN}} {
          if {$pin eq "CLK" && [root_port $iterm] ne $clock} {
            lappend problems "[$inst getName]/CLK is not on $clock"
          }
          continue
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
          lappend problems "[$inst getName]/$pin is not tied by its cluster"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          lappend problems "[$inst getName]/$pin drives [$net getName]"
        }
      }
      if {$group eq "control" && [$master isSequential]} {
        dict incr control_flops $clock
      }
    }
  }
  dict for {clock count} $spare_control_flops {
    set found [expr {[dict exists $control_flops $clock] ? [dict get $control_flops $clock] : 0}]
    if {$found < $count} {
      lappend problems "the control group has $found $clock flops, fewer than $count"
    }
  }
  verdict spare_clusters [expr {![llength $problems] && [dict size $clusters]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[dict size $clusters] clusters with the full mix of [expr {[llength [concat {*}$spare_rows]] / 2}] cells, inputs on their own ties, outputs open[expr {[dict size $used_spares] ? ", but [dict size $used_spares] taken by an ECO" : ""}]; control group flops [lsort -stride 2 -index 0 $control_flops]"}]

  # Keep-outs: macros with their halos, as the rows were cut, and every placement blockage
  set problems {}
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    } else {
      set margins [lrepeat 2 [ord::microns_to_dbu $macro_row_halo_x] [ord::microns_to_dbu $macro_row_halo_y]]
    }
    lassign $margins left bottom right top
    lappend keepouts [list "[$inst getName] or its halo" [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [format "the blockage at %.2f %.2f um" [um [$box xMin]] [um [$box yMin]]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set clear 0
  dict for {name fields} $map {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set inside ""
    foreach keepout $keepouts {
      lassign $keepout what x1 y1 x2 y2
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
        set inside $what
        break
      }
    }
    if {$inside ne ""} {
      lappend problems "$name lies in $inside"
    } else {
      incr clear
    }
  }
  verdict spare_keepouts [expr {![llength $problems] && $clear}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$clear spare cells clear of [llength $macros] macros with their halos and [llength [$block getBlockages]] blockages"}]

  # Chain ends
  set problems {}
  set spare_flops 0
  dict for {chain last} $chain_ends {
    if {[string match $spare_prefix* $last]} {
      lappend problems "chain $chain ends on $last"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      incr spare_flops
    }
  }
  verdict spare_chain_ends [expr {![llength $problems] && [dict size $chain_ends] == $target_chains && $spare_flops}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$spare_flops spare flops on the chains, none last; the chains end on [string map {\\ {}} [join [dict values $chain_ends] {, }]]"}]
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
