# Picture of the derivative's base with its spare clusters marked, from its DEF and the map of spare cells
# Run with openroad under QT_QPA_PLATFORM=offscreen; LAYOUT_DEF names the DEF, SPARE_MAP the map and LAYOUT_PNG the
# picture.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Cluster extents from the map
set extents [dict create]
set channel [open $::env(SPARE_MAP)]
gets $channel header
if {$header ne "cluster,group,clock,instance,master,x_um,y_um,orient"} {
  error "spare picture: unexpected header in $::env(SPARE_MAP): $header"
}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] cluster group clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare picture: $name of the map is not in $::env(LAYOUT_DEF)"
  }
  set box [$inst getBBox]
  if {[dict exists $extents $cluster]} {
    lassign [dict get $extents $cluster] group x1 y1 x2 y2
    dict set extents $cluster [list $group [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set extents $cluster [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $channel

# Marks
# The picture has no drawing layer of its own, so each cluster is drawn as an obstruction on a layer that holds only
# supply straps, whose nets are hidden: M9 for the grid, M8 for the control group. The session is never saved.
set margin [ord::microns_to_dbu 1.5]
dict for {cluster extent} $extents {
  lassign $extent group x1 y1 x2 y2
  set layer [$tech findLayer [expr {$group eq "control" ? "M8" : "M9"}]]
  odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
    [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# Cells, macros and marks; signal wiring and the grid are hidden.
set options {}
foreach control {Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/Pad Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(LAYOUT_PNG)
