# Spare cells of the ECO-ready base, after the first global placement and before the scan chains are stitched

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu $site_width]
set row_step [ord::microns_to_dbu $row_height]

# Cluster size
set row_widths {}
foreach row $spare_rows {
  set width 0
  foreach {kind master_name} $row {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {[llength $spare_rows] * $row_step}]

# Rows, by their lower edge
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Orientation of the row piece at y that holds x1 to x2 on its sites, or nothing
proc row_orient {y x1 x2} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach piece [dict get $::rows_at $y] {
    lassign $piece low high orient
    if {$x1 >= $low && $x2 <= $high && ($x1 - $low) % $::site == 0} {
      return $orient
    }
  }
  return ""
}

# Keep-outs, listed under each row they touch: macros with their halos, every placement blockage (the channels'
# pin-edge strips among them) and the cells already fixed, which are the taps
set keepouts [dict create]
proc add_keepout {x1 y1 x2 y2} {
  set first [expr {[$::core yMin] + (($y1 - [$::core yMin]) / $::row_step) * $::row_step}]
  for {set y $first} {$y < $y2} {incr y $::row_step} {
    dict lappend ::keepouts $y [list $x1 $y1 $x2 $y2]
  }
}
set macro_count 0
set fixed_count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      add_keepout [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
      set halo_x [ord::microns_to_dbu $macro_row_halo_x]
      set halo_y [ord::microns_to_dbu $macro_row_halo_y]
      add_keepout [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    }
    incr macro_count
  } elseif {[$inst isFixed]} {
    add_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr fixed_count
  }
}
set blockage_count 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr blockage_count
}
puts "spare cells: keep-outs of $macro_count macros, $blockage_count blockages and $fixed_count fixed cells"

proc spot_is_free {x y} {
  for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
    set row_y [expr {$y + $index * $::row_step}]
    if {[row_orient $row_y $x [expr {$x + $::cluster_width}]] eq ""} {
      return 0
    }
    if {![dict exists $::keepouts $row_y]} continue
    foreach box [dict get $::keepouts $row_y] {
      lassign $box x1 y1 x2 y2
      if {$x1 < $x + $::cluster_width && $x2 > $x && $y1 < $row_y + $::row_step && $y2 > $row_y} {
        return 0
      }
    }
  }
  return 1
}

# Lower-left corner of the free cluster place whose centre is nearest the target, within reach on each axis, or
# nothing. Corners step by four sites.
proc nearest_spot {target_x target_y reach} {
  set candidates {}
  set half_width [expr {$::cluster_width / 2}]
  set half_height [expr {$::cluster_height / 2}]
  set y_first [expr {max([$::core yMin], [$::core yMin] + int(ceil(double($target_y - $reach - $half_height - [$::core yMin]) / $::row_step)) * $::row_step)}]
  set x_first [expr {max([$::core xMin], [$::core xMin] + int(ceil(double($target_x - $reach - $half_width - [$::core xMin]) / $::site)) * $::site)}]
  for {set y $y_first} {$y + $half_height <= $target_y + $reach && $y + $::cluster_height <= [$::core yMax]} {incr y $::row_step} {
    for {set x $x_first} {$x + $half_width <= $target_x + $reach && $x + $::cluster_width <= [$::core xMax]} {incr x [expr {4 * $::site}]} {
      set dx [expr {$x + $half_width - $target_x}]
      set dy [expr {$y + $half_height - $target_y}]
      lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    if {[spot_is_free $x $y]} {
      return [list $x $y]
    }
  }
  return {}
}

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {iterm} {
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

# Cells of one cluster, fixed in place, with their ties, clock and scan enable
set scan_enable_net [[$block findBTerm scan_en] getNet]
set map {}
proc add_cluster {name group clock x y} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
    set row [lindex $::spare_rows $index]
    set row_y [expr {$y + $index * $::row_step}]
    set orient [row_orient $row_y $x [expr {$x + $::cluster_width}]]
    set cells {}
    set left $x
    foreach {kind master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master "$::spare_prefix${name}_${kind}_$index"]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus LOCKED
      lappend cells $kind $inst
      lappend ::map [list $name $group $clock [$inst getName] $master_name \
        [ord::dbu_to_microns $left] [ord::dbu_to_microns $row_y] $orient]
      incr left [$master getWidth]
    }
    set tie [dict get $cells tie]
    set tie_net [odb::dbNet_create $block "[$tie getName]_net"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    dict for {kind inst} $cells {
      if {$kind eq "tie"} continue
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $::scan_enable_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    # The flops stay free until the clock tree is built, since the tree builder refuses a held sink.
    dict for {kind inst} $cells {
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
  }
  add_keepout $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]
}

# Control group
set reach [ord::microns_to_dbu $spare_control_reach]
set clusters {}
dict for {name spec} $spare_control_clusters {
  set clock [dict get $spec clock]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {![string match [dict get $spec registers] [string map {\\ {}} [$inst getName]]]} continue
    if {[clock_source [$inst findITerm CLK]] ne $clock} continue
    lassign [$inst getLocation] x y
    incr sum_x [expr {$x + [$master getWidth] / 2}]
    incr sum_y [expr {$y + [$master getHeight] / 2}]
    incr count
  }
  if {!$count} {
    error "spare cells: no placed register matches [dict get $spec registers] on $clock"
  }
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]
  set spot [nearest_spot $target_x $target_y $reach]
  if {![llength $spot]} {
    error "spare cells: no free place within $spare_control_reach um of the registers of cluster $name"
  }
  add_cluster $name control $clock {*}$spot
  lappend clusters [list $name control $clock {*}$spot $target_x $target_y $count]
}

# Grid
# The core is cut into squares as near spare_grid_pitch as whole numbers of them allow. A square that macros, halos
# and blockages cover whole gets no cluster.
set columns [expr {max(1, round([ord::dbu_to_microns [$core dx]] / $spare_grid_pitch))}]
set grid_rows [expr {max(1, round([ord::dbu_to_microns [$core dy]] / $spare_grid_pitch))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $grid_rows}]
set empty_squares 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {[$core xMin] + $column * $pitch_x + $pitch_x / 2}]
    set target_y [expr {[$core yMin] + $row * $pitch_y + $pitch_y / 2}]
    set spot [nearest_spot $target_x $target_y [expr {min($pitch_x, $pitch_y) / 2}]]
    if {![llength $spot]} {
      incr empty_squares
      continue
    }
    add_cluster grid_${column}_$row grid clk {*}$spot
    lappend clusters [list grid_${column}_$row grid clk {*}$spot $target_x $target_y ""]
  }
}
global_connect

# Map
set area 0.0
set file [open $report_dir/spare_cells.csv w]
puts $file "cluster,group,clock,instance,master,x_um,y_um,orient"
foreach entry $map {
  puts $file [join [lmap field $entry { expr {[string is double -strict $field] ? [format %.3f $field] : $field} }] ,]
  set master [[ord::get_db] findMaster [lindex $entry 4]]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
close $file
set file [open $report_dir/spare_clusters.csv w]
puts $file "cluster,group,clock,x_um,y_um,target_x_um,target_y_um,registers"
foreach cluster $clusters {
  lassign $cluster name group clock x y target_x target_y count
  puts $file [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%s" $name $group $clock [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] $count]
}
close $file
set control [llength [lsearch -all -index 1 $clusters control]]
puts [format "spare cells: %d clusters (%d control, %d on the %d x %d grid of %.2f x %.2f um, %d squares covered), %d cells, %.1f um2" \
  [llength $clusters] $control [expr {[llength $clusters] - $control}] $columns $grid_rows \
  [ord::dbu_to_microns $pitch_x] [ord::dbu_to_microns $pitch_y] $empty_squares [llength $map] $area]
