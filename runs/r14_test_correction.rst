r14: release 1.2's test correction, the open-edge step at the clk phase where the read is handled
==================================================================================================

The reset_reg run's open-edge step held the 900 MHz grade open in run r13 (review row G5). This run corrects the
step, shows it failing on two hand-made mutants, and repeats sign-off's function checks at the four levels. All
sign-off runs below ran on a clean clone of main at d386e2d (the step in a265ab9, the pending rows dropped in
d386e2d), with build/ an empty cache folder in which ``make`` had rebuilt the four builds to GDS and views from
committed files, at 8 threads. The clone's synthesized netlists, final DEFs and final netlists came out byte for byte
as in run r13; the GDS files differ from run r13's only in the date stamps of their library and structure records. The
clean ``make signoff`` and ``make release`` of release 1.2 were not run here.

The change
----------

a265ab9 changes ``timed_read`` and ``reg_reset_open_edge`` in tb/isic_tb.sv, with their comments, and adds what the
step needs beside them: seven constants, two phase functions and one task that waits for an edge at a phase
(106 lines added, 11 removed). eco/reset_reg_tests.patch changes only in one line of context, the old comment of
``timed_read`` that its first hunk ends on, and in the offsets of six hunk headers (7 lines added, 7 removed). The
copy that the patches give (release 1.1's testbench) differs from the old one in this step alone, and its RTL and
tb/misses.txt are unchanged. The diff of the two patched copies, old and new::

  --- old/tb/isic_tb.sv
  +++ new/tb/isic_tb.sv
  @@ -1665,14 +1665,67 @@
       check_pass(symbols * 40000);
     endtask
   
  -  // reg_clk edges from a read request to its acknowledge, the request raised with the end of a reset or from idle
  -  task automatic timed_read(input bit after_reset, output int edges);
  -    @(posedge reg_clk);
  +  // The open edge of the register port (interface specification, "Register-port reset alone"). After a reset,
  +  // reg_req is ignored up to the fourth rising edge of reg_clk at which reg_rst_n is high, and a request that is high
  +  // at that edge is handled as one raised just before it. So with the core side idle, a read raised with the end of a
  +  // reset is acknowledged exactly three reg_clk cycles later than the same read raised from idle at the clk phase at
  +  // which it is handled: that of the third rising edge of reg_clk after the one it is raised with. The clk phase of a
  +  // request is the time from the last rising edge of clk to the rising edge of reg_clk after which the request goes
  +  // up, as a fraction of the clk period. The step measures both clock periods from their edges and finds every edge
  +  // that it uses from them. Three reg_clk periods are 12.0 clk periods at 1.25 ns but 13.5 at 1.111 ns, so at 900 MHz
  +  // the edge at which the request is handled meets clk about half a period away from the one it is raised with.
  +  // Each pair first raises the tested read with the end of a reset, aimed to within OPEN_EDGE_AIM at one of
  +  // OPEN_EDGE_PAIRS phases spread evenly from OPEN_EDGE_FIRST_PHASE, so that the pairs include phases half a clk
  +  // period apart at any core period. It then raises the reference read from idle at the first reg_clk edge, after
  +  // OPEN_EDGE_SETTLE_EDGES edges of idle, whose clk phase is within OPEN_EDGE_PHASE_TOLERANCE of a clk period (2.5 ps
  +  // at 1.25 ns) of the phase at which the tested read is handled. The step fails if the aimed edge or the reference
  +  // edge does not come within OPEN_EDGE_SEARCH_EDGES edges of reg_clk; the bench's reg_clk edges come to within the
  +  // tolerance of any clk phase within 625 edges at 1.25 ns and within 280 at 1.111 ns.
  +  localparam int OPEN_EDGE_PAIRS = 4;
  +  localparam real OPEN_EDGE_FIRST_PHASE = 0.125;
  +  localparam real OPEN_EDGE_AIM = 0.05;
  +  localparam real OPEN_EDGE_PHASE_TOLERANCE = 0.002;
  +  localparam int OPEN_EDGE_SETTLE_EDGES = 8;
  +  localparam int OPEN_EDGE_SEARCH_EDGES = 2000;
  +  localparam int OPEN_EDGE_HANDLED = 3;
  +
  +  // The clk phase of a time, from a rising edge of clk and the clk period
  +  function automatic real clk_phase(input realtime at, input realtime clk_edge, input realtime clk_period);
  +    real cycles;
  +    cycles = (at - clk_edge) / clk_period;
  +    return cycles - $floor(cycles);
  +  endfunction
  +
  +  // The distance between two clk phases, either way round, as a fraction of the clk period
  +  function automatic real phase_distance(input real a, input real b);
  +    real difference;
  +    difference = a - b;
  +    difference = difference - $floor(difference);
  +    return difference > 0.5 ? 1.0 - difference : difference;
  +  endfunction
  +
  +  // Waits for the first rising edge of reg_clk, after OPEN_EDGE_SETTLE_EDGES edges, such that the clk phase a time
  +  // ahead of it is within tolerance of phase; found is low if no such edge comes within OPEN_EDGE_SEARCH_EDGES edges.
  +  task automatic edge_at_phase(input real phase, input real tolerance, input realtime ahead, input realtime clk_edge,
  +                               input realtime clk_period, output bit found);
  +    found = 1'b0;
  +    for (int searched = 1; searched <= OPEN_EDGE_SEARCH_EDGES && !found; searched++) begin
  +      @(posedge reg_clk);
  +      found = searched > OPEN_EDGE_SETTLE_EDGES
  +              && phase_distance(clk_phase($realtime + ahead, clk_edge, clk_period), phase) <= tolerance;
  +    end
  +  endtask
  +
  +  // reg_clk edges from a read request to its acknowledge. The task starts at a rising edge of reg_clk. From idle the
  +  // read is raised with that edge; after a reset, reg_rst_n falls just before the next edge and the read is raised
  +  // with the end of the reset, REG_RESET_CYCLES edges later. request_edge is the time of the edge it is raised with.
  +  task automatic timed_read(input bit after_reset, output int edges, output realtime request_edge);
       if (after_reset) begin
         #(2.0 * REG_HALF_NS - EDGE_LEAD_NS);
         reg_rst_n = 1'b0;
         repeat (REG_RESET_CYCLES) @(posedge reg_clk);
       end
  +    request_edge = $realtime;
       #(DRIVE_NS);
       reg_rst_n = 1'b1;
       reg_we = 1'b0;
  @@ -1692,17 +1745,59 @@
       end
     endtask
   
  -  // The port opens at a fixed edge after a register-port reset, three cycles after an idle request would be taken.
  +  // The port opens at a fixed edge after a register-port reset, three cycles after an idle request at the clk phase
  +  // at which it is handled would be taken. Each pair prints the phases of the tested request, of the edge at which it
  +  // is handled and of the reference read, and the edges that each read took.
     task automatic reg_reset_open_edge();
  +    realtime clk_edge;
  +    realtime clk_period;
  +    realtime reg_edge;
  +    realtime reg_period;
  +    realtime request_edge;
  +    real aim;
  +    real phase;
  +    real handled_phase;
  +    real reference_phase;
       int idle_edges;
       int reset_edges;
  -    timed_read(0, idle_edges);
  -    timed_read(1, reset_edges);
  -    $display("read from idle: %0d edges, read raised with the end of a register-port reset: %0d edges", idle_edges,
  -             reset_edges);
  -    if (reset_edges != idle_edges + 3) begin
  -      fail($sformatf("read raised with the end of a register-port reset took %0d edges, expected %0d", reset_edges,
  -                     idle_edges + 3));
  +    bit found;
  +    @(posedge clk);
  +    clk_edge = $realtime;
  +    @(posedge clk);
  +    clk_period = $realtime - clk_edge;
  +    @(posedge reg_clk);
  +    reg_edge = $realtime;
  +    @(posedge reg_clk);
  +    reg_period = $realtime - reg_edge;
  +    $display("open edge: clk period %.3f ns, reg_clk period %.3f ns", clk_period, reg_period);
  +    for (int pair = 0; pair < OPEN_EDGE_PAIRS; pair++) begin
  +      // the tested read, started at an edge whose request edge comes at the aimed phase
  +      aim = OPEN_EDGE_FIRST_PHASE + real'(pair) / real'(OPEN_EDGE_PAIRS);
  +      edge_at_phase(aim, OPEN_EDGE_AIM, REG_RESET_CYCLES * reg_period, clk_edge, clk_period, found);
  +      if (!found) begin
  +        fail($sformatf("no reg_clk edge within %0d edges starts a read after a reset at clk phase %.3f",
  +                       OPEN_EDGE_SEARCH_EDGES, aim));
  +        continue;
  +      end
  +      timed_read(1, reset_edges, request_edge);
  +      phase = clk_phase(request_edge, clk_edge, clk_period);
  +      handled_phase = clk_phase(request_edge + OPEN_EDGE_HANDLED * reg_period, clk_edge, clk_period);
  +      // the reference read from idle, at the first edge with the phase at which the tested read is handled
  +      edge_at_phase(handled_phase, OPEN_EDGE_PHASE_TOLERANCE, 0.0, clk_edge, clk_period, found);
  +      if (!found) begin
  +        fail($sformatf("no reg_clk edge within %0d edges has the clk phase %.4f of the read after a reset",
  +                       OPEN_EDGE_SEARCH_EDGES, handled_phase));
  +        continue;
  +      end
  +      timed_read(0, idle_edges, request_edge);
  +      reference_phase = clk_phase(request_edge, clk_edge, clk_period);
  +      $display("open edge: read raised with the end of a register-port reset at clk phase %.4f, handled at %.4f, %s",
  +               phase, handled_phase, $sformatf("read from idle at %.4f: %0d edges from idle, %0d after the reset",
  +                                               reference_phase, idle_edges, reset_edges));
  +      if (reset_edges != idle_edges + 3) begin
  +        fail($sformatf("read raised with the end of a register-port reset at clk phase %.4f took %0d edges, %s %0d",
  +                       phase, reset_edges, "expected", idle_edges + 3));
  +      end
       end
     endtask
   

What the step checks
--------------------

A request that is high at the fourth rising edge of ``reg_clk`` after a register-port reset is handled as one raised
just before it (interface specification, "Register-port reset alone"), so the read raised with the end of the reset
is acknowledged at the same edge as a read from idle raised after the third edge. Three periods of the bench's
5.002 ns ``reg_clk`` are 12.0 ``clk`` periods at 1.25 ns and 13.5 at 1.111 ns. At 900 MHz the third edge therefore
meets ``clk`` half a period away from the edge of the read after the reset.

A probe on a copy of release 1.1's patched bench (not committed) took the reference read at the tested request's own
phase, as a first version of the step did, with 50 tested phases 0.02 apart and a tolerance of 0.2%. At 1.25 ns
every read after a reset took 9 edges and every reference 6, three more at all 50 phases. At 1.111 ns (the bench's
``clk`` runs at 1.112 ns, since its time precision is 1 ps) no phase gave three more:

=========================  =====================  ==========================  ==============
Tested phases              Reads from idle        Reads after the reset       Difference
=========================  =====================  ==========================  ==============
25, from 0.0225 to 0.5009  6 edges                8 edges                     2
25, from 0.5225 to 0.0009  5 edges                9 edges                     4
=========================  =====================  ==========================  ==============

Run r12's probe had printed each read after a reset at the phase of the edge nine periods before its request, not at
the request's own phase, so its reading that reads at equal request phases differ by three edges does not hold. The
committed step takes its reference at that phase on purpose. It measures both
clock periods from their edges, aims the read after a reset at 0.125, 0.375, 0.625 and 0.875 of a clk period (within
0.05), and raises each reference read from idle at the first edge, after 8 edges of idle, within 0.2% of a clk period
of the phase of the third edge after the tested request. It fails if either edge does not come within 2,000 edges.

The pairs
---------

Printed by sign-off's bench (the same at the three released levels at 1.25 ns; the grade at 1.111 ns), as phase of the
read after the reset, phase of its third edge, phase of the reference read, edges from idle and edges after the
reset:

====================  ==========  =========  ==========  =========  =====
Level and period      Tested      Handled    Reference   Idle       Reset
====================  ==========  =========  ==========  =========  =====
isic, isic_eco,       0.0752      0.0800     0.0784      6          9
isic_reset_eco,       0.3264      0.3312     0.3296      6          9
1.25 ns               0.5760      0.5808     0.5792      6          9
\                     0.8256      0.8304     0.8288      6          9
isic_900, 1.111 ns    0.1736      0.6682     0.6700      5          8
\                     0.4218      0.9164     0.9182      5          8
\                     0.6736      0.1682     0.1700      6          9
\                     0.9218      0.4164     0.4182      6          9
====================  ==========  =========  ==========  =========  =====

Both idle latencies of run r12 (5 and 6 edges) are covered at 1.111 ns. The grade's eight gate-level reset_reg runs
(synthesized and final netlists, three random starts and all ones) printed the same four pairs as its RTL. With the step, the
unpatched reset_reg run ends at 39,511 cycles at 1.25 ns against its watchdog of 130,000, and the patched one at
162,552 against 530,000.

Hand-made mutants
-----------------

Two mutants of the register side of release 1.1's patched RTL (tests/mutants): ``open_edge_early`` takes a request at
the third rising edge of ``reg_clk`` at which ``reg_rst_n`` is high (the reset sequencer opens the interface one edge
early and the request register is not held in reset), and ``open_edge_late`` at the fifth (the host side takes the
enable one edge late). ``make open-edge-mutants`` (scripts/open_edge_mutants.sh, commit c61baea) ran reset_reg on the
unchanged copy and on each mutant at both periods::

  PASS  unchanged at 1.25 ns: pass, as it must
  PASS  unchanged at 1.111 ns: pass, as it must
  PASS  open_edge_early at 1.25 ns: fail, as it must
        first error: read raised with the end of a register-port reset at clk phase 0.0752 took 8 edges, expected 9
  PASS  open_edge_early at 1.111 ns: fail, as it must
        first error: read raised with the end of a register-port reset at clk phase 0.6736 took 7 edges, expected 9
  PASS  open_edge_late at 1.25 ns: fail, as it must
        first error: read raised with the end of a register-port reset at clk phase 0.0752 took 10 edges, expected 9
  PASS  open_edge_late at 1.111 ns: fail, as it must
        first error: read raised with the end of a register-port reset at clk phase 0.1736 took 10 edges, expected 8
  open-edge mutants: PASS

The two passing runs printed the pairs of the table above. A failing step stops the run, so each failing run printed
its pairs up to the first that failed. With the error limit raised on a copy, all four pairs of each mutant were:

==================  ========  ==================================================
Mutant              Period    Edges from idle and after the reset, per pair
==================  ========  ==================================================
open_edge_early     1.25 ns   6 and 8, 6 and 8, 6 and 8, 6 and 8
open_edge_early     1.111 ns  5 and 8, 5 and 8, 6 and 7, 6 and 7
open_edge_late      1.25 ns   6 and 10, 6 and 10, 6 and 10, 6 and 10
open_edge_late      1.111 ns  5 and 10, 5 and 10, 6 and 9, 6 and 9
==================  ========  ==================================================

At 1.111 ns the early mutant passes the first two pairs and fails the two half a period away, so a step at one phase
could miss it there. No mutant failed an earlier step of reset_reg. The script fails, as it must, on a comment-only
mutant (both runs pass, "open-edge mutants: FAIL", exit 1) and on a missing source copy.

Sign-off
--------

``signoff run --only lock,design,bench`` at each level, each with its own ``--out``::

  isic            PASS lock 3 of 3, design 14 of 14, bench 16 of 16; SIGNOFF PARTIAL
  isic_eco        PASS lock 3 of 3, design 14 of 14, bench 16 of 16; SIGNOFF PARTIAL
  isic_reset_eco  PASS lock 3 of 3, design 14 of 14, bench 16 of 16; SIGNOFF PARTIAL
  isic_900        PASS lock 3 of 3, design 14 of 14, bench 16 of 16; SIGNOFF PARTIAL

Before d386e2d the grade's run failed bench on its stale row ("nothing fails under the pending row
isic_900:bench:run/test=reset_reg: remove the row"), and the four rows were dropped.

``signoff run --only gatesim,coverage,mutants`` on the grade, on its rebuilt layout, in 404 s::

  PASS  coverage     3 of 3 items passed: lines 98.012 % (1430 of 1459), branches 96.942 % (634 of 654)
  PASS  gatesim      24 of 24 items passed: every run on the synthesized and final netlists, from seed1, seed2,
                     seed3 and ones
  PASS  mutants      2 of 2 items passed: 86.667 % (26 of 30), control 100 % (20 of 20)
  SIGNOFF PARTIAL isic_900 (not signed off): 3 passed

``signoff run --only coverage,mutants`` on release 1.1 (``isic_reset_eco``), in 208 s::

  PASS  coverage     3 of 3 items passed: lines 98.012 % (1430 of 1459), branches 96.942 % (634 of 654)
  PASS  mutants      2 of 2 items passed: 86.667 % (26 of 30), control 100 % (20 of 20)
  SIGNOFF PARTIAL isic_reset_eco (not signed off): 2 passed

Release 1.1's figures are those of run r13 (lines 98.012%, branches 96.942%, 26 of 30 and 20 of 20), and its survivors
are the same four (9, 17, 24 and 29). No recorded figure of a released level moved: bench_macs, bench_symbol_cycles
and bench_loop_cycles came out at 2, 16,287 and 16,310 at every level, as in runs/signoff.csv. The four other draws
(``--seed 1`` to ``4``, mutants only) gave 26, 26, 27 and 27 of 30 and 20, 16, 19 and 20 of 20 at ``isic`` and
the same at ``isic_reset_eco``. At both levels and every seed the survivors are those of the specification's tables of
draws (section "Mutant draws"), so its arguments stand as written.

CI
--

The README's test command passed 21 of 21 steps with HOME unset, at 8 threads, on a clean clone of ca7ca41 in 980 s.
Its grade_function step runs sign-off's lock, design and bench checks on the grade's source copy, as before.

What is left
------------

signoff/pending keeps the project's two rows, route_overflow and reg_reset_commit; the grade has none. Not run here:
the clean ``make signoff`` and ``make release`` of release 1.2, the grade's other sign-off checks (unchanged inputs,
run r13), and the other draws on the grade.
