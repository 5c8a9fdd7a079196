# Functional mode of isic_compact in the layout sessions: the released functional constraints of isic, which sign-off
# and the views read unchanged, with one exception for the layout sessions alone. Times in ps, loads in fF.
source [file join [file dirname [info script]] .. isic_func.sdc]

# The layout flow sets ISIC_TEST_PINS_FREE to time both test states in one run, so that shift paths get hold repair.
# The test controls' setup is then not timed at the core period: in functional mode both are held low (the case
# analysis of the released constraints, which sign-off applies), and in shift mode, whose constraints sign-off times
# at 10 ns, each has 2 ns. On the derivative's first placement the scan-enable tree from the south edge to the
# register port under the north edge missed by 33 ps after routing, which neither mode asks for (runs/, floorplan
# east_stack). Their hold stays timed.
if {[info exists ::env(ISIC_TEST_PINS_FREE)]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
