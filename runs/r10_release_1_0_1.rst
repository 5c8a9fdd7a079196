r10: release 1.0.1, make signoff and make release from a clean checkout
======================================================================

``make signoff`` ran on a clean checkout of 40525e5 with build/ empty, at 8 threads, and took 31 min. It
rebuilt both builds from synthesis to GDS with their views, signed off both levels with ``--record`` and ran the
project's own checks, all of which passed. ``make release`` then ran sign-off's release bars on both levels on the
same layouts, in 26 min. The design, constraints and layout scripts are those of r08 (f6419ab); 40525e5 adds
tests and documents. Every figure came out as in r08: runs/signoff.csv was written unchanged, and the flow's stage
reports (setup +19.6 ps and hold +10.4 ps in the frozen build, +16.6 and +12.3 ps after the ECO, 3 gcell edges over
the adjusted capacity, no router violation) and the power tables equal those in the records and the integration
notes.

Sign-off with the record (``make signoff``)::

  SIGNOFF PASS isic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release bars, frozen build (``signoff run signoff/isic.toml --release``), the last checks to finish, the record and
the verdict::

  PASS  drc          3 of 3 items passed, 612 s
  PASS  mutants      2 of 2 items passed, 626 s
  PASS  ir           2 of 2 items passed, 705 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS isic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO build (``signoff run signoff/isic_eco.toml --release``)::

  PASS  frozen       9 of 9 items passed, 176 s
  PASS  mutants      2 of 2 items passed, 647 s
  PASS  drc          3 of 3 items passed, 664 s
  PASS  rtl          7 of 7 items passed, 801 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS isic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars nothing was held open at either level. The project's own items in signoff/pending
(``reg_reset_commit``, the design miss of the register-port reset, and ``route_overflow``) are not ones that sign-off
judges: its bench check runs the twelve runs of the test plan, which pass, and its routing check passes with no router
violation.

Mutant draws
------------

The testbench of this commit has the new checks of the specification's Verification section, among them the exact loop
length of uncorrected symbols and lost first-pass packets in both sample slots. Before ``make signoff`` the mutants
check ran with five draws on a checkout of the same commit (``signoff run signoff/isic.toml --only mutants [--seed N] -j
2``, each with its own output folder, side by side):

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - default (sign-off's own draw)
     - 26 of 30
     - 20 of 20
     - 9, 17, 24, 29
   * - seed 1
     - 26 of 30 (25 before the new deadline case)
     - 20 of 20 (20)
     - 1, 13, 16, 29
   * - seed 2
     - 26 of 30 (25 in r09)
     - 16 of 20 (14)
     - 6, 15, 16, 29, 97, 102, 103, 105
   * - seed 3
     - 27 of 30 (26)
     - 19 of 20 (19)
     - 11, 19, 29, 109
   * - seed 4
     - 27 of 30 (26)
     - 20 of 20 (17)
     - 8, 22, 25

Every survivor is argued equivalent in the specification. The default draw and seeds 1 and 2 pass over all modules
with no margin, because each has four survivors that no port sequence can show; seeds 3 and 4 pass with one mutant to
spare, and every draw passes in control logic with two to six to spare.

CI (``bash .ci/run`` with HOME unset, at 8 threads) on a clean clone of 40525e5 gave 14 passed, 0 failed in about
10 minutes, among them the known-miss step, in which the listed run reset_reg_commit still fails with its listed
line.

The power tables of the integration notes (section "Power budget") come from this run's ``make power-by-unit``.
What was not checked is as in r08: the drc deck ran on 109 of the die's 544 windows in each build, the SRAMs have
typical timing views only and no layout, rtl and equiv compare the netlists with ``scan_en`` at 0, and power is
computed at the typical corner only.
