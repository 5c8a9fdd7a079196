# Row cutting and taps

set block [ord::get_db_block]
cut_rows -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

# Every row piece, channels between macros included, gets a tap at each end and one at least every tap_pitch,
# so no site lies further than tap_pitch / 2 from a tap of its own row. The stock insertion skips short pieces.
set tap [[ord::get_db] findMaster $tap_master]
set tap_sites [expr {[$tap getWidth] / [ord::microns_to_dbu $site_width]}]
set step [expr {int($tap_pitch / $site_width)}]
set row_index 0
set tap_count 0
foreach row [$block getRows] {
  set sites [$row getSiteCount]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  if {$sites < $tap_sites} {
    continue
  }
  set places {}
  for {set site 0} {$site <= $sites - $tap_sites} {incr site $step} {
    lappend places $site
  }
  set last [expr {$sites - $tap_sites}]
  if {[lindex $places end] < $last} {
    if {$last - [lindex $places end] < $tap_sites} {
      set places [lreplace $places end end $last]
    } else {
      lappend places $last
    }
  }
  foreach site $places {
    set inst [odb::dbInst_create $block $tap "TAP_${row_index}_$site"]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[lindex $origin 0] + $site * $spacing}] [lindex $origin 1]
    $inst setPlacementStatus LOCKED
    incr tap_count
  }
  incr row_index
}
puts "placed $tap_count taps in $row_index rows"
