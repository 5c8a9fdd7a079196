# Layout settings of isic_compact_eco: the derivative's, with the ECO level's constraints
source [file join [file dirname [file normalize [info script]]] .. isic_compact settings.tcl]

set flow_dir [file dirname [file normalize [info script]]]

# Constraints
# The ECO stage times the design as sign-off does, with reg_rst_n also timed against clk.
set sdc_file $project_dir/constraints/isic_compact_eco/isic_func.sdc

# Spare cells
# Spares are taken nearest the register port's core-side registers first.
set spare_prefix spare_
set spare_anchor_pattern {u_reg_port.core_state*}

# Views
# The views read each mode's constraints under the released names from the source copy, which joins the released
# files with the register-port reset's.
set root_dir $build_dir/src
