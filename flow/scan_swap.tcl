# Scan flops in place of the plain flops

set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

# The scan twins keep the inverting output (QN = D) of the plain flops, so the function is unchanged.
# The database swaps masters only between cells with the same pins, so each flop is rebuilt under its own name.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_swap [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster [dict get $scan_swap [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable_net
}
global_connect

# Flops left without a scan twin would break the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "flop [$inst getName] ([$master getName]) has no scan twin in the swap table"
  }
}
puts "swapped [llength $flops] flops for scan flops"
