Design review
=============

The ISI canceller's plan was reviewed against the requirements before design work started, by working concrete cases
through it and recomputing its budgets. A second review covered error and reset cases that the first left open. Each
fault below was shown with a failing case, and the plan was changed as stated. Rows R1 to R13 come from the first review
and S1 to S6 from the second review. The testbench runs and scripts named in the last column cover each case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The tail buffer is one single-port macro. With the next first-pass IFFT draining during the convolution, its
       pick-off writes meet a d read every cycle, and stalling the convolver gives 16,450 cycles a symbol at M = 2
       against 16,384.
     - Serious
     - The engine holds still during the convolution, so only the few pick-off writes pushed out by the first FFT
       inputs meet d reads. They take priority and cost at most four stall cycles, which are budgeted.
     - workload
   * - R2
     - At the FFT start 106 corrections (3,392 bits) are waiting, and nothing holds them.
     - Serious
     - Corrections are subtracted into the head words of the symbol's own slot, eight at a time, and the FFT reads a
       head word only once its corrections are written.
     - workload
   * - R3
     - The next first-pass IFFT never arrives in time to serve as the flush in live traffic. A sequencer that waits
       for it stalls the sample stream for over 2,000 cycles and never releases the last symbol before a gap.
     - Serious
     - IFFTs are taken as their packets are offered, a zero frame flushes when no transform is offered, and each FFT
       is flushed. The live budget (about 24,500 cycles) and the first-pass delay limit are stated.
     - live, backpressure
   * - R4
     - Taps defined at delay Ncp + m subtract an echo at delay 300 on the long-prefix symbol, although it lies inside
       the prefix, and leave that symbol worse than uncorrected.
     - Serious
     - Taps are defined at delay 288 + m, and a long-prefix symbol uses h[m + 64]. The symbol index rides on tuser.
     - workload
   * - R5
     - The throughput limit was written as 12,304 + 8,192/M, 16 cycles looser than required, and the engine latency
       allowed did not fit the engine's own stage count.
     - Serious
     - The limit is 12,288 + 8,192/M, and the exposed latency is budgeted by unit (56 cycles plus the early start).
     - workload (goal ``symbol_cycle_margin``)
   * - R6
     - M was to be chosen from the synthesized cell count. About 2,000 macro inputs with up to five hold buffers each
       would place a 50,000-cell netlist at 60,000 or more.
     - Serious
     - M is set from the placed count including hold buffers and confirmed on the first clock-tree run. Macro clock
       pins hang on the register tree.
     - first placement and clock-tree runs in ``runs/``, early sign-off
   * - R7
     - Channels of 12 um are rows that the stock tap insertion leaves without taps, so placement fails the tap
       distance.
     - Serious
     - Channels are at least 16 um, macros are paired mirror-wise, and channel taps are placed by script and checked
       on every placement.
     - floorplan check, early sign-off
   * - R8
     - With synchronously reset boundary flops, ``rst_n`` falling just before an edge with ``s_smp_tvalid`` high
       still shows tready high, so a sample is counted as delivered and dropped. Tones and ``reg_ack`` fail the same
       way.
     - Serious
     - ``ifc_enable`` closes all tready, tvalid and ``reg_ack`` outputs at an edge before the logic resets (see S2).
     - reset_core, reset_reg, reset_both
   * - R9
     - After ``rst_n`` the first job waits for final decisions of a symbol that never existed, and the loop
       deadlocks. After a mid-packet reset the pairing of decisions with samples shifts for good.
     - Serious
     - A symbol without a predecessor runs with x(n-1) = 0. The symbol index rides on tuser, mismatched packets are
       dropped, and short or long packets are padded or cut. Each case sets a flag.
     - reset_core, errors, order
   * - R10
     - A clock gate that is closed when ``rst_n`` arrives stays closed, and the flops behind it keep stale state.
     - Serious
     - Every clock gate opens while its domain is in reset, and the reset length includes one edge through every
       gate.
     - gate_freeze, four-state
   * - R11
     - An octant of W4096 needs 513 values and the macro holds 512. The second multiplier cannot share the
       single-port macro, and a 32-bit write into a 64-bit word overwrites its neighbour.
     - Minor
     - T[512] and the W256 octant are constants in logic. A twiddle word is written as a pair of register writes.
     - workload, regs
   * - R12
     - A write acknowledged just before a core reset is lost or repeated depending on the clock phase.
     - Minor
     - Four-phase handshake, with one acknowledge per request. The interface specification states the two possible
       outcomes, and the host reads back where it must know.
     - reset_core, regs
   * - R13
     - In shift mode the macro enables come from toggling scan flops and overwrite the twiddle table and the tap sets.
     - Minor
     - The wrappers hold the macro enables low while ``scan_en`` is high, and the tables are reloaded after a scan
       test.
     - scan shift
   * - S1
     - A lost or dropped final-decision packet leaves its symbol waiting for ever and hangs the block.
     - Serious
     - A packet with the next symbol's index marks the current one as lost, and DEADLINE bounds the wait for a packet
       that is not offered. The symbol is left uncorrected and flagged.
     - deadline
   * - S2
     - An asynchronously asserted reset can drop tready inside the source's setup window, and can corrupt the twiddle
       table with a write enable still high while the address clears.
     - Serious
     - Assertion and release are both synchronized. ``ifc_enable`` falls first and the logic resets from the next
       cycle. The twiddle table is kept through a core reset.
     - reset_core, reset_reg, reset_both, four-state
   * - S3
     - With no limit on the final-decision delay, a slow demapper makes the block hold the sample stream, and the live
       budget cannot be checked.
     - Serious
     - The integration notes limit the final delay to 12,000 cycles after the last tone and the first-pass delay to
       14,000 cycles after the last sample.
     - live
   * - S4
     - The early convolution start can read tail differences that are not yet written.
     - Serious
     - A written bit per d word stalls the convolver until the word is written. Pick-off writes take priority, and
       the stalls are budgeted.
     - workload, loop, order
   * - S5
     - A new tap set is not tied to a symbol, so a set that arrives during a symbol applies from an unknown point.
     - Serious
     - ``s_tap_tuser`` names the first symbol that uses the set, which becomes active just before that symbol's
       convolution. A further packet is held while a shadow set waits.
     - workload, errors
   * - S6
     - The index 0 to 13 cannot show a gap of whole slots, so the final decisions of an older symbol can be paired with
       a new one.
     - Serious
     - ``s_smp_tuser[4]`` marks a symbol without a received predecessor, which runs with x(n-1) = 0.
     - errors, reset_core
   * - S7
     - A decision packet that starts and then stops holds the engine and every symbol behind it, because DEADLINE
       bounds only the wait for a packet that has not started.
     - Minor
     - None in the design: the demapper sends a started packet to its end. The interface specification states the
       outcome and lists it as a known limitation, and a core reset ends the wait.
     - deadline (stall phase)

Release 1.1: register-port busy level
-------------------------------------

The register-port ECO of release 1.1 changes the architecture, so it was reviewed in the same way. Rows E1 to E3 come
from a review of the planned change against the requirements and the released design. Rows E4 to E7 come from a
second review, by a reviewer who had no part in the change and got only the requirements and the change as
specified and written in RTL. That review worked ordinary and back-to-back accesses, register-port resets at every
phase of an access (among them a waiting twiddle commit, with the request in the first cycle after the reset), one-edge
and minimum-length pulses, core resets with the busy level high, both resets, random start states, metastability
either way in each synchronizer, and the scan stitching. It found the busy level sound in every case, and found the
four faults below, of which E4 to E6 are older than the change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A separate run for the commit case would be a thirteenth run, which sign-off refuses, and left out of the bench
       it is judged on no netlist. No sign-off run reaches the new logic, because reset_reg resets only during DEADLINE
       accesses, which end well inside the reset. A mutant that removes the busy term survives every run.
     - Serious
     - The patched copy keeps twelve runs. Its reset_reg run makes the access in the first cycle after a reset that
       meets a waiting commit, over a sweep of offsets and wait lengths, and reset_reg_commit and its line in the
       list of misses are dropped from the copy only.
     - reset_reg on the patched RTL, synthesis and final netlist; mutant draws on the patched copy
   * - E2
     - The change adds three flops, but the plan stitched one reg_clk flop, which left a scan flop with an open scan
       input, and the chain checks and scan shift ran only on the earlier builds.
     - Minor
     - Both reg_clk flops join chain 7, first stage ahead of the second, ``core_busy`` joins the nearest clk chain, and
       all three take the scan-enable net. The chain checks run on the ECO's final DEF and the scan shift on its
       netlist.
     - check_floorplan and scan shift on the new build
   * - E3
     - With both the acknowledge and the busy level tested in the idle state, the acknowledge term is redundant (it is
       never high without the busy level), so its mutants are certain survivors.
     - Minor
     - The idle state tests the busy level alone and the acknowledge only while it waits. The interface specification
       carries the argument that a stale acknowledge cannot answer a new request.
     - Mutant draws; the reset sweep of reset_reg
   * - E4
     - At power-up with a write held in the register side's random state, both resets applied together at their
       minimum lengths: the core side leaves reset within 17.5 ns and takes the request before the register side
       clears it after more than 20 ns, so a register holds a written value after both resets.
     - Serious
     - The interface specification requires ``rst_n`` to be released no earlier than ``reg_rst_n`` whenever the two
       overlap, power-up included, and the integration notes repeat it. The register side has then cleared its
       request long before the core takes requests. The RTL is not changed, because the rule costs the modem nothing
       and applies to all three builds.
     - Reasoning; every run's power-up and reset_both release both resets together, as the rule allows
   * - E5
     - The core reset is released in the one ``clk`` period before the register-side reset clears a waiting request.
       The core side takes the request with the held address and data in transit while they are cleared, and performs
       a write that the host never issued.
     - Serious
     - The same release rule excludes the case, since the core side is still in reset while the register side clears
       its request. The alternative, keeping the held address and data through a register-port reset, is left for a
       later freeze.
     - Reasoning; no run releases the core reset first
   * - E6
     - A reset pulse shorter than the minimum gives ``rst`` for one cycle, while the specification counted two
       ``rst`` edges for the clock gates, so it seemed that flops behind a closed gate could keep their state.
     - Minor
     - None in the design. The gate's latch is transparent while the clock is low, so ``rst`` opens it for the edge
       that ends the ``rst`` cycle, at which the flops behind it still see ``rst`` high. The specification, section
       "Clocks and resets", now says so.
     - gate_freeze at the minimum length; a one-cycle pulse with the engine frozen is not run
   * - E7
     - The argument that a stale acknowledge cannot answer a new request counted the synchronizer edges wrongly.
     - Minor
     - Text corrected in the interface specification, section "Register-port busy level".
     - The reset sweep of reset_reg

Release 1.2: 900 MHz grade
--------------------------

The specification's section "Speed grade at 900 MHz" was reviewed against the requirements, the released design's
records and scripts and the sign-off command's checks, by reading only, for faults against the budgets. The port
budgets at the new period, the spread of the port registers, the crossing bounds, hold at the fast corner, scan shift
and the SLVT limit held. The static IR drop was recomputed at about 2.44% at the worst node, under the limit. The four
faults G1 to G4 below were fixed in the plan. G5, a fault of the testbench that the grade's first sign-off showed, was
fixed in release 1.2's test correction (run r14) and signed off with the grade in run r15.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The plan closes setup with SLVT, but the flow's list of cells not to use holds every SLVT cell in placement,
       clock tree and routing, so repair cannot take one (4.4% SLVT at synthesis and 0.6% after layout in the frozen
       build). At 1.111 ns the worst W16 path starts near -115 ps, and every path with less than 139 ps of slack at
       800 MHz fails, the convolver MAC's first stage among them.
     - Serious
     - SLVT is allowed in synthesis and in layout repair for this level only. Placed setup at the slow corner is judged
       at the first placement.
     - Run r12 (first placement and its worst paths); SLVT share of the synthesized and final netlists
   * - G2
     - Synthesis reads the 800 MHz constraints and the installed kit by fixed paths, the common constraints set both
       crossing bounds to 1.25 ns, and placement, clock tree and routing read the installed wire values. The level would
       be built for 1.25 ns on the old capacitance and fail its period and bound limits. Editing the shared files
       instead would change the released levels' content keys and rebuild them.
     - Serious
     - The level has its own constraint set, and synthesis and layout take constraints, kit copy and Vt rule through
       settings whose defaults are the released builds'. The released levels' inputs do not change.
     - Sign-off of isic_900 (sdc, slack); record check of the three released levels in the same ``make signoff``
       (run r13)
   * - G3
     - The floorplan check judges the starting utilization at 53.0 +/- 0.5%, which the larger netlist of a faster
       synthesis would fail with the outline kept (about 190 um2 of cell area left).
     - Minor
     - For this level the check judges the kept outline and macro placement against release 1.1 and reports the
       utilization without judging it.
     - Floorplan check on isic_900, and on a copy of its layout with the outline moved, where it fails (run r13)
   * - G4
     - Halving the budget of clock, reset and test ports in functional mode to 0.555 ns would loosen the locked limit,
       since a port limit is a floor on the constraints' external delay.
     - Minor
     - The budget stays 0.625 ns. Only the core period and the longest crossing bound change.
     - Locked limits of isic_900; sign-off's sdc check
   * - G5
     - The testbench's reset_reg run timed the port's open edge by taking a read from idle nine ``reg_clk`` periods
       before a read raised with the end of a register-port reset, and expected exactly three edges more. With the
       bench's 5.002 ns ``reg_clk`` that offset is 36.01 ``clk`` periods at 1.25 ns but 40.52 at 1.111 ns, so at
       900 MHz the two requests met opposite phases of ``clk`` and the step failed on the grade (run r12). It also
       checked one phase only. A reference read at the tested request's own phase fails too at 1.111 ns, by one edge
       either way at every phase (run r14): the read after the reset is handled as one raised just before the fourth
       edge, and the third edge, whose phase it then takes, is 13.5 ``clk`` periods later.
     - Serious
     - The step measures both clock periods from their edges, raises the read after a reset at four ``clk`` phases a
       quarter period apart, and raises each reference read from idle at the first ``reg_clk`` edge within 0.2% of a
       ``clk`` period of the phase at which the read after the reset is handled; it fails if no such edge comes within
       2,000 edges. The expectation stays exactly three edges more, and each pair is printed. Nothing else in the
       bench changes, and release 1.1's test patch follows in its context only. The interface specification's example
       in "Register-port reset alone" names the phase.
     - Run r14: bench of all four levels; gate simulation, coverage and mutants of isic_900; coverage and mutants of
       isic_reset_eco; two register-side mutants that open the port one edge early and one edge late fail the step at
       1.25 and 1.111 ns. Run r15: ``make signoff`` and ``make release`` of release 1.2 from a clean checkout, with
       bench and gate simulation passing at all four levels and the two mutants failing the step again

Release 1.3: area-reduced derivative
------------------------------------

The specification's section "Area-reduced derivative" was reviewed against the requirements, the released design's
records and scripts and the sign-off command's limits, by reading only, for faults against the budgets. The outline
arithmetic, the die aspect, the fit of the macro rows with the released channel and halo rules, the pin counts per edge,
setup at the slow corner, hold at the slow and fast corners, the clock-pin slew, the SLVT budget, the scan partition and
the limits of both modes held. The four faults C1 to C4 below were fixed in the plan before the level was built. The
derivative's 65% starting utilization departs from the requirements' 53% by design, and the documents show it as the
derivative's own outline.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The outline was to be computed from the level's first synthesis at 65% under a die ceiling of 42,600 um2. With
       0.27 um rows the largest 2:1 core under that ceiling has 528 rows, which holds only up to about 8,000 um2 of
       cells; the grade's synthesis of the same RTL on the same kit gave 8,064 um2, which needs 529 rows and a die of
       289.98 x 147.15 um (42,670 um2). A ceiling and an aspect range would also let a rebuild move the outline by a row,
       with its pins and LEF, unnoticed.
     - Serious
     - The outline is fixed and locked as goals on die width, height and area: core 285.12 x 142.56 um, die
       289.44 x 146.88 um. The floorplan check reports each build's starting utilization against 65%.
     - Sign-off goals of isic_compact; floorplan check, which passes on the level (65.04%) and fails on a copy of its
       placed layout one row taller
   * - C2
     - The released rows do not fit the smaller core: the engine's 42 um macros over the 84 um sample buffers leave a
       band of 16.6 um where the released overflow already sat, and the logic area falls 29% while the wire length falls
       about 10%. Denser M5 and M6 straps over the logic, the plan's first IR fix, add via stacks from M5 to M2, which
       run r05 found to cause the released overflow.
     - Serious
     - The floorplan is redesigned from pin counts and the congestion map, the west input pins keep two tracks each,
       and the grid is strengthened only where the drop map shows it, M5 over the logic kept at its released pitch.
       Any edge left over is listed with its run.
     - Run r16: each floorplan tried with its overflow, worst paths and picture; sign-off routing and ir of the level
   * - C3
     - Laid from the lower-left as in release 1.1, the bump array's VDD columns stop at x = 263.66 um, so the east
       26 um of the die, over the east register files, has no VDD bump: the geometry of the 7.0% drop of run r04. The
       plan's count of 33 bumps also ignored the overhang rule of release 1.1.
     - Serious
     - The array's origin is chosen for the outline: VDD at x = 283.2 - 50 i um, VSS 25 um west of each, six of each
       rail per row, 36 bumps, each midway between two M9 straps of its rail, and the M9 straps placed under them.
     - Sign-off ir of isic_compact; bump array and overhang rule in the integration notes
   * - C4
     - CI took about 1,005 s against the requirements' aim of 20 minutes, and the derivative adds its own synthesis,
       placement, placed-design and floorplan checks and an early check, which at the grade's cost would take it past
       1,200 s.
     - Moderate
     - The derivative shares release 1.1's source copy and function checks, and CI runs its groups of steps side by
       side. CI is measured against 1,200 s.
     - CI time in the run record of release 1.3

Release 1.4: spare-cell base and metal-only ECO
-----------------------------------------------

The specification's sections on the spare-cell base of the derivative and on the metal-only ECO of the reset release
order were reviewed against the requirements, the interface specification, the register port's RTL, the constraints,
the scan stitching and the sign-off command's logic checks, by reading only, for faults at limits, errors and mode
changes. Rows D1 to D7 came from that review and were fixed in the plan before the work started. Rows D8 to D10 were
found while the level was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Blocking the core side on every register-port reset breaks the locked reset_reg run's commit trial, where the
       request still reaches the core at the edge at which release 1.1 takes it, so a register-port reset alone would
       no longer behave as in release 1.1.
     - Serious
     - A flag blocks the core side only where the two resets overlap, set at a ``clk`` edge at which the core reset
       is active and the synchronized ``reg_rst_n`` is low, and cleared when that is high.
     - The locked runs on the patched copy, its synthesis and the ECO's netlist (sign-off bench and gatesim of
       isic_compact_eco); the hand-made mutant that sets the flag on every register-port reset fails reset_reg
       (``make reset-order-mutants``)
   * - D2
     - The new path from the ``reg_rst_n`` pin into ``clk`` could not be signed off with the register port's 2.0 ns
       budget under the crossings' 1.25 ns bound.
     - Serious
     - The derivative's limits give ``reg_rst_n`` the resets' 0.625 ns in functional mode, against each clock that it
       reaches. The ECO level's constraints time the pin against ``reg_clk`` and ``clk`` with that budget, so both of
       its crossings keep the 1.25 ns bound.
     - Sign-off sdc, constrained and slack of both derivative levels; sign-off's early check on the ECO level in CI
   * - D3
     - The fix cannot cover resets that do not overlap: at power-up with ``rst_n`` low from 0 to 10 ns and
       ``reg_rst_n`` low from 20 to 60 ns the core takes a write held in the register side's random state.
     - Serious
     - The claim is made for overlapping resets, and a power-up rule with the least overlap is given in the interface
       specification, section "Reset release order".
     - The new testbench cases on the patched copy, which fail on release 1.1's RTL
   * - D4
     - Two planned mutants (a one-stage synchronizer and one reset by the core reset) are cycle-identical at every
       port with the fix, so no test can catch them.
     - Serious
     - The hand-made mutants change what a port shows: the block removed, the flag set by every register-port reset,
       the flag cleared at the end of the core reset. Synchronizer depth is left to sign-off's crossings check.
     - ``make reset-order-mutants``; sign-off crossings of isic_compact_eco
   * - D5
     - "Every request gets exactly one acknowledge" contradicts the interface specification for a held access taken
       during a register-port reset, and for outputs in the first four cycles after assertion.
     - Minor
     - Only requests raised after the later release are counted, and ``reg_ack`` is not judged in the first four
       ``reg_clk`` cycles after assertion.
     - The new testbench cases
   * - D6
     - Chains end in the northmost band, where the spare flops beside the register port sit, and an ECO that made a
       chain's last flop a synchronizer's first stage would put it on a scan output.
     - Minor
     - No chain ends on a spare flop.
     - Floorplan check of the base and the ECO level, which fails on a copy with a spare flop at a chain's end
       (``make compact-spare-chain-end``); sign-off crossings of isic_compact_eco
   * - D7
     - A synchronizer reset by ``reg_rst_n`` cannot be built from spare scan flops, which have no reset pin.
     - Minor
     - A plain two-flop synchronizer with the pin on the first stage's D, as the released reset synchronizers.
     - Sign-off crossings and equivalence of isic_compact_eco
   * - D8
     - The layout scripts called two of the router's own commands (its wiring check in the finish stage and its
       repair of the routed design in the derivative's route stage), which the project keeps out of flow/.
     - Minor
     - Both commands moved into hooks under tools/. The four released builds' synthesized and final netlists and DEFs
       came out identical to run r18's, and their GDS differed only in the time stamps that the GDS writer put in,
       which it now leaves out.
     - Rebuild of the released levels in run r20, compared with run r18's files
   * - D9
     - The derivative's route stage counted a missing congestion report as no edge over the adjusted capacity, so the
       figure rested on the router writing the report only when some edge is over.
     - Moderate
     - The count is read from the congestion summary of the router's last global route, and the stage stops when
       that summary can't be read.
     - ``scripts/check_route_overflow.sh`` in CI, which refuses empty, missing and garbled copies of the router's
       output
   * - D10
     - With ``reg_rst_n`` timed against both clocks, the shift mode's 2 ns budget for every port left its paths 1.2 ns
       over the crossings' 1.25 ns bound (sign-off slack of a trial ECO in run r20, shift mode only). No design can
       meet both.
     - Moderate
     - In the ECO level's shift constraints ``reg_rst_n`` is held high by case analysis, as the tester holds it
       through a shift. The interface specification states the rule.
     - Sign-off sdc, constrained and slack of isic_compact_eco in shift mode
