r18: release 1.3, the area-reduced derivative, five levels from a clean checkout
=================================================================================

``make signoff THREADS=8`` ran on a fresh clone of 5b39840 with build/ a link to a new, empty folder under
/var/cache, and then ``make release THREADS=8`` on the same layouts, once each. Sign-off is version 1.6d. The lock
in the repository matched the one handed over, the derivative's locked limits included. The build inputs of 5b39840
are those of 4d9d759; the commits between them add records and documents only.

An earlier run of the same inputs, r17 on a fresh clone of 4d9d759, ended ``make signoff`` with ``SIGNOFF PASS`` at
all five levels (28, 29, 29, 29 and 28 checks passed) in 138 min 51 s, and its ``--record`` run added the derivative's
rows of runs/signoff.csv that commit aca3973 holds. Its ``make release`` had passed ``isic`` (29) and ``isic_eco``
(30) when the machine was shut down; the run ended there and its build folder and logs were lost with the machine.
Run r18 is the release run.

``make signoff`` took 133 min 29 s (exit 0, 01:41:12 to 03:54:41 UTC, at most 13.7 GB resident), ``make release``
78 min 25 s (exit 0, 03:54:41 to 05:13:06 UTC, at most 14.3 GB resident).

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Five builds from the sources to GDS and views (synthesis, layout, GDS merge, timing views, SPEF, SDC)
     - 10.5 min (01:41:12 to 01:51:42)
   * - ``signoff run --record``, isic, isic_eco, isic_reset_eco, isic_900 and isic_compact
     - 81.7 min in all, 15 to 17 min each after isic (isic_eco ended at 02:24:26, isic_reset_eco at 02:41:27,
       isic_900 at 02:58:26, isic_compact at 03:13:27)
   * - The project's own checks of the five builds
     - 41.2 min (to 03:54:41)
   * - ``signoff run --release``, isic, isic_eco, isic_reset_eco, isic_900 and isic_compact
     - 17.5, 15.9, 14.2, 14.2 and 16.4 min (the last ended at 05:12:54)

The inputs that the four released levels' content keys name are unchanged since commit 134a2e8 of run r15: a
``git diff`` between the two commits over the 80 project files that those keys list is empty, and the recipes of their
stages are unchanged (the Makefile and tools/tools.mk only gained the derivative's rules). Their recorded figures did
not move: the ``--record`` runs left all of runs/signoff.csv as committed, the derivative's 18 rows from run r17
included. ``make compact-picture`` on this build gave doc/isic_compact_layout.png byte for byte as committed from run
r17. The netlists and layouts of this run, by the first 16 hex digits of their sha256, for later comparison:

.. list-table::
   :header-rows: 1

   * - Build
     - synth.v
     - final.v
     - final.def
     - final.gds
   * - isic
     - 269393e49726d38b
     - 68a8dab34ee34767
     - 7ac5e8ec815f89fe
     - ecc70131f680859c
   * - isic_eco
     - none (the frozen build's routed database after the kit ECO)
     - 46c044b2d98f4200
     - dad307303196fc64
     - ab32de6b383451f2
   * - isic_reset_eco
     - 705dbc1271187f01
     - ad1bf61d9204a40c
     - e8e392c047758ac3
     - dbb54733e5add3ae
   * - isic_900
     - aa067aa4b08f6b6e
     - abcefd29f8bf5bd8
     - c867f8630606ea5c
     - 7501a2d41e0c449e
   * - isic_compact
     - db0800f4aaed95be
     - 655cfa787c30ff52
     - 65ed6f18342a8284
     - 67f73696c2535c83

Verdicts
--------

``make signoff`` (exit 0)::

  SIGNOFF PASS isic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_reset_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``--record`` runs left every row of runs/signoff.csv as committed, the four released levels' and the derivative's.

Every one of the project's own checks passed on all five builds. On the derivative (``make compact-checks``): the
floorplan check with 14 of 14 items, among them the outline (285.12 x 142.56 um, aspect 2.000), the starting
utilization (65.04% against 65.0%, 26,435.3 um2 of cells and macros), the fixed outline and the released pin order of
all 269 pins; the same check failing ``outline_frozen`` on a copy of the placed layout 0.27 um taller and ``pin_order``
on a pin order with ``s_tap_tdata[0]`` moved, as it must; scan shift through all eight chains (11,217 of 11,217 scan
flops, all 18 macros disabled in shift); the four-state run (``XCHECK PASS``); SLVT 4.3% of the synthesized netlist
(2,360 of 54,807) and 5.1% of the final one (3,253 of 64,202); the accumulator loop at +883.9 ps; no banned cell in
synthesis, netlist or DEF; and the synthesized and final netlists proved equal to the RTL. The open-edge mutants failed
the reset_reg run at 1.25 and 1.111 ns as in run r15.

``make release`` (exit 0), the release bars, under which nothing may be open::

  SIGNOFF PASS isic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_reset_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed its 20 items at each level: every recorded figure of runs/signoff.csv was found unchanged.
The derivative's figures line from its release run::

  figures: bench_macs=2 bench_symbol_cycles=16287 bench_loop_cycles=16310 synth_cells=54807 die_area_um2=42513
  core_area_um2=40647 cell_area_um2=9588.7 wire_length_um=6.178e+05 power_mw=81.551 period_ns=1.25
  setup_slack_ns=0.043262 hold_slack_ns=0.010255 timed_endpoints=48909 exceptions=8 excepted_endpoints=296
  max_delays_ns=1.25 symbol_cycle_margin=97 decision_loop_margin=686

The derivative
--------------

Sign-off of ``isic_compact`` at 1.25 ns on the updated kit, from its report in build/signoff/isic_compact:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - SS
     - +43.3 ps
     - +26.9 ps
     - +1,008.1 ps
     - +26.9 ps
   * - TT
     - +239.4 ps
     - +16.7 ps
     - +1,096.5 ps
     - +16.7 ps
   * - FF
     - +312.5 ps
     - +10.3 ps
     - +1,142.3 ps
     - +10.3 ps

Other figures: die 289.44 x 146.88 um (42,512.9 um2, within the goals of 42,490 to 42,540 um2, 289.39 to 289.49 um
and 146.83 to 146.93 um), core 40,646.7 um2; 64,202 placed cells, 54,807 synthesized (sign-off's count, buffers and
ties aside: 54,739), 11,217 registers; 9,588.7 um2 of cells, 69.47% placed utilization; 617,798 um of wire and 661,772
vias, 111.6 pF of wire capacitance; router violations 0; clock latency 315 ps at SS, clock skew 41 ps, port-register
spread 25.6 ps, clock-pin slew at most 32.0 ps at TT; static drop 1.27% (8.9 mV) on VDD and 1.11% (7.8 mV) on VSS, both
at the 32x46 register file at (169.3, 136.5) um, with VDD fed at 99 points and VSS at 108 points of the bump array;
81.55 mW on the sustained workload at TT (internal 48.12, switching 7.08, leakage 2.36, macros 61.44 by their Liberty
views and the specification's figures); bench 12 runs passed, coverage 98.01% of lines and 96.94% of branches, mutants
26 of 30 and 20 of 20 in control (survivors 9, 17, 24 and 29, as at the other levels' default draw), gatesim 24 of 24
runs from three random starts and all ones; 16,287 cycles per symbol (margin 97) and 16,310 in the decision loop
(margin 686); the drc deck ran 258 rules on 87 of the die's 435 windows with no violation. The excerpts below are from
the reports.

Worst setup path at SS (``make compact-timing-paths``, build/isic_compact/reports/timing_paths_SS.txt)::

  Setup, 10 worst (ps)
     slack  arrival  cells    cell    wire    skew  startpoint -> endpoint  largest stage
      43.3   1470.0     30  1129.1     4.6   -17.1  u_engine.g_stage[1].u_stage.out_exponent[0]$_DFF_P_/QN -> u_engine.g_stage[1].g_w16.u_w16.product_p[25]$_DFF_P_/D  cell _088121_ (FAx1_ASAP7_75t_R) 107.4
      44.7   1468.0     31  1126.1     5.6   -17.1  u_engine.g_stage[1].u_stage.out_exponent[0]$_DFF_P_/QN -> u_engine.g_stage[1].g_w16.u_w16.product_p[28]$_DFF_P_/D  cell _088121_ (FAx1_ASAP7_75t_R) 107.4
      46.2   1456.0     36  1115.7     3.9   -17.3  u_engine.g_stage[1].u_stage.out_data[0]$_DFF_P_/QN -> u_engine.g_stage[1].g_w16.u_w16.product_q[29]$_DFF_P_/D  cell u_engine.g_stage[1].u_stage.out_data[0]$_DFF_P_ (SDFHx1_ASAP7_75t_SL) 56.0

Worst hold path at FF (timing_paths_FF.txt)::

  Hold, 5 worst (ps)
     slack  arrival  cells    cell    wire    skew  startpoint -> endpoint  largest stage
      10.3    207.1      1    30.2     0.2     5.6  u_engine.g_stage[9].u_stage.out_data[0]$_DFF_P_/QN -> u_engine.g_stage[9].u_stage.out_data[9]$_DFF_P_/SI  cell u_engine.g_stage[9].u_stage.out_data[0]$_DFF_P_ (SDFHx1_ASAP7_75t_SL) 30.2
      10.3     61.6      2    27.6     0.8       -  reg_addr[6] -> u_reg_port.addr_held[6]$_DFFE_PP_/D  cell _077055_ (AO32x1_ASAP7_75t_R) 14.8

Static drop (build/signoff/isic_compact/report.json, check ir)::

  drop/VDD  1.2713 % (at most 2.5), 8.9 mV at u_engine.g_stage[6].u_stage.g_regfile_small.u_delay.u_line.g_32x46.u_macro (169.33, 136.464)
  drop/VSS  1.1129 % (at most 2.5), 7.79 mV at u_engine.g_stage[6].u_stage.g_regfile_small.u_delay.u_line.g_32x46.u_macro (169.33, 135.696)

Power by unit (``make compact-power-by-unit``, build/isic_compact/reports/power_by_unit.rst):

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - Sequential cells
     - 10.60
   * - Combinational cells
     - 5.27
   * - Clock network
     - 4.24
   * - Macros, Liberty power of the typical views (estimate)
     - 37.44
   * - Macros, the specification's macro power (estimate)
     - 24.00
   * - Total
     - 81.55
   * - of which leakage
     - 2.36

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (mW)
     - Macros, Liberty (mW)
     - Macros, specification (mW)
     - Total (mW)
   * - Transform engine
     - 8.29
     - 23.71
     - 12.00
     - 44.01
   * - Sample buffer
     - 2.60
     - 9.15
     - 10.00
     - 21.75
   * - Convolver
     - 2.58
     - 4.57
     - 2.00
     - 9.15
   * - Tone output
     - 1.68
     - 0.00
     - 0.00
     - 1.68
   * - Sequencer
     - 0.11
     - 0.00
     - 0.00
     - 0.11
   * - Registers and ports
     - 0.60
     - 0.00
     - 0.00
     - 0.60
   * - Clock tree (clkbuf_*, clkload*, macro_clock_buffer_*)
     - 4.24
     - 0.00
     - 0.00
     - 4.24
   * - Other (scan enable tree, cells reaching no unit)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Total
     - 20.11
     - 37.44
     - 24.00
     - 81.55

CI
--

CI (``.ci/run``) on a clean clone of 654ee7f, the commit that opens the README with this run (its build inputs are
those of 5b39840), with HOME unset, build/ a link to an empty folder and the default of 8 threads, passed all 26
steps in 478 s (7 min 58 s, 05:16:26 to 05:24:24 UTC) on an otherwise idle machine, against the requirements' aim of
20 minutes (1,200 s, review row C4). Step times as the log gives them, in order of the groups that run side by side
after the unit checks (model 3 s, engine unit 8 s, datapath unit 27 s, four-state 0 s) and the source copies (22 s):

* function checks: function 208 s, known misses 88 s
* the source copies' checks: release 1.1 48 s, grade 42 s
* isic's flow: place 45 s, placed-design check 34 s, equivalence 27 s, early check 119 s, floorplan 12 s, SLVT 1 s,
  accumulator loop 2 s, scan shift 84 s
* the grade's flow, then the derivative's: grade place 47 s, placed-design check 34 s, early check 122 s; derivative
  place 32 s, placed-design check 34 s, floorplan 10 s, moved outline 10 s, changed pin order 12 s, early check 114 s

The last group is the longest, about 415 s, of which the derivative's steps take about 212 s. The earlier CI run on
a clean clone of 4d9d759 (run r17's commit) passed the same 26 steps in 610 s beside other work on the machine.
