r07: first clean make signoff of both builds, and what limits timing
===================================================================

``make signoff`` ran on a clean checkout of 0555d84 with build/ empty, 8 threads. It rebuilt the frozen build from
synthesis to GDS and its views, the kit copy, the ECO build and its views, signed off both levels with ``--record``
and ran the project's own checks. The two sign-off runs took 33 and 30 minutes.

Both levels passed every check of their own. Each verdict was still a fail, for a reason of the configuration::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row isic:record: remove the row
          note: 18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL isic (not signed off): 28 passed; failed: record

  FAIL  frozen       7 of 8 items passed, 432 s
          fail placement: 1 changes: input7709 (was 224.1 158.76 MY, is 224.154 158.76 MY)
  SIGNOFF FAIL isic_eco (not signed off): 28 passed; failed: frozen

The record row left the pending list with the recorded figures (612b553). In the ECO, the timing repair had moved
port buffer ``input7709`` by one site without resizing it, and the legalizer locked only cells whose master and
place were both unchanged. Cells that keep their master now go back to their start place before they are locked
(5403881). One buffer that the repair sizes up (``input7708``, BUFx2 to BUFx4) has to move one site to fit, and is
listed under the frozen table's ``except``; a ``--only frozen`` run on the rebuilt ECO then passed.

The project's own checks all passed: floorplan (13 items, 53.12% starting utilization), scan shift through all eight
chains (11,214 flops, macro enables held in shift), SLVT share 4.4% at synthesis, accumulator loop (888.0 ps of slack),
equivalence without the don't-care, four-state, banned cells (0 in the ECO build's netlist and DEF) and the timing
reports below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen build (isic)
     - ECO build (isic_eco)
   * - Setup slack, SS
     - +29.3 ps
     - +24.0 ps
   * - Hold slack, FF
     - +10.3 ps
     - +12.4 ps
   * - Static IR drop
     - 2.23%
     - 2.23%
   * - Clock-pin slew, TT
     - 30.1 ps
     - 30.7 ps
   * - Wire capacitance, SS
     - 100.2 pF
     - 108.3 pF
   * - Placed cells
     - 63,806
     - 64,266
   * - drc windows judged
     - 109 of 544
     - 109 of 544

What limits timing
------------------

The worst paths come from ``make timing-paths`` (``scripts/timing_paths.tcl``) on the final layout with sign-off's
SPEF of each corner, one session a corner. At SS the ten worst setup paths all end in the W16 constant multipliers of
the engine (``isic_w16``, stages 5, 9 and 1), from the stage output register to ``product_q`` or ``product_p``::

   slack  arrival  cells    cell    wire    skew  startpoint -> endpoint
    29.3   1428.0     36  1144.0     2.8    -7.6  g_stage[5].u_stage.out_data[0] -> g_stage[5].g_w16.u_w16.product_q[29]
    29.4   1441.0     33  1155.0     4.1    -7.5  g_stage[9].u_stage.out_data[1] -> g_stage[9].g_w16.u_w16.product_q[29]
    30.3   1426.0     33  1140.0     4.1    -7.7  g_stage[9].u_stage.out_data[1] -> g_stage[9].g_w16.u_w16.product_q[28]
    33.1   1424.0     33  1138.0     4.1    -7.8  g_stage[9].u_stage.out_data[1] -> g_stage[9].g_w16.u_w16.product_q[30]
    33.1   1424.0     33  1138.0     4.1    -7.8  g_stage[9].u_stage.out_data[1] -> g_stage[9].g_w16.u_w16.product_q[31]
    34.7   1421.0     32  1129.8     8.0    -9.2  g_stage[9].u_stage.out_exponent[2] -> g_stage[9].g_w16.u_w16.product_p[29]
    37.4   1419.0     30  1134.3     4.2    -6.1  g_stage[1].u_stage.out_data[16] -> g_stage[1].g_w16.u_w16.product_q[28]
    41.5   1426.0     31  1134.8     8.0    -9.0  g_stage[9].u_stage.out_exponent[2] -> g_stage[9].g_w16.u_w16.product_p[31]
    41.6   1426.0     31  1134.8     8.0    -8.8  g_stage[9].u_stage.out_exponent[2] -> g_stage[9].g_w16.u_w16.product_p[30]
    41.6   1412.0     31  1122.8     6.0    -9.2  g_stage[9].u_stage.out_exponent[2] -> g_stage[9].g_w16.u_w16.product_p[27]

These paths are 30 to 36 cells deep, with over 1.1 ns of cell delay and under 10 ps of wire delay. The largest single
stage is the launching scan flop (61 to 74 ps) or a full adder of the carry chain (up to 104 ps). The constant products
of the first W16 stage are added to full width in the same cycle as the exponent selection, so WNS is set by logic
depth, not by wires, macros or ports, and the kit update's capacitance cost the ECO build 5.3 ps. The next group is
the convolver MAC's first stage at about +49 ps (r04 layout, same analysis).

The five worst hold paths at FF are 10.3 to 10.9 ps: scan-input paths between neighbouring flops in the engine and
the convolver MAC (one cell, 5 to 13 ps of skew) and register-port inputs (``reg_wdata``, ``reg_req``) with two cells.
At SS the worst hold is 32.4 ps. The margin of 10 ps in the flow's hold repair sets these figures.

The clock tree of ``clk`` reaches the 11,131 flop clock pins with a mean insertion delay of 284.9 ps at SS (270.2 to
301.4 ps, a spread of 31.2 ps) and 174.0 ps at FF (spread 20.8 ps). The 21 macro clock pins, each on its own buffer,
arrive at 321.5 ps mean at SS (303.1 to 335.5 ps), and the engine's clock gate at 76.0 ps, because it sits before the
leaf buffers that it feeds. ``reg_clk`` reaches its 83 flops at 69.3 ps with a spread of 1.4 ps. The largest
launch-to-capture skew on the reported paths is 10.8 ps.

To raise the margin, the next step would be to register the two constant products of the first W16 stage (or a
carry-save pair) and finish the sum in the select-and-round stage, which is not among the worst paths; that needs an
RTL change after freeze and was not made. Allowing SLVT cells in setup repair on these cones (SLVT is 0.6% of cells
against the 35% cap) is the layout-only alternative; it was not tried.
