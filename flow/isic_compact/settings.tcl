# Layout settings of isic_compact, the area-reduced derivative of release 1.1 (specification, section "Area-reduced
# derivative")
#
# The derivative runs isic's stage scripts where it can: a stage script in this folder is either a link to the one in
# flow/ or a file of its own, and a stage script reads the settings that stand beside it, so it reads this file. This
# file takes isic's settings and changes what the derivative changes: the kit, the Vt rule, the outline, the macro
# arrangement (macros.tcl), the pins (pins.tcl), the power grid and the spare cells (spare_cells.tcl, with placement,
# scan stitching, clock tree and reports of its own). The constraints are the released ones at 1.25 ns. The released
# levels never read it, so their inputs stay as they are.
#   ISIC_KIT_DIR      the updated kit copy: cell Liberty with the ban, extraction rules and layer values with the
#                     raised capacitance
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

proc compact_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "isic_compact settings: $name is not set"
  }
  return [file normalize $::env($name)]
}

# Scripts
# The stage scripts source their steps from flow_dir, which is this folder.
set project_dir $root_dir
set flow_dir [file dirname [file normalize [info script]]]

# Kit
# Cell Liberty of every corner from the kit copy, which keeps the installed names; the memories keep the installed
# views, which the update leaves alone. The same rule as the 900 MHz grade's.
set kit_dir [compact_setting ISIC_KIT_DIR]
proc compact_kit_library {path} {
  if {[file rootname [file tail $path]] in $::macro_masters} {
    return $path
  }
  set copy [file join $::kit_dir lib [file tail $path]]
  if {![file exists $copy]} {
    error "isic_compact settings: no copy of [file tail $path] in $::kit_dir/lib"
  }
  return $copy
}
set slow_libs [lmap lib $slow_libs { compact_kit_library $lib }]
set fast_libs [lmap lib $fast_libs { compact_kit_library $lib }]

# The stage scripts take the layer values (setRC.tcl), the extraction rules and the track script from platform_dir.
# The derivative's platform folder joins the kit copy's first two with the installed track script.
set platform_view $build_dir/platform
file mkdir $platform_view
foreach {name target} [list openRoad $platform_dir/openRoad setRC.tcl $kit_dir/setRC.tcl \
    rcx_patterns.rules $kit_dir/rcx_patterns.rules] {
  if {![file exists $target]} {
    error "isic_compact settings: missing $target"
  }
  if {[catch {file readlink $platform_view/$name} current] || $current ne $target} {
    file delete $platform_view/$name
    file link -symbolic $platform_view/$name $target
  }
}
set platform_dir $platform_view

# Vt rule
# SLVT is allowed in synthesis and repair within the specification's 35%, as for the grade; the clock tree keeps its
# LVT buffers, named in clock_buffers.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells {*_ASAP7_75t_SL}]

# Outline
# Fixed for the derivative and not recomputed from a synthesis (specification, section "Area-reduced derivative"): a
# 2:1 core of 5,280 sites by 528 rows, with the released 2.16 um margins. Its starting utilization is the derivative's
# own 65%, not the requirements' 53%.
set die_size {289.440 146.880}
set core_size {285.120 142.560}
set target_utilization 65.0

# Constraints
# The layout sessions read the released functional constraints through a file that adds one exception for them
# alone; sign-off and the views read the released files.
set sdc_file $project_dir/constraints/isic_compact/isic_func_layout.sdc

# Macro arrangement: see macros.tcl in this folder. Global placement keeps channel_keepout clear on each pin edge of a
# channel.
set sample_channel_width 24.0
set channel_keepout 4.0

# Pins
# Each edge keeps its pins and their released order (the pin order that release 1.1 hands to the top), at the
# released pitch of two tracks, centred in the free span of the edge that pins.tcl names.
set pin_order_file $project_dir/doc/isic_pin_order.csv
set pin_pitch 0.096

# Power grid
# The M9 straps are placed for the chip's bump array over this outline: VDD straps at x = 8.2 + 10 i um and VSS straps
# at x = 3.2 + 10 i um, so that each bump (VDD at x = 283.2 - 50 i, VSS 25 um west of each) lies midway between two
# straps of its rail. The first strap, VSS, stands at the core edge plus the offset.
set m9_strap {width 2.0 spacing 3.0 pitch 10.0 offset 1.04}

# Placement
# The placer's draw. With the spare cells in, the global route of this floorplan exceeds the adjusted capacity at the
# sample buffers' pin edges in most draws, by one to a few tracks; seed 4 was the one clean draw of the 18 compared
# (run r19). Release 1.3 used the default draw, 1.
set place_seed 4

# Spare cells
# Clusters on a square grid of about spare_grid_pitch over the core, each at the free place nearest its grid point
# within its grid square, and the control group's clusters at the placed registers that each one names (specification,
# section "Spare cells"). A cluster is two rows of cells, each row with a tie cell that holds every input of that row:
# the lower row's inputs low and the upper row's high, so that an ECO finds both constants in the cluster. The kit has
# no two-input multiplexer, so an AO22 stands in for it, which makes one with an inverter on the select.
set spare_prefix spare_
set spare_grid_pitch 30.0
set spare_rows {
  {flop SDFHx1_ASAP7_75t_R nand2 NAND2xp33_ASAP7_75t_R nor2 NOR2xp33_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R
    inv INVxp33_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R mux AO22x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R}
  {flop SDFHx1_ASAP7_75t_R nand2 NAND2xp33_ASAP7_75t_R nor2 NOR2xp33_ASAP7_75t_R tie TIEHIx1_ASAP7_75t_R
    inv INVxp33_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R aoi22 AOI22xp5_ASAP7_75t_R buf BUFx2_ASAP7_75t_R}
}
# Control group: the register port, whose pins are on the north edge, and the sequencer, where control fixes land.
# Each cluster goes to the centroid of the placed registers of its pattern on its clock; the two port_core clusters
# share theirs and stand side by side.
set spare_control_clusters {
  port_core_0 {clock clk registers u_reg_port.*}
  port_core_1 {clock clk registers u_reg_port.*}
  port_host {clock reg_clk registers u_reg_port.*}
  sequencer {clock clk registers u_sequencer.*}
}
set spare_control_reach 15.0
