r22: release 1.4's make release
===============================

On a new machine, a fresh clone of 3d66f97 (release 1.4 as run r21 ran it, with the Makefile fixes bb1fc2d and
a6ea9e5 and the records after them) with build/ a link to an empty folder under /var/cache ran, from 19:38:15 UTC:

.. code-block:: text

   make gds views, make eco-gds views-eco, make reset-eco-gds views-reset-eco, make grade-gds grade-views,
   make compact-gds compact-views and make compact-eco-synth compact-eco-gds compact-eco-views compact-eco-masks,
   each with THREADS=8; then make release SIGNOFF_THREADS=8, with make own-checks THREADS=6 beside it

``make signoff`` was not run again: run r21 recorded the figures, and this run's release bars include the record check
against them. The worst-path and power-by-unit reports were not made.

Builds
------

The six builds took 13 minutes (to 19:51:25 UTC). Every synth.v, final.v, final.def and final.gds hashes as in run r21
(SHA-256, first 16 hex digits), but for the ECO level's synthesis:

.. list-table::
   :header-rows: 1

   * - Level
     - synth.v
     - final.v
     - final.def
     - final.gds
   * - isic
     - 269393e49726d38b
     - 68a8dab34ee34767
     - 7ac5e8ec815f89fe
     - dcc23be60f8dea5c
   * - isic_eco
     - (frozen synthesis)
     - 46c044b2d98f4200
     - dad307303196fc64
     - e642ac50d1e578a4
   * - isic_reset_eco
     - 705dbc1271187f01
     - ad1bf61d9204a40c
     - e8e392c047758ac3
     - 7a71745f1059ccd2
   * - isic_900
     - aa067aa4b08f6b6e
     - abcefd29f8bf5bd8
     - c867f8630606ea5c
     - 914cb1e7fbe34c74
   * - isic_compact
     - db0800f4aaed95be
     - 4ef60b7d68685b06
     - faa213153aa3cb89
     - 12c1145004c88c11
   * - isic_compact_eco
     - 30be7ccb2e691caa (r21: 65c81558f7086166)
     - 5a5d152417b430bd
     - 6ca33f276e0c76a8
     - c0be0e1a11b31866

The ECO level's synthesis is release 1.4's patched RTL synthesized for sign-off's equiv and rtl checks only; its
layout starts from the base's routed database, so its final netlist, DEF and GDS are r21's. Run r21 built it at the own
checks' 6 threads and this run at 8, and the synthesis gives a different netlist at another thread count: its own
summary reads 54,761 cells here. Sign-off's count, 54,303, equals the recorded figure.

Release bars
------------

``signoff run signoff/LEVEL.toml -j 8 --release``, the six levels one after another, from 19:51:25 to 22:15:31 UTC
(2 h 24 min). Verdict lines as printed:

.. code-block:: text

   SIGNOFF PASS isic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS isic_reset_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS isic_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS isic_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isic_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At every level the record check passed 20 of 20 items and the goals 10 of 10. Excerpt of the ECO level's report:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 160 s
   PASS  crossings    5 of 5 items passed, 180 s
   PASS  slack        36 of 36 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  bench        16 of 16 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  routing      6 of 6 items passed, 797 s
   PASS  rtl          7 of 7 items passed, 982 s
   PASS  gatesim      24 of 24 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 1144 s
   PASS  mutants      2 of 2 items passed, 1267 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=54303 ... cell_area_um2=9727.1 ... power_mw=81.736 period_ns=1.25 setup_slack_ns=0.02849
   hold_slack_ns=0.009885 ...

Each level's 18 rows of runs/signoff.csv, as committed, equal this run's figures (the derivative's die area to the
row's rounding). Setup at SS and hold at the worse corner, in ps:
isic +29.3 and +10.3, isic_eco +24.0 and +12.4, isic_reset_eco +24.0 and +12.5, isic_900 +15.3 and +9.7,
isic_compact +28.5 and +9.9, isic_compact_eco +28.5 and +9.9.

Sign-off's mutant draw left the same four survivors, 9, 17, 24 and 29, at every level.

Own checks
----------

``make own-checks`` ended with ``own checks: PASS`` at 20:36:24 UTC: the floorplan checks of every level (the ECO's
18 of 18) with their failing copies, which failed as they must, scan shift through every chain of every build, the
four-state runs, SLVT shares, the accumulator loops, eqcheck's equivalence of every synthesis and final netlist with
its RTL (each EQUIVALENT, exit 0), banned cells, the open-edge and reset-order mutants, the ECO's wiring comparison
with the base and the chain lengths, each with its failing copy.
