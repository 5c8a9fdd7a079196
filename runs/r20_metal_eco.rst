r20: the metal-only ECO of the derivative and the rest of release 1.4
=====================================================================

The ECO level ``isic_compact_eco`` takes the spare-cell base of run r19 and removes the release-order rule of the
resets in metal (specification, section "Metal-only ECO of the derivative"). This run also covers the move of the
router's own commands into tools/, the derivative's overflow figure, the testbench cases of the fix and their
mutants. All builds are development builds at 8 threads on copies of run r18's build folder, with the base's layout
taken from run r19; the scripts are those of the commits named in each part. ``make signoff`` and ``make release``
from a clean checkout were not run (see the end).

Router commands in tools/
-------------------------

The router's wiring check (finish stage) and its repair of the routed design (the derivative's route stage) now stand
in hooks under tools/, which the stage scripts source. The finish stage's key changed at every level, so the released
levels' finish, GDS and view stages were rebuilt (commits 029c6c1 and ff5f853). Compared with run r18's files:

.. list-table::
   :header-rows: 1

   * - Level
     - synth.v
     - final.v
     - final.def
     - final.gds
   * - isic
     - 269393e49726d38b, same
     - 68a8dab34ee34767, same
     - 7ac5e8ec815f89fe, same
     - differs in time stamps only
   * - isic_eco
     - (frozen synthesis)
     - 46c044b2d98f4200, same
     - dad307303196fc64, same
     - ab32de6b383451f2, same (not restreamed)
   * - isic_reset_eco
     - 705dbc1271187f01, same
     - ad1bf61d9204a40c, same
     - e8e392c047758ac3, same
     - dbb54733e5add3ae, same (not restreamed)
   * - isic_900
     - aa067aa4b08f6b6e, same
     - abcefd29f8bf5bd8, same
     - c867f8630606ea5c, same
     - differs in time stamps only

The GDS writer stamped the build time into the library and every cell header: on isic all 1,428 differing bytes were
hour, minute and second, and with those fields zeroed the rebuilt GDS hashed as r18's at every level. The merge now
writes no time stamps (commit 1bc2b18), so a rebuild of the same layout gives the same file. The ECO builds isic_eco
and isic_reset_eco were not rebuilt, because isic's final database came out identical and their keys did not change.

Overflow figure
---------------

The derivative's route stage reads the overflow from the congestion summary that the router prints at the end of the
last global route, and stops when it can't read it (commits 029c6c1 to 45c7c7f). On run r18's routed database it
reads 0 edges and route.def came out identical to r18's; on run r19's base::

  adjusted_capacity_overflow_edges 0
  source Total row of the router's congestion summary, line 14 of .../isic_compact/reports/route_global.log: 0 tracks over

``scripts/check_route_overflow.sh`` passed 19 of 19 on the real log and on the tools' excerpt with edges over (123,713
edges), and every bad copy was refused. With the old rule (silence counts as zero) put back for one run, not
committed, it reported 11 passed and 8 failed and exited 1.

Testbench cases and mutants
---------------------------

The new cases run inside reset_both (commit dbac139), so the bench keeps its twelve runs. At 1.25 ns the sweep runs 30
trials, from ``rst_n`` released first by 25.484 ns to ``reg_rst_n`` first by 10.766 ns. On release 1.1's RTL, run once,
reset_both failed at its first trial::

  %Error: isic_tb.sv:282: Assertion failed in isic_tb.fail: release order, rst_n low for 8 clk edges, rst_n first by
  25.484 ns, write 0c=3a3077e4 held: first read after the resets: register 0c reads 000000e4, expected 00000000

The simulator stops at the first error, so the other 29 trials were not reached there. On the patched copy all 30
pass, sign-off's design and bench checks pass (12 runs, 10.8 s of simulation), and the twelve locked runs without the
new patch pass on the patched RTL (6.8 s). Sign-off's gatesim passed 24 of 24 on the patched synthesis and a trial
ECO netlist. ``make reset-order-mutants`` (commit d135d50):

.. list-table::
   :header-rows: 1

   * - Mutant
     - reset_both
     - reset_reg
   * - hold flag removed
     - fails, as release 1.1
     - passes
   * - flag set by every register-port reset
     - passes
     - fails: commit trial 1, TWIDDLE_ADDR reads 2, expected 3
   * - flag cleared when the core reset ends
     - fails, as release 1.1
     - passes

With an empty fourth mutant added for one run, not committed, the target reported that it survived and failed.

Constraints
-----------

A first ECO on a trial base (run r18's layout with 14 spare cells placed by a scratch script) passed sign-off's slack
in functional mode and failed it in shift mode only::

  fail setup/shift/SS: -1.2149 ns (at least 0), reg_rst_n to u_reg_reset.u_sync.stage1$_DFF_P_/D

Timed against both clocks with the shift mode's 2 ns for every port, the pin's paths cross between the clocks, where
their bound is 1.25 ns. In the ECO level's shift constraints the pin is now held high by case analysis, as the tester
holds it through a shift (design review, row D10). In functional mode it takes the resets' 0.625 ns against both
clocks. A first try gave it a false path from ``reg_clk``, which sign-off's constrained check refused, since it
removed the crossing's bound. Sign-off's early check on the patched synthesis then passed sdc, constrained and
exceptions.

ECO on the base
---------------

The ECO stage took the control group's spare cells beside the register port, and routed only the nets whose pins
changed. In a first build the router moved a short piece of one untouched neighbour's wire beside a taken cell
(``_020431_``, on M2 to M4), which the wiring comparison caught. With the changed nets routed first, no other net
moved. From ``reports/eco_update.txt``::

  spare_used reg_rst_n_sync_stage1 spare_port_core_1_flop_0 SDFHx1_ASAP7_75t_R 65.988 140.940
  spare_used reg_rst_n_sync_stage2 spare_port_core_1_flop_1 SDFHx1_ASAP7_75t_R 65.988 141.210
  spare_used reg_reset_hold spare_port_core_0_flop_0 SDFHx1_ASAP7_75t_R 65.988 141.480
  hold_buffer spare_port_core_1_flop_0/D spare_port_core_1_buf_0
  hold_buffer spare_port_core_1_flop_0/D spare_port_core_0_buf_0
  moved_pin _076833_/A2 eco_core_open
  moved_pin _076874_/A3 eco_core_open
  spare_cells_used 10
  nets_rerouted 10
  nets_new 7
  route_violations 0

The two moved pins are the only inputs whose loads reach the port's core-side registers alone (the capture of the
access registers and core_state[0], and core_busy). Two spare buffers pad the synchronizer's input, which missed hold
by 6 ps at the fast corner in the trial ECO. The stage's own timing equals the base's: setup +20.6 ps (base +20.7)
at the slow corner, hold +10.2 ps at the fast corner. The wiring comparison (``make compact-eco-routes``) found 10
nets with new wiring and 7 new ones out of 71,770, none outside the ECO's list, and failed as it must with a rerouted
net left off the list. The XOR of the two GDS (``make compact-eco-masks``) found shapes on V1 to M7 only (68, 50, 64,
53, 47, 42, 41, 30, 19, 20, 24 and 12 on V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7), and none on M1, the
base layers, V7, M8, V8 or M9.

Own checks of the ECO level: the floorplan and spare-cell check passed 18 of 18 items and failed on the ECO's layout
without the list of taken spare cells; scan shift passed all eight chains with the base's lengths (1,596, 1,602,
1,606, 1,601, 1,606, 1,600, 1,607 and 87), and the length comparison failed as it must on a copy with one flop more;
the four-state run passed; SLVT 4.4% of the synthesized netlist and 7.1% of the final one; no banned cell; the
synthesis and the final netlist (on a copy without the 738 untaken spare cells) proved equal to the patched RTL; the
reset-order mutants passed.

Sign-off
--------

``signoff run signoff/isic_compact_eco.toml -j 8 --record``:

  PASS  frozen       9 of 9 items passed, 166 s
  PASS  slack        36 of 36 items passed, 192 s
  PASS  gatesim      24 of 24 items passed, 998 s
  PASS  rtl          7 of 7 items passed, 998 s
  PASS  mutants      2 of 2 items passed, 1157 s
  SIGNOFF PASS isic_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record had no rows for the level before, so this run added them to runs/signoff.csv. Its figures, beside the
base's (run r19):

.. list-table::
   :header-rows: 1

   * - Figure
     - base (r19)
     - ECO (r20)
   * - Setup at SS, func
     - +28.5 ps
     - +28.5 ps
   * - Hold at SS and FF
     - +25.9 ps, +9.9 ps
     - +25.9 ps, +9.9 ps
   * - Frozen: cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (base layers, outline, pins, pin order, clock tree, M8, M9, V7 and V8 kept)
   * - Nets rerouted (sign-off's count, new nets included)
     - 
     - 17
   * - Placed cells, of which spare
     - 65,947, 748
     - 65,947, 748 (10 used)
   * - Static drop, worst rail
     - 1.27%
     - 1.27% (8.9 mV)
   * - Clock-pin slew at TT
     - 
     - 32.0 ps
   * - Power at TT
     - 81.74 mW
     - 81.74 mW, 2.37 mW of it leakage
   * - Wire length
     - 626,660 um
     - 626,735 um

CI
--

On a clean clone of cfbe70c with HOME unset, ``bash .ci/run`` passed its 33 steps in 448 s (7 min 28 s), against the
aim of 1,200 s. The new steps took: the ECO level's lock, design and bench 47 s, its synthesis 26 s, its early check
57 s, the overflow reading under 1 s, the reset-order mutants 146 s, and the derivative's two spare-cell copies 13 and
12 s.

Not run
-------

``make signoff`` and ``make release`` from a clean checkout of the release commit, with six levels, and the record of
the released levels' figures in that run. The derivative's base was not rebuilt from its synthesis here: its stages
from placement on came from run r19's build, and the route stage was rerun for the new overflow reading (route.def and
final.def came out identical to r19's).
