r04: first complete sign-off, clock slew and static IR drop
==========================================================

The first complete ``signoff run`` judged the layout of r03 (commit ad0f15d, final database with fill and the GDS
merged by KLayout). It took 43 minutes on 8 cores and ended ``SIGNOFF FAIL`` with 24 checks passed::

  PASS  drc          3 of 3 items passed, 2470 s
          note: 59282 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 562 s
  PASS  routing      6 of 6 items passed, 1753 s
  PASS  slack        36 of 36 items passed, 463 s
  FAIL  ir           0 of 2 items passed, 2078 s
          fail drop/VDD: 15.035 % (at most 2.5), 105 mV at u_engine.g_stage[6]...g_32x46.u_macro (314.966, 10.704)
          fail drop/VSS: 6.9069 % (at most 2.5), 48.3 mV at u_engine.g_stage[6]...g_32x46.u_macro (314.966, 9.936)
  FAIL  clocks       14 of 16 items passed, 1071 s
          fail slew/func/TT: 92.686 ps (at most 60), u_engine.g_stage[4]...write_address[2]$_DFFE_PP_/CLK; 187 of 11214 pins over
  figures: power_mw=81.127 setup_slack_ns=0.045174 hold_slack_ns=0.008253 symbol_cycle_margin=97 decision_loop_margin=686
  SIGNOFF FAIL isic (not signed off): 24 passed; failed: mutants, structure, ir, clocks, record

The drc check ran on 113 of the die's 561 windows, and a second draw (``--seed 2``) on 113 others also passed; the
rest of the windows were not checked.

**Clock slew.** The flops over the limit all shared a leaf with a macro clock pin, which the tree stage had hung on
the nearest register leaf. Each macro clock pin now gets a buffer of its own fed from the leaf's input net
(cf365f0). With estimated wires at the typical corner, the worst flop clock-pin slew went from 87.1 ps (187 pins
over) to 29.3 ps (none over). A complete run on a routed layout with this change has not been made.

**Static IR drop.** The worst node was the 32x46 register file in the south-east corner, and VDD averaged 3.0%. The
M8 and M9 straps were widened to the layers' 2 um maximum and put on a 10 um pitch for each rail (3144c1a). A
``--only power,ir`` run on that grid, with the same netlist routed again, gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - where
   * - M8 and M9 1.6 um, 25 and 50 um pitch
     - 15.0%
     - 6.9%
     - 32x46 register file, south-east corner
   * - M8 and M9 2 um, 10 um pitch
     - 7.0%
     - 4.2%
     - same macro; then the 64x64 (3.2%) and 128x64 (2.9%) register files on the east edge

Over the logic the drop is now below 1.5% almost everywhere, taken over 40 um tiles away from the east edge. The remaining misses are the east-edge register files, whose M4 supply pins reach the grid only through the
macro grid's M5 straps. Denser M5 straps over those macros, or macro-grid straps on M7 as well, are the next step;
neither has been tried.

The mutant draw of this run caught 25 of 30 (26 needed); the tests added after it (3b7ca40) bring that to 26, by a
separate ``--only mutants`` run. The unread register-address bits now have an ``[[allow]]`` entry, with which a
``--only structure`` run passed.
