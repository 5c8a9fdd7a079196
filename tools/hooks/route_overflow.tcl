# Overflow of a global route, read from laypnr's own output of that route

# The router prints its congestion summary only with -verbose, and the count of edges over the adjusted capacity only
# where some edge is over. A log without a readable summary, or with tracks over and no edge count that agrees, is
# therefore an error and never a zero.
proc route_overflow {log_file} {
  set channel [open $log_file]
  set lines [split [read $channel] \n]
  close $channel

  # Last summary
  set header -1
  for {set i [expr {[llength $lines] - 1}]} {$i >= 0} {incr i -1} {
    if {[regexp {^\[INFO GRT-0096\] Final congestion report:} [lindex $lines $i]]} {
      set header $i
      break
    }
  }
  if {$header < 0} {
    error "route_overflow: no congestion summary (GRT-0096) in $log_file"
  }

  # Its Total row, before the blank line that ends the table
  set total -1
  for {set i [expr {$header + 1}]} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq ""} break
    if {[regexp {^Total\M} $line]} {
      set total $i
      break
    }
  }
  if {$total < 0} {
    error "route_overflow: the congestion summary at line [expr {$header + 1}] of $log_file has no Total row"
  }
  set total_pattern {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$}
  if {![regexp $total_pattern [lindex $lines $total] -> tracks]} {
    error "route_overflow: unreadable Total row at line [expr {$total + 1}] of $log_file: [lindex $lines $total]"
  }
  set read_lines [list [expr {$header + 1}] [expr {$total + 1}]]
  if {$tracks == 0} {
    return [dict create edges 0 tracks 0 lines $read_lines \
      source "Total row of the router's congestion summary, line [expr {$total + 1}] of $log_file: 0 tracks over"]
  }

  # Edge count of the same route, after any earlier summary
  set count -1
  for {set i [expr {$header - 1}]} {$i >= 0} {incr i -1} {
    set line [lindex $lines $i]
    if {[regexp {^\[INFO GRT-0096\]} $line]} break
    if {[regexp {^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges count_tracks]} {
      set count $i
      break
    }
  }
  if {$count < 0} {
    error "route_overflow: $tracks tracks over in the summary at line [expr {$total + 1}] of $log_file, but no edge count (GRT-9010)"
  }
  if {$count_tracks != $tracks} {
    error "route_overflow: the edge count at line [expr {$count + 1}] of $log_file gives $count_tracks tracks, the summary $tracks"
  }
  lappend read_lines [expr {$count + 1}]
  return [dict create edges $edges tracks $tracks lines [lsort -integer $read_lines] \
    source "edge count of the router (GRT-9010), line [expr {$count + 1}] of $log_file, agreeing with its congestion summary: $tracks tracks over"]
}
