# Broken copy of the derivative's placed DEF, to show that the floorplan check's spare items fail on it
# SPARE_BREAK is chain_end (the spare flop nearest the end of chain 1 is moved to its end) or halo (the first grid
# cluster is moved into the halo east of a sample buffer). BREAK_DEF names the DEF and BREAK_OUT the copy.
source [file join [file dirname [file normalize [info script]]] .. flow isic_compact settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(BREAK_DEF)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Moves every load of one net onto another
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
}

switch $::env(SPARE_BREAK) {
  chain_end {
    # The chain's flops from its output back, through the buffers on the links
    set chain 1
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {[llength $flops] < 20000} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} break
      set inst [$driver getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set net [[$inst findITerm SI] getNet]
      } else {
        set net [[$inst findITerm A] getNet]
      }
      if {$net eq "NULL"} break
    }
    set last [lindex $flops 0]
    set spare ""
    foreach flop $flops {
      if {[string match $spare_prefix* [$flop getName]]} {
        set spare $flop
        break
      }
    }
    if {$spare eq ""} {
      error "chain $chain holds no spare flop"
    }
    set into [[$spare findITerm SI] getNet]
    set out_of [[$spare findITerm QN] getNet]
    set end [[$last findITerm QN] getNet]
    move_loads $out_of $into
    move_loads $end $out_of
    [$spare findITerm SI] disconnect
    [$spare findITerm SI] connect $end
    puts "broke: [$spare getName] moved behind [$last getName] to the end of chain $chain"
  }
  halo {
    set macro ""
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
      if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] eq "MY"} {
        set macro $inst
        break
      }
    }
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match ${spare_prefix}grid_* [$inst getName]]} {
        dict lappend cells [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {}] $inst
      }
    }
    set cluster [lindex [lsort [dict keys $cells]] 0]
    set members [dict get $cells $cluster]
    set left [tcl::mathfunc::min {*}[lmap inst $members { lindex [$inst getLocation] 0 }]]
    set bottom [tcl::mathfunc::min {*}[lmap inst $members { lindex [$inst getLocation] 1 }]]
    set box [$macro getBBox]
    set dx [expr {[$box xMax] + [ord::microns_to_dbu $site_width] - $left}]
    set dy [expr {[$box yMin] + 40 * [ord::microns_to_dbu $row_height] - $bottom}]
    foreach inst $members {
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus $status
    }
    puts "broke: cluster $cluster moved into the halo east of [$macro getName]"
  }
  default {
    error "SPARE_BREAK must be chain_end or halo"
  }
}

write_def $::env(BREAK_OUT)
