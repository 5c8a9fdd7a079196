r16: the area-reduced derivative, floorplans and closure
========================================================

The derivative ``isic_compact`` is release 1.1's patched copy of the RTL built anew at 1.25 ns on the updated kit copy,
on the fixed outline of 289.44 x 146.88 um (specification, section "Area-reduced derivative"). Synthesis gave 54,825
cells, 11,217 of them registers, with an estimated 4 ps to spare at the slow corner. The floorplan report gives
7,964.9 um2 of cells and 18,470.4 um2 of macros, 65.04% of the 40,647.1 um2 core. All runs below are in development
builds, at 7 or 8 threads where not said, from the scripts of commits 5a22c66 to 4d9d759; the clean rebuild is run
r17. Figures are those of the stage reports (slow corner, the layout's own estimate or extraction) unless they name
sign-off.

Floorplans as they were tried
-----------------------------

1. ``east_stack`` with whole channels blocked, as in the released floorplan, and the released constraints: placed
   +32.0 ps, clock tree -51.3 ps, routed -16.9 ps; 41 gcell edges over the adjusted capacity; 2 router violations.
   ``released_rows`` (the released rows fitted to the smaller core: the whole engine row along the north edge from the
   east, 134.7 um of it over the sample buffers with a 16.56 um band between them) was worse: placed -48.0 ps, routed
   -76.3 ps, 122 edges (in its rebuild below, all in the band above the sample buffers). The stacked arrangement was
   kept.

   Cause: a density map of the ``east_stack`` placement in 10 um squares showed every free square outside the channels
   at 48 to 75% of its free area (the density target with the cells' padding), and the channels empty. The blocked
   channels took about 9,000 um2 of the 21,700 um2 left for cells, so the 9,400 um2 of placed cells filled the rest to
   the target. The edges sat where the sample buffers' 2,637 registers, the small engine stages and 990 of the
   convolver's registers crowded above the sample buffers.

2. Channel middles opened: only 4 um on each pin edge keeps a soft blockage. ``east_stack``: placed +38.1 ps, clock
   tree -76.9 ps, routed -32.8 ps, 7 edges, 2 violations. The worst paths after routing ran from the ``scan_en`` port
   to the register port's flops (``u_reg_port.wdata_held[12]`` at -32.8 ps), along the scan-enable tree from the south
   edge to the north. ``east_stack_over_convolver`` (the 64 and 32 lines stacked on the convolver) gave 99 edges and
   -66.2 ps, and was dropped.

   Cause: the layout sessions time ``scan_en`` and ``test_mode`` free, so that the shift paths get hold repair, and
   their setup at the core period is asked for by neither mode (as for the grade, run r12). The layout sessions now
   read ``constraints/isic_compact/isic_func_layout.sdc``, which leaves that setup untimed there.

3. ``east_stack`` with the layout constraints: placed +33.1 ps, clock tree +23.0 ps, routed +15.0 ps, 6 edges, 2
   violations. Sign-off's routing, power, ir, slack, clocks and electrical checks on this layout (``--only``) passed
   all but routing: the two violations are M4 spacing faults at x = 254.548 and 270.572 um, y = 102.744 um, between
   the 1024 pair's macros and the wires to the lowest pins of the 2048 macros stacked on them (``rd_out[0]``, 0.048 um
   above a macro's lower edge), so abutting stacked macros leave an upper pin too close to the lower obstruction.
   Setup +26.1 ps at SS, hold +26.7 ps at SS and +9.8 ps at FF, static drop 1.27% on VDD and 1.11% on VSS.

4. ``east_stack_gap``: the 1024 pair 0.288 um (six M4 tracks) below the 2048 pair, which leaves 16.27 um above the
   512 pair. No edge over the adjusted capacity and no router violation, placed +49.3 ps, routed +33.8 ps. The route
   stage of the released scripts then stopped, because the router wrote no congestion report, which it does only when
   some edge exceeds the adjusted capacity (the log says ``wrote ... route.congestion.rpt`` in the runs that had one).
   The derivative's route stage counts a missing report as none and says so in ``route_overflow.txt``. With 6 um kept
   on the sample buffers' pin edges instead of 4 um, 3 edges were over (at the sample buffers' pin edges), so 4 um
   stays.

   The whole sign-off on this layout passed 27 checks and failed electrical (one pin, ``_080003_/B3``, 333 ps against
   the slow corner's 320 ps) and record (no row yet). Bench, coverage, mutants, gatesim, rtl, equiv, drc, lvs, goals
   and the rest passed. The pin is on a net from a repair buffer in the east sample-buffer channel to a cell in the west
   one, routed over the macros by way of M7 up to y = 104 um and back; the route stage's own extraction showed 24 pins
   over the limit, up to 786 ps. A repair of slew and load on the global route's wires took them to 5, up to 647 ps,
   since the detailed routes of such nets are longer than their global routes.

5. Final repair on the routed design (``repair_routed_timing`` on extracted parasitics, after the routed database is
   saved): no pin over a limit, setup +33.4 ps, hold +10.8 ps, no router violation, no edge over. Sign-off's
   electrical, slack, routing, clocks and ir checks passed: setup +43.3 ps at SS (+239.4 ps TT, +312.5 ps FF, shift
   +1,008.1 ps), hold +26.9 ps at SS and +10.3 ps at FF, clock-pin slew at most 32.0 ps at TT, static drop 1.27% on VDD
   (8.9 mV) and 1.11% on VSS (7.8 mV), both at the 32x46 register file at (169.3, 136.5) um.

The same floorplans with the final scripts
------------------------------------------

Each arrangement was built again from the final scripts (layout constraints, route stage with its final repair), at 4
threads, with only the arrangement and the blockages changed in ``flow/isic_compact/macros.tcl``. The pictures are of
each placement, made by ``scripts/layout_picture.tcl`` at 800 px (``LAYOUT_WIDTH=800``), in ``runs/r16_floorplans``;
hatched areas are soft blockages.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Channels
     - Placed setup (ps)
     - Routed setup (ps)
     - Edges over
     - Router violations
     - Worst placed path
   * - ``released_rows``
     - whole
     - +40.8
     - +54.0
     - 91, in the band above the sample buffers (x = 48 to 124, y = 86 to 102 um)
     - 0
     - ``g_stage[5]`` output to its W16 product
   * - ``east_stack``
     - whole
     - +65.6
     - +45.9
     - 23, above the sample buffers (x = 59 to 128, y = 87 to 111 um)
     - 2 (the stacked seam)
     - convolver MAC lane 1
   * - ``east_stack``
     - 4 um pin-edge strips
     - +33.1
     - +14.0
     - 7, at the sample buffers' pin edges (x = 59 and 125 um)
     - 2 (the stacked seam)
     - ``g_stage[1]`` exponent to its W16 product
   * - ``east_stack_over_convolver``
     - 4 um strips
     - +39.6
     - +25.2
     - 1, at x = 59, y = 1 um
     - 2 (the stacked seam)
     - ``g_stage[9]`` output to its W16 product
   * - ``east_stack_gap`` (kept)
     - 4 um strips
     - +49.3
     - +33.4
     - 0
     - 0
     - ``g_stage[9]`` exponent to its W16 product
   * - ``east_stack_gap``
     - 6 um strips at the sample buffers
     - +33.8
     - +37.3
     - 3, at the sample buffers' pin edges
     - 0
     - ``g_stage[5]`` output to its W16 product

Timing is met at placement in every arrangement, and the worst paths are the engine's constant multipliers, as in the
released levels; the arrangements differ in congestion. The counts move from run to run of the same class (the
over-convolver arrangement had 99 edges in try 2, without the layout constraints), so only the classes are read from
them: whole channels leave tens of edges above the sample buffers, pin-edge strips a few at the sample buffers' pin
edges, and only the gap removes the stacked seam's violations.

The floorplan check
-------------------

``make compact-floorplan-check`` on the final layout passed its 14 items, among them the outline (285.12 x 142.56 um,
aspect 2.000), the starting utilization (65.04% against 65.0%), the fixed outline, macro spacing (the 0.288 um stack
within the 0.54 um allowed), the channel blockages on both pin edges, and the pin order (269 pins on their released
edges and layers, in the released order). On a copy of the placed layout whose die is one row taller it failed
``outline_frozen`` (``make compact-floorplan-moved``), and on a pin order with ``s_tap_tdata[0]`` moved to the far end
of the west edge it failed ``pin_order`` (``make compact-pin-order-changed``). Before ``macro_spacing`` took pairs that
touch at a corner as stacked, it failed the kept layout on the 0.29 um between the 2048 pair's west macro and the 1024
pair's east one, which stand corner to corner.

The derivative's other own checks (``make compact-checks``) passed on this layout: scan shift through all eight chains
(1,590 or 1,591 flops each and 85 on ``reg_clk``), the four-state run, SLVT 4.3% of the synthesized and 5.1% of the
final netlist, the accumulator loop (+883.9 ps), no banned cell in synthesis, netlist or DEF, and equivalence of the
synthesized and final netlists with the RTL.
