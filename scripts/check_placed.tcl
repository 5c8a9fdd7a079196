# Gate on a placed isic in CI: constraints that match nothing, unconstrained endpoints, illegal macros
# and unconnected supply pins. CHECK_DEF names the placed DEF.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set failed 0
proc verdict {name count detail} {
  if {$count == 0} {
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $count $detail"
  }
}

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
# Unmatched objects in the SDC are counted from this run's log by the make rule.
puts "check_placed: reading $sdc_file"
read_sdc $sdc_file
puts "check_placed: constraints read"

# Unconstrained endpoints
# Output ports and flop data pins count; scan inputs under case analysis and tied data are left out.
set unconstrained 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0 && ![string match */D $name]} {
    continue
  }
  set slack [get_property $pin slack_max]
  # A flop whose data are a tie constant has no path to time.
  set sources {}
  foreach source [get_fanin -to $pin -startpoints_only] {
    if {[get_full_name $source] ne $name} {
      lappend sources $source
    }
  }
  if {($slack eq "INF" || $slack eq "") && [llength $sources] > 0} {
    incr unconstrained
    if {$unconstrained <= 10} {
      puts "  unconstrained $name"
    }
  }
}
verdict unconstrained $unconstrained "output ports or flop data pins without a timed path"

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr illegal
    puts "  illegal macro [$inst getName]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr illegal
      puts "  macros overlap: [$first getName] [$second getName]"
    }
  }
}
verdict macros $illegal "of [llength $macros] macros outside the core, not fixed or overlapping"

# Supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        puts "  unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supplies $open "supply pins not on a net of their kind"

if {$failed > 0} {
  puts "check_placed: FAIL"
  exit 1
}
puts "check_placed: PASS"
