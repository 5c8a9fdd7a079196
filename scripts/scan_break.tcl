# Broken copy of a stitched isic netlist, to show that the scan shift check fails on it
# SCAN_BREAK is swap (the links into two flops of chains 1 and 2 trade places), cut (one link of chain 5 is
# left open) or enable (one macro's enable is driven by scan_en). The netlist named by SCAN_NETLIST is overwritten.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set netlist_file [file normalize $::env(SCAN_NETLIST)]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist_file
link_design isic
set block [ord::get_db_block]

# Flop that sits a given number of flops back from a scan output
proc flop_back {chain count} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set found 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "chain $chain ends before flop $count"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr found
      if {$found == $count} {
        return $inst
      }
      set net [[$inst findITerm SI] getNet]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
}

switch $::env(SCAN_BREAK) {
  swap {
    set first [flop_back 1 700]
    set second [flop_back 2 900]
    set first_pin [$first findITerm SI]
    set second_pin [$second findITerm SI]
    set first_net [$first_pin getNet]
    set second_net [$second_pin getNet]
    $first_pin disconnect
    $second_pin disconnect
    $first_pin connect $second_net
    $second_pin connect $first_net
    puts "broke: SI of [$first getName] (chain 1) and [$second getName] (chain 2) swapped"
  }
  cut {
    set flop [flop_back 5 400]
    [$flop findITerm SI] disconnect
    puts "broke: SI of [$flop getName] (chain 5) left open"
  }
  enable {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
      }
    }
    set macro [$block findInst [lindex [lsort $macros] 0]]
    set pin [$macro findITerm ce_in]
    if {$pin eq "NULL"} {
      set pin [$macro findITerm wen_in]
    }
    $pin disconnect
    $pin connect [[$block findBTerm scan_en] getNet]
    puts "broke: [[$pin getMTerm] getName] of [$macro getName] moved onto scan_en"
  }
  default {
    error "SCAN_BREAK must be swap, cut or enable"
  }
}

write_verilog $netlist_file
