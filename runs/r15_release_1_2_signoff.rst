r15: release 1.2 signed off, four levels from a clean checkout
===============================================================

``make signoff THREADS=8`` ran on a fresh clone of 134a2e8 with build/ a link to a new, empty folder under
/var/cache, and then ``make release THREADS=8`` on the same layouts, once each. The locked testbench holds
tb/isic_tb.sv and eco/reset_reg_tests.patch as they are at that commit, with the corrected open-edge step of the
reset_reg run (run r14, design review row G5), and sign-off's lock check compared them (3 of 3 at isic and isic_900,
2 of 2 at the two ECO levels). Sign-off is version 1.6d.

``make signoff`` took 117 min 47 s, ``make release`` 59 min 53 s. Beside the first half of ``make signoff`` the
grade's four extra mutant draws ran one after another at two threads (section "Mutant draws").

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Four builds from the sources to GDS and views (synthesis, layout, GDS merge, timing views, SPEF, SDC)
     - 8 min (14:27:54 to 14:35:54)
   * - ``signoff run --record``, isic
     - 18.8 min
   * - ``signoff run --record``, isic_eco
     - 19.1 min
   * - ``signoff run --record``, isic_reset_eco
     - 18.1 min
   * - ``signoff run --record``, isic_900
     - 16.8 min
   * - The project's own checks of the four builds
     - 37.0 min
   * - ``signoff run --release``, isic
     - 14.5 min
   * - ``signoff run --release``, isic_eco
     - 16.0 min
   * - ``signoff run --release``, isic_reset_eco
     - 14.4 min
   * - ``signoff run --release``, isic_900
     - 14.8 min

The four builds' synthesized netlists, final netlists and final DEFs are byte for byte those of runs r13 and r14.

Verdicts
--------

``make signoff`` (exit 0)::

  SIGNOFF PASS isic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_reset_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``--record`` runs left runs/signoff.csv as committed: every level's rows, the grade's 18 included, came out with
the same values as in run r13.

``make release`` (exit 0), the release bars, under which nothing may be open::

  SIGNOFF PASS isic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_reset_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each level's figures with runs/signoff.csv and passed 20 of 20 at every level, the grade's
included: no recorded figure moved and none was left unmeasured.

The grade
---------

Sign-off of ``isic_900`` at 1.111 ns on the updated kit, from its report in build/signoff/isic_900:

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

Worst setup path at SS in func (timing/func/SS/setup.rpt, cut to its summary)::

  Startpoint: s_dec_first_tvalid (input port clocked by clk)
  Endpoint: u_first_port.skid_data[18]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
    0.2859 ^ u_engine.g_stage[7].u_stage.g_flops.u_delay.line[9][2]$_DFFE_PP_/CLK   (input delay reference pin)
    0.6000    0.8859 v input external delay
                       1.2936   data arrival time
   -0.0350    1.3283   clock uncertainty
   -0.0193    1.3089   library setup time
                       1.3089   data required time
                       0.0153   slack (MET)

Worst hold path at FF in func (timing/func/FF/hold.rpt, cut to its summary)::

  Startpoint: u_engine.g_stage[3].g_twiddle.u_cmul.digits_im[21]$_DFF_P_
  Endpoint: u_engine.g_stage[3].g_twiddle.u_cmul.digits_re[7]$_DFF_P_
  Path Group: clk
    0.0080    0.1781   clock uncertainty
   -0.0195    0.1585   clock reconvergence pessimism
    0.0072    0.1657   library hold time
              0.1657   data required time
             -0.1754   data arrival time
              0.0097   slack (MET)

Static IR drop (ir/VDD.log and ir/VSS.log)::

  Net              : VDD
  Total power      : 8.80e-02 W
  Supply voltage   : 7.00e-01 V
  Worstcase IR drop: 1.68e-02 V
  Percentage drop  : 2.40 %
  Net              : VSS
  Worstcase IR drop: 1.33e-02 V
  Percentage drop  : 1.90 %

Power on the sustained workload at the typical corner and 900 MHz (the report's power figures, in mW): total 87.96,
sequential 11.85, combinational 5.73, clock network 5.02, macros 65.38 by the Liberty of their typical views (an
estimate), leakage 2.38; internal 53.89 and switching 7.70. The workload takes 133.6 us. The integration notes'
tables by kind and by unit, from ``make grade-power-by-unit`` in this run, are unchanged from run r13.

Other figures of the grade's report: clock-pin slew at most 27.7 ps at TT, clock skew 23.8 ps, port skew at most
10.1 ps, clock latency at SS 263 ps; 55,360 synthesized cells, 64,280 placed cells with 11,217 registers, 9,693 um2 of
cell area, 57.05% utilization placed, 626,113 um of wire and 653,316 vias; wire capacitance 109.7 pF; router and drc
violations 0; coverage 98.01% of lines and 96.94% of branches; mutants 26 of 30 and 20 of 20 in control; gate
simulation 24 of 24; the frozen check 7 of 7 against release 1.1's final DEF.

Own checks
----------

Every check of the project passed on all four builds (``make signoff`` exit 0). On the grade:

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
       (inverted); 11,217 of 11,217 scan flops on a chain
   * - Four-state run of the final netlist
     - pass
   * - SLVT share
     - 5.5% synthesized (3,018 of 55,360), 8.5% final (5,460 of 64,280)
   * - Accumulator loop
     - one-cycle loop, 734.2 ps of slack at 1.111 ns
   * - Banned cells
     - 0 in the synthesis, the final netlist and the layout
   * - Equivalence with the grade's RTL
     - synthesized netlist and final netlist proved equal

The open-edge mutants (``make open-edge-mutants``) gave the same result as in run r14: the unchanged patched copy
passes at 1.25 and 1.111 ns with the pairs printed there, ``open_edge_early`` fails at 1.25 ns (8 edges, expected 9)
and at 1.111 ns on pair 3 (7, expected 9), and ``open_edge_late`` fails at 1.25 ns (10, expected 9) and at 1.111 ns
(10, expected 8).

Mutant draws
------------

Sign-off's own draw of the grade ran in ``make signoff``. Seeds 1 to 4 ran on a second clone of 134a2e8, whose build
folder held only the grade's source copy and the kit copy, with ``signoff run signoff/isic_900.toml --only mutants
--seed N -j 2`` and an output folder for each:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
     - Wall time
   * - default (sign-off's own draw)
     - 26 of 30
     - 20 of 20
     - 9, 17, 24, 29
     - 8.5 min, in the whole run
   * - seed 1
     - 26 of 30
     - 20 of 20
     - 1, 13, 16, 29
     - 10.6 min
   * - seed 2
     - 26 of 30
     - 16 of 20
     - 6, 15, 16, 29, 97, 102, 103, 105
     - 12.6 min
   * - seed 3
     - 27 of 30
     - 19 of 20
     - 11, 19, 29, 109
     - 9.6 min
   * - seed 4
     - 27 of 30
     - 20 of 20
     - 8, 22, 25
     - 8.9 min

These are the figures and survivors of the released levels' draws (runs r10, r11 and r14). The mutant list of each
of seeds 1 to 4 was compared line by line with that draw's list on release 1.1's patched copy in run r14: the same
mutants with the same verdicts, and only the testbench run named as catching some mutants differs. No draw is below
the bar, and every survivor is one that the specification's Verification section already argues equivalent.

CI (``.ci/run``) on a clean clone of 4476ddb, the commit of these records, with HOME unset and THREADS=8, passed all
21 steps in 1,005 s.

Not run or not checked
----------------------

The drc check judged 109 of the 544 windows of each die, drawn by sign-off. Power is at the typical corner only, and
the macros' parts of it are estimates; the SRAMs have typical timing views only, so paths through them are estimates
too. The six gcell edges of the grade over the global router's adjusted capacity, one track each with free tracks
(run r12), stay in signoff/pending under route_overflow with the frozen build's three; detailed routing is clean.
