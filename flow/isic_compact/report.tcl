# Stage reports: timing at the slow corner, cells and utilization
# Cells are counted without taps, fillers and decaps, as sign-off counts them, and the spare cells apart from the
# design's own. The utilization counts every cell.

proc write_report {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set spares 0
  set spare_area 0.0
  set taps 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    } elseif {[string match $::spare_prefix* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set report [open $::report_dir/$stage.txt w]
  puts $report [format "placed_cells %d" $cells]
  puts $report [format "spare_cells %d" $spares]
  puts $report [format "taps %d" $taps]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "spare_area_um2 %.1f" $spare_area]
  puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
  puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $report
  report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} > $::report_dir/$stage.setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::report_dir/$stage.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/$stage.electrical.txt
  report_cell_usage > $::report_dir/$stage.cells.txt
  puts [read [set file [open $::report_dir/$stage.txt]]][close $file]
}
