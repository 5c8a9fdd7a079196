# Picture of a layout from its DEF, for the README and run records.
# Run with openroad under QT_QPA_PLATFORM=offscreen; LAYOUT_DEF names the DEF and LAYOUT_PNG the picture.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]
# Supply nets and the upper layers hide the cells, so the picture shows signals up to M4 and the macros.
set options {}
foreach control {Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/Pad Nets/Power Nets/Ground} {
  lappend options [list $control false]
}
save_image -width $width {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(LAYOUT_PNG)
