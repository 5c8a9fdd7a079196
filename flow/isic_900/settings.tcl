# Layout settings of isic_900, the 900 MHz grade of isic (specification, section "Speed grade at 900 MHz")
#
# The grade runs isic's stage scripts unchanged: each script in this folder is a link to the one in flow/, and a
# stage script reads the settings that stand beside it, so it reads this file. This file takes isic's settings
# and changes only what the grade changes: the constraints, the kit, the Vt rule and the pins, which are release
# 1.1's (pins.tcl). The released levels never read
# it, so their inputs stay as they are.
#   ISIC_SDC          the grade's functional constraints (clk at 1.111 ns, crossing bounds at 1.111 ns)
#   ISIC_KIT_DIR      the updated kit copy: cell Liberty with the ban, extraction rules and layer values with the
#                     raised capacitance
#   ISIC_SOURCE_DIR   the grade's source copy, which holds its constraints under isic's file names, as the views
#                     read them
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

proc grade_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "isic_900 settings: $name is not set"
  }
  return [file normalize $::env($name)]
}

# Scripts
# The stage scripts source their steps from flow_dir, which is this folder: links to isic's steps, and the grade's
# own pin placement, which keeps release 1.1's pins.
set project_dir $root_dir
set flow_dir [file dirname [file normalize [info script]]]

# Constraints
set sdc_file [grade_setting ISIC_SDC]
set root_dir [grade_setting ISIC_SOURCE_DIR]
foreach name {isic_func.sdc isic_shift.sdc isic_common.sdc} {
  if {![file exists $root_dir/constraints/$name]} {
    error "isic_900 settings: no $name in $root_dir/constraints"
  }
}

# Kit
# Cell Liberty of every corner from the kit copy, which keeps the installed names; the memories keep the
# installed views, which the update leaves alone.
set kit_dir [grade_setting ISIC_KIT_DIR]
proc grade_kit_library {path} {
  if {[file rootname [file tail $path]] in $::macro_masters} {
    return $path
  }
  set copy [file join $::kit_dir lib [file tail $path]]
  if {![file exists $copy]} {
    error "isic_900 settings: no copy of [file tail $path] in $::kit_dir/lib"
  }
  return $copy
}
set slow_libs [lmap lib $slow_libs { grade_kit_library $lib }]
set fast_libs [lmap lib $fast_libs { grade_kit_library $lib }]

# The stage scripts take the layer values (setRC.tcl), the extraction rules and the track script from
# platform_dir. The grade's platform folder joins the kit copy's first two with the installed track script.
set platform_view $build_dir/platform
file mkdir $platform_view
foreach {name target} [list openRoad $platform_dir/openRoad setRC.tcl $kit_dir/setRC.tcl \
    rcx_patterns.rules $kit_dir/rcx_patterns.rules] {
  if {![file exists $target]} {
    error "isic_900 settings: missing $target"
  }
  if {[catch {file readlink $platform_view/$name} current] || $current ne $target} {
    file delete $platform_view/$name
    file link -symbolic $platform_view/$name $target
  }
}
set platform_dir $platform_view

# Vt rule
# SLVT is allowed in this grade's repair (specification, "Speed grade at 900 MHz": it closes the gap at 1.111 ns),
# so only the SLVT entry leaves isic's list; the clock tree keeps its LVT buffers, named in clock_buffers.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells {*_ASAP7_75t_SL}]
