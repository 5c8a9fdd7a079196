r08: release 1.0, make signoff from a clean checkout
====================================================

``make signoff`` ran on a clean checkout of f6419ab with build/ empty, 8 threads, and took 1 h 17 min in all.
It rebuilt both builds from synthesis to GDS with their views, signed off both levels with ``--record``, and ran the
project's own checks. Every figure equals that of r07, and runs/signoff.csv came out unchanged.

Frozen build (``signoff run signoff/isic.toml --record``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 69 s
  PASS  size         2 of 2 items passed, 83 s
  PASS  structure    7 of 7 items passed, 92 s
  PASS  design       14 of 14 items passed, 99 s
  PASS  grid         7 of 7 items passed, 151 s
  PASS  bench        16 of 16 items passed, 157 s
  PASS  coverage     3 of 3 items passed, 267 s
  PASS  crossings    5 of 5 items passed, 291 s
  PASS  equiv        6 of 6 items passed, 301 s
  PASS  electrical   13 of 13 items passed, 437 s
  PASS  parasitics   3 of 3 items passed, 439 s
  PASS  slack        36 of 36 items passed, 448 s
  PASS  corners      11 of 11 items passed, 459 s
  PASS  macros       31 of 31 items passed, 495 s
  PASS  lvs          7 of 7 items passed, 669 s
  PASS  exceptions   3 of 3 items passed, 982 s
  PASS  constrained  19 of 19 items passed, 983 s
  PASS  clocks       16 of 16 items passed, 984 s
  PASS  sdc          23 of 23 items passed, 984 s
  PASS  routing      6 of 6 items passed, 1036 s
  PASS  power        4 of 4 items passed, 1048 s
  PASS  gatesim      24 of 24 items passed, 1153 s
  PASS  ir           2 of 2 items passed, 1323 s
  PASS  mutants      2 of 2 items passed, 1370 s
  PASS  drc          3 of 3 items passed, 1383 s
  PASS  rtl          7 of 7 items passed, 1712 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS isic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO build (``signoff run signoff/isic_eco.toml --record``)::

  PASS  slack        36 of 36 items passed, 291 s
  PASS  frozen       9 of 9 items passed, 359 s
  PASS  clocks       16 of 16 items passed, 817 s
  PASS  drc          3 of 3 items passed, 1413 s
  PASS  ir           2 of 2 items passed, 1572 s
  SIGNOFF PASS isic_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of both levels are in the README's targets table and the integration notes. Sign-off's notes in this run
say what each check left out: the drc deck ran on 109 of the die's 544 windows in each build, the SRAMs have typical
timing views only and no layout, so paths, power and drop through them are estimates, and rtl and equiv compare the
netlists with ``scan_en`` at 0. The project's own checks all passed:


.. code-block:: text

  check_floorplan: 13 passed, 0 failed
  scan flops on a chain: 11214 of 11214, PASS
  macro enables in shift: shift macros 18 of 18 enables 0 edges 69510 cycles 3310 PASS
  SLVT share: PASS, 4.4% against at most 35%
  accumulator loop: PASS, worst slack 888.0 ps at u_convolver.g_lane[0].u_mac.acc_im[31]$_DFFE_PP_
  equivalence: PASS
  XCHECK PASS
  banned cells: PASS, build/isic_eco/final.v
  banned cells: PASS, build/isic_eco/final.def
  timing_paths: PASS (SS and FF, both builds)

``make signoff`` exited 0 after 1 h 17 min. The global router's count of edges over the adjusted capacity is still 3
(signoff/pending). The worst paths and the clock tree are as in r07.
