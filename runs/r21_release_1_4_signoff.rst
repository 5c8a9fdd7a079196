r21: release 1.4's clean make signoff
=====================================

``make signoff THREADS=8`` ran on a fresh clone of 38bffac with build/ a link to an empty folder under /var/cache, from
09:22:54 UTC. It rebuilt the six builds from the sources to GDS and views, ran ``signoff run --record`` on the six
levels one after another with the project's own checks beside them, and then the worst-path and power-by-unit
reports. The six sign-off runs ended at 11:57:06 UTC, about 2 h 34 min after the start; the reports that read
them were still running when this record was written. ``make release`` was not run in this session.

Builds
------

The six builds took about 12 minutes. The released levels' files came out byte for byte as run r18's, and the GDS,
now written without time stamps, hash as r18's did with its time stamps zeroed (run r20). The derivative's base and
ECO came out byte for byte as the development builds of runs r19 and r20:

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
     - 65c81558f7086166 (built by the own checks)
     - 5a5d152417b430bd
     - 6ca33f276e0c76a8
     - c0be0e1a11b31866

The base's route read 0 edges over the adjusted capacity from the router's summary, and the ECO took the same 10 spare
cells, rerouted the same 10 nets and added the same 7 as in run r20, with no router violation.

Sign-off
--------

Each level's sign-off, with ``--record``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - isic
     - SIGNOFF PASS, 28 checks passed
   * - isic_eco
     - SIGNOFF PASS, 29 passed
   * - isic_reset_eco
     - SIGNOFF PASS, 29 passed
   * - isic_900
     - SIGNOFF PASS, 29 passed
   * - isic_compact
     - SIGNOFF PASS, 28 passed
   * - isic_compact_eco
     - SIGNOFF PASS, 29 passed (sign-off runs ended at 11:57 UTC)

The record changed the derivative base's rows of runs/signoff.csv and one row of the ECO level's, whose synthesis has 54,303 cells against 54,743 in run r20. The own checks had built it at their 6 threads and run r20 at 4, and the thread count is the only input that differed, so ``make signoff`` now builds it with the other builds at 8 threads (commit bb1fc2d). The base's rows changed, to the base with spare cells: setup 0.028521 ns
(was 0.043262), hold 0.009884 ns (0.010255), cell area 9,727.12 um2 (9,588.74), power 81.7356 mW (81.5514), wire
length 626,660 um (617,798) and 49,085 timed endpoints (48,909). Every other level's rows stayed as committed.

Own checks
----------

Every own check passed but one. The ECO level's floorplan check stopped on a missing netlist: it ran first among the
ECO's own checks, before its synthesis had been built, and it reads that synthesis for the starting utilization. So
``make signoff`` ended with ``make signoff: FAIL``. Commits bb1fc2d and a6ea9e5 make ``make signoff`` build the
synthesis with the other builds and give the check that prerequisite. The same check, run again on the same build
once the synthesis was there, passed 18 of 18 items, the spare-cell items among them.

The rest passed: the floorplan checks of every level with their failing copies (12 copies failed as they must), scan
shift through every chain of every build, the four-state runs, SLVT shares, the accumulator loops, equivalence of
every synthesis and final netlist with its RTL, banned cells, the open-edge mutants, the reset-order mutants, the
ECO's wiring comparison with the base and its failing copy, and the chain lengths against the base's with their
failing copy.
