# Pin placement of isic_900: every signal pin where release 1.1 has it
# The grade is a drop-in for release 1.1, so its pins are not placed anew, which would follow the new netlist, but
# taken from the pin order that release 1.1 hands to the top (doc/isic_pin_order.csv, made by scripts/pin_order.py
# from the final DEF): the layer and centre of each pin, with the shapes that place_pins gave them there, 0.084 um
# along the edge's normal by 0.024 um.

set pin_order_file $project_dir/doc/isic_pin_order.csv
set pin_sizes [dict create $pin_layer_horizontal {0.084 0.024} $pin_layer_vertical {0.024 0.084}]

set block [ord::get_db_block]
set channel [open $pin_order_file]
# Comment lines come first, then the header.
while {[gets $channel header] >= 0 && [string index $header 0] eq "#"} {}
if {$header ne "pin,edge,layer,position_um,x_um,y_um"} {
  error "pins: unexpected header in $pin_order_file: $header"
}
set placed {}
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#" || $line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "pins: unparsed line in $pin_order_file: $line"
  }
  lassign $fields name edge layer position x y
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of the pin order is no port of the design"
  }
  if {![dict exists $pin_sizes $layer]} {
    error "pins: $name is on $layer, which is no pin layer"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $pin_sizes $layer] -placed_status
  lappend placed $name
}
close $channel

# Every signal port must have come from the pin order.
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no place in $pin_order_file for [join [lrange $missing 0 9] {, }]"
}
puts "pins: [llength $placed] pins placed as in $pin_order_file"
