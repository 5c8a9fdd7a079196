r13: release 1.2, four levels from a clean checkout
===================================================

``make signoff`` ran on a clean checkout of 509493f with build/ empty, at 8 threads, in 119 min. It rebuilt
the four builds to GDS with their views, ran sign-off with ``--record`` on the four levels and then the project's own
checks. ``make release`` then ran the release bars on the same layouts in 64 min.

Verdicts
--------

The three released levels came out as in run r11, and the grade is open on the four rows of the locked reset_reg
step (run r12)::

  SIGNOFF PASS isic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_reset_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN isic_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable:
    antenna, rebuilt, levels, faults, record

Release bars (``make release``), under which nothing may be open. The record check compared every level's figures with
runs/signoff.csv, the grade's rows included, and passed 20 of 20 at each. The grade fails on its open items alone::

  SIGNOFF PASS isic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_reset_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL isic_900 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable:
    antenna, rebuilt, levels, faults
  make release: FAIL

The ``--record`` runs wrote every released level's rows of runs/signoff.csv exactly as committed before, and added the
grade's 18 rows. The released levels' content keys were checked against a rebuild in the development build when the
grade's settings went in (commit 7cae31c), and were unchanged. The grade's final DEF is byte for byte that of the
development build of run r12.

The grade
---------

Sign-off of ``isic_900`` at 1.111 ns on the updated kit:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - SS
     - +15.3 ps
     - +30.1 ps
     - +897.1 ps
     - +30.1 ps
   * - TT
     - +175.6 ps
     - +16.1 ps
     - +971.2 ps
     - +16.1 ps
   * - FF
     - +222.3 ps
     - +9.7 ps
     - +1,010.6 ps
     - +9.7 ps

The frozen check passed its 7 items against release 1.1's final DEF (outline, pins, pin order, M8, M9, V7, V8). The
static drop is 2.40% on VDD and 1.90% on VSS. Power on the sustained workload is 87.96 mW at TT (2.38 mW leakage).
Clock-pin slew is at most 27.7 ps at TT, port skew at most 10.1 ps, and the clock latency at SS 263 ps. The
synthesized netlist has 55,360 cells and the placed design 64,280, with 9,693 um2 of cell area and 626,113 um of
wire. The run table of runs/runs.rst has the grade's rows.

Own checks
----------

Every check of the project passed on all four builds. On the grade:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and chains on the final DEF, against release 1.1's layout
     - 14 passed (outline, macros at release 1.1's places and orientations, pins, layers, taps, 8 chains, scan enable);
       starting utilization 53.33%, reported only
   * - The same check on a copy with the die 1.08 um wider
     - fails on reference_outline, as it must
   * - Scan shift through every chain of the final netlist
     - 8 chains pass: 1,590 flops in chains 0, 1, 2, 4 and 5, 1,591 in chains 3 and 6 (inverted), 85 in chain 7
       (inverted)
   * - Four-state run of the final netlist
     - pass
   * - SLVT share
     - 5.5% synthesized, 8.5% final
   * - Accumulator loop
     - one-cycle loop, 734.2 ps of slack at 1.111 ns
   * - Banned cells
     - 0 in the synthesis, the final netlist and the layout
   * - Equivalence with the grade's RTL
     - synthesized netlist and final netlist proved equal

Commit 721cecc later changed one comment in the grade's functional constraints. The grade rebuilt from it in the
development build to the same synthesized netlist and final DEF, byte for byte.

CI (``.ci/run``) on a clean clone of 509493f with HOME unset passed all 21 steps at THREADS=3, with ``make signoff``
running beside it, in about 30 min. On a clean clone of f68eece, alone at THREADS=8, it passed all 21 in 842 s.

Not run or not checked
----------------------

The drc check judged 109 of the 544 windows of each die, drawn by sign-off. Coverage and mutants were not measured on
the grade, and the rest of its reset_reg run was not reached by sign-off (run r12 has the probe that ran it on the
RTL). Power is at the typical corner only, and the macros' parts of it are estimates.
