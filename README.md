# isic: excess-delay ISI canceller

isic removes the inter-symbol interference that a channel's late echoes leave in one receive antenna of an LTE/NR
handset modem, when the delay spread exceeds the cyclic prefix. For each 4096-point OFDM symbol it remodulates the
demapper's final decisions for the previous symbol and its first-pass decisions for this one by inverse FFT, convolves
up to 128 late channel taps with the difference of the two remodulated tails, subtracts the result from the head of
the received symbol and takes the forward FFT. One shared radix-2^4 single-delay-feedback engine does all three
transforms. The block is flat, in ASAP7 at 800 MHz, with 18 SRAM macros, and the modem holds four of them. A 900 MHz
grade of the same design shortens the decision loop in time, and an area-reduced derivative fits the smaller slot of
the modem's next die.

![Routed layout of the area-reduced derivative, run r18 (make compact-picture)](doc/isic_compact_layout.png)

The 900 MHz grade's layout, run r15, is [doc/isic_900_layout.png](doc/isic_900_layout.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan, of the release 1.1 change, of the 900 MHz grade and
of the area-reduced derivative in [doc/design_review.rst](doc/design_review.rst) and the integration notes, for all
five builds, in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

**Release 1.4 is signed off.** It gives the area-reduced
derivative's base spare cells (`isic_compact`, run r19) and makes the first change of it in metal alone, the ECO build
`isic_compact_eco` (run r20). The ECO removes the rule that `rst_n` be released no earlier than `reg_rst_n`, and it is
the build that the modem's next die takes. A `make signoff` from a fresh clone of 38bffac with build/ empty (run r21)
rebuilt all six levels and gave `SIGNOFF PASS` at each: `isic` (28 checks passed), `isic_eco` (29), `isic_reset_eco`
(29), `isic_900` (29), `isic_compact` (28) and `isic_compact_eco` (29). The released levels' netlists and DEFs came out
identical to run r18's, and their GDS too apart from the time stamps that r18's carried. One own check failed in that
run, for build order only: the ECO's floorplan check ran before the ECO's synthesis existed. The Makefile was fixed
(bb1fc2d, a6ea9e5). On a new machine, a fresh clone of 3d66f97 then rebuilt the six levels, identical to r21's but for
the ECO level's synthesis, which differs at another thread count and serves only sign-off's equivalence checks, and
`make release` passed sign-off's release bars (`signoff run --release`, under which nothing may be open) at all six
levels, with 29, 30, 30, 30, 29 and 30 checks passed and every recorded figure unchanged; the own checks passed beside
it (run r22). The own bench of a core reset during the FFT read and its mutant came after both runs (1d3988a). They have
run in CI and on their own, not within a `make signoff`, and they change no input of sign-off. The figures below come from runs r19 and r20, whose builds r21 and r22 reproduced, beside release 1.3's
(run r18):

| figure | base with spare cells (r19) | ECO build (r20) | release 1.3 (r18) |
|---|---|---|---|
| setup slack at SS, func | +28.5 ps | +28.5 ps | +43.3 ps |
| hold slack at SS and FF | +25.9 ps, +9.9 ps | +25.9 ps, +9.9 ps | +26.9 ps, +10.3 ps |
| static IR drop, worst rail | 1.27% (VDD) | 1.27% (8.9 mV) | 1.27% VDD, 1.11% VSS |
| SLVT share, final (synthesized) | 7.1% (4.3%) | 7.1% (4.4%) | 5.1% (4.3%) |
| placed cells, of which spare | 65,947, 748 (81.5 um2, 0.84% of the cell area) | 65,947, 748 | 64,202 |
| placed utilization | 69.81% | 69.81% | 69.47% |
| global-route edges over the adjusted capacity | 0, read from the router's summary, at placer seed 4 | route of the changed nets only | 0 |
| spare cells used and left | none used | 10 used, 738 left (85 flops) | no spare cells |
| nets rerouted by the ECO | | 10 rerouted, 7 new (sign-off: 17) | |
| changed masks | | V1 to M7 (12); none on M1, the base layers, V7, M8, V8, M9 | |
| power on the workload at TT | 81.74 mW | 81.74 mW | 81.55 mW |

The base's zero overflow rests on one placer draw: 17 of 18 draws of the kept spare arrangement left 1 to 70 gcell
edges over the adjusted capacity at the sample buffers' pin edges, all with free tracks, and seed 4 is the one that
left none (run r19). It also costs about 15 ps of setup against release 1.3.

**Release 1.3 adds the area-reduced derivative `isic_compact`**, release 1.1's function at 800 MHz on a die of
289.44 x 146.88 um, 18% smaller than release 1.1's, for the modem's next die (run r18, commit 5b39840). A
`make signoff` from a fresh clone with build/ empty rebuilt all five levels to GDS and hand-off views and gave
`SIGNOFF PASS` at each: `isic` (frozen build, 28 checks passed), `isic_eco` (kit-updated build, 29), `isic_reset_eco`
(release 1.1, 29), `isic_900` (the 900 MHz grade, 29) and `isic_compact` (the derivative, 28), with every one of the
project's own checks passing. The four earlier levels' build inputs are unchanged since release 1.2, and their
recorded figures did not move. `make release` on the same layouts then passed sign-off's release bars
(`signoff run --release`, under which nothing may be open) at all five levels, with 29, 30, 30, 30 and 29 checks
passed and the record check finding every recorded figure unchanged.

The derivative is release 1.1's patched copy of the RTL synthesized anew at 1.25 ns on the updated kit, with a
floorplan of its own on a fixed outline at 65% starting utilization, which is the derivative's own figure and not the
requirements' 53% (specification, section "Area-reduced derivative"). Its figures, from run r18, beside release 1.1's
(runs r11 and r13):

| figure | area-reduced derivative | release 1.1 |
|---|---|---|
| setup slack at SS (func; shift) | +43.3 ps; +1,008.1 ps | +24.0 ps |
| hold slack at SS and FF | +26.9 ps, +10.3 ps | +33.4 ps, +12.5 ps |
| static IR drop, VDD and VSS | 1.27% (8.9 mV), 1.11% (7.8 mV), at the 32x46 register file | 2.23% (15.6 mV), 1.76% (12.3 mV) |
| clock-pin slew at TT | 32.0 ps at most | 30.7 ps |
| SLVT share, final (synthesized) netlist | 5.1% (3,253 of 64,202); 4.3% at synthesis (2,360 of 54,807) | 0.6% (379 of 64,287) |
| cells | 64,202 placed, 54,807 synthesized, 11,217 registers | 64,287 placed, 54,786 synthesized |
| cell area placed | 9,588.7 um2 | 9,665.2 um2 |
| die | 289.44 x 146.88 um (42,513 um2), its own outline | 319.896 x 162.000 um (51,824 um2) |
| utilization, starting and placed | 65.04% (the derivative's own 65%) and 69.47% | 53.14% and 57.00% |
| global-route edges over the adjusted capacity | none (0 tracks over in the router's congestion summary of the last global route, which the route stage now reads; its rebuild on run r18's database gave the same routed DEF) | 3 (frozen build's layout) |
| power on the sustained workload, TT, macros estimated | 81.55 mW, of which 2.36 mW leakage | 81.25 mW, of which 2.34 mW leakage |
| power by unit | transform engine 44.01 mW, sample buffer 21.75, convolver 9.15, tone output 1.68, registers and ports 0.60, sequencer 0.11, clock tree 4.24 (macros by Liberty and by the specification) | see the integration notes |
| mutants (sign-off's draw) | 26 of 30, 20 of 20 in control | 26 of 30, 20 of 20 |

Six floorplans were tried on the smaller core (run r16): the released rows leave a band of 16.56 um between the sample
buffers and the engine row and overflowed there, and the kept one stacks the engine's first delay lines at the east
edge, opens the channel middles to placement and leaves a 0.288 um gap between stacked macros.

**Release 1.2** (the 900 MHz grade `isic_900`, run r15, commit 134a2e8) and the three earlier levels stay as they
were signed off; run r18 rebuilt them from the same inputs, and their content keys are unchanged.

The grade `isic_900` is release 1.1's patched RTL built anew from synthesis at 1.111 ns on the updated kit, with
release 1.1's outline, pins, pin order, macro placement and M8/M9 grid, so the modem top takes it for a 900 MHz `clk`
and release 1.1 for 800 MHz. Its figures, all from run r15: setup +15.3 ps at SS; hold +30.1 ps at SS and +9.7 ps at
FF; static drop 2.40% (16.8 mV) on VDD and 1.90% (13.3 mV) on VSS; SLVT 8.5% of the final netlist's cells (5.5% at
synthesis); 64,280 placed cells (55,360 synthesized); 53.33% starting and 57.05% placed utilization; 87.96 mW on the
sustained workload at 900 MHz and the typical corner, of which 2.38 mW leakage, with the macros estimated. Its mutants
pass on sign-off's draw and on seeds 1 to 4 with 26, 26, 26, 27 and 27 of 30 and 20, 20, 16, 19 and 20 of 20 in
control, the released levels' figures and survivors.

What stays open is listed in [signoff/pending](signoff/pending) as two items of the project's own that sign-off does
not judge. The first is the design miss `reg_reset_commit` of the frozen and kit-updated builds, which release 1.1,
the grade and the derivative fix: a register-port reset that ends while a TWIDDLE_DATA commit waits lets the next
request through. The testbench run that shows it on those builds is kept and listed in tb/misses.txt. The second is
three gcell edges of the frozen build, and six of the grade, that exceed the global router's capacity after the flow's
layer adjustments by one track each, all with free tracks and with detailed routing clean (runs r05 and r12); the
derivative has none. Run r18 adds nothing to either list. The review of release 1.1 also found that overlapping resets
must release `rst_n` no earlier than `reg_rst_n`, which the interface specification requires of all builds (design
review, rows E4 and E5). The derivative's clock, reset and test pins sit in the channel of the west sample-buffer pair
rather than beside it, since the pin step's test for a channel misses channels whose blockages cover only the pin edges
(specification, section "Area-reduced derivative"); sign-off passes with them there.

History, in short:

- **Release 1.2** (run r15, commit 134a2e8) signed off the grade and the three earlier levels: `SIGNOFF PASS` at all
  four in `make signoff` (28, 29, 29 and 29 checks passed) and in `make release` (29, 30, 30 and 30).
- **Release 1.2's test correction** (run r14) fixed the reset_reg run's open-edge step, which at 1.111 ns compared a
  read after a register-port reset with a read from idle at the opposite phase of `clk` (design review, row G5). The
  step now raises the read after a reset at four phases of `clk` and compares each with a read from idle at the phase
  at which it is handled, as the interface specification's section "Register-port reset alone" states; two
  hand-made register-side mutants that open the port one edge early and late fail it (`make open-edge-mutants`).
- **Release 1.2's first run** (run r13, commit 509493f) added the grade and left it open on that step alone, with
  every check of timing, layout, equivalence and structure passing; no RTL change was needed.
- **Release 1.1** (commit 24d7585, run r11) is the kit-updated build's routed database after a functional ECO of the
  register port ([flow/reset_eco.tcl](flow/reset_eco.tcl)): a busy level from the core side holds a request after a
  register-port reset until an access in flight ends, which fixes `reg_reset_commit`. Three flops and 22 gates were
  added beside the register port and four gates removed, with every other cell in place and no timing repair; its
  RTL and testbench changes are patches in [eco/](eco/) that make applies to a copy of rtl/ and tb/. It is the
  build for tape-out at 800 MHz.
- **The kit-updated build** is the frozen build's routed database taken through the late kit update by a scripted
  ECO: the update bans the 30 smallest-drive AOI, OAI, XOR2 and XNOR2 cells and raises wire capacitance 12% on M1 to
  M3 and 6% on M4 to M7. The frozen build holds none of the banned cells; the ECO repaired hold with 460 buffers and
  59 resized cells and kept the outline, pins, macros and grid.
- **The frozen build** is the design at RTL freeze (3b7ca40, M = 2, die 319.896 x 162.000 um); its RTL, constraints
  and layout scripts are unchanged since release 1.0 (f6419ab).

The mutants check passes on sign-off's draw with 26 of 30 and 20 of 20 at every level, at its bar in all modules. On
four more draws (seeds 1 to 4) it gives 26, 26, 27 and 27 of 30 and 20, 16, 19 and 20 of 20 on the released RTL, on
release 1.1's patched RTL and on the grade alike. The derivative has release 1.1's RTL and bench; only sign-off's
draw ran on it (run r18), with the same 26 of 30, 20 of 20 and survivors as at the other levels. No draw placed a mutant in the new logic of release 1.1, which
hand-made mutants test instead. Every survivor is argued equivalent in the specification's Verification section,
which has the tables of draws, so the draws at the bar cannot gain margin from tests. The drc check judges a sample of
windows (109 of the die's 544 in each of the first four builds and 87 of the derivative's 435, drawn by sign-off);
the other windows were not checked.

## Targets and results

Figures come from the sign-off runs of run r15 (a `make signoff` from a fresh clone of 134a2e8 with build/ empty),
unless the last column names another source. Those of the three released builds equal runs r11 and r13. The grade is
timed at 1.111 ns against the same limits with the core period and the longest crossing bound at 1.111 ns. The
area-reduced derivative's figures come from run r18 (a `make signoff` from a fresh clone of 5b39840 with build/
empty); its outline is its own, fixed for the smaller slot at 65% starting utilization, not the requirements' 53%. The
ECO build's figures come from run r20, a development run of `signoff run` on its own; the clean runs r21
(`make signoff`) and r22 (`make release`) gave the same sign-off figures, but for the count of the ECO level's
synthesis (54,303 cells against 54,743), which differs with the synthesis's thread count. Its base with spare cells is
in the status above (run r19).

| target | limit | frozen build | kit-updated build | release 1.1 | 900 MHz grade | area-reduced derivative (release 1.3) | ECO build (release 1.4) | from |
|---|---|---|---|---|---|---|---|---|
| setup at SS, every mode | 1.25 ns (grade 1.111 ns), 35 ps uncertainty, 5% OCV | +29.3 ps | +24.0 ps | +24.0 ps | +15.3 ps | +43.3 ps | +28.5 ps | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +10.3 ps (FF), +32.4 ps (SS) | +12.4 ps (FF), +33.4 ps (SS) | +12.5 ps (FF), +33.4 ps (SS) | +9.7 ps (FF), +30.1 ps (SS) | +10.3 ps (FF), +26.9 ps (SS) | +9.9 ps (FF), +25.9 ps (SS) | sign-off slack |
| port budgets | 450/600/680/560 ps, register port 2.0 ns | met | met | met | met | met | met; `reg_rst_n` 0.625 ns against both clocks, held high in shift | sign-off sdc, constrained, slack |
| outline | 2:1, west to east, 53% starting utilization, frozen | die 319.896 x 162.000 um, 53.12% for the present netlist | same (frozen check) | same (frozen check), 53.14% for the patched netlist | release 1.1's (frozen check, floorplan check), 53.33% for its netlist, reported only | its own, fixed and locked: die 289.44 x 146.88 um, 2:1, 65.04% starting for its netlist against the derivative's own 65% | the base's, kept (frozen check), 65.03% starting for its netlist | goals; floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | met | met | met | met | met | met | sign-off routing; floorplan check |
| static IR drop | at most 2.5% per rail | 2.23% (15.6 mV) | 2.23% (15.6 mV) | 2.23% (15.6 mV) | 2.40% (16.8 mV) VDD, 1.90% VSS | 1.27% (8.9 mV) VDD, 1.11% VSS, its own bump array | 1.27% (8.9 mV), worst rail | sign-off ir, bump array of the integration notes |
| clock-pin slew at TT | at most 60 ps | 30.1 ps | 30.7 ps | 30.7 ps | 27.7 ps | 32.0 ps | 32.0 ps | sign-off clocks |
| SLVT share | at most 35% of cells | 0.6% (378 of 63,806); 4.4% at synthesis | 0.6% (378 of 64,266) | 0.6% (379 of 64,287) | 8.5% (5,460 of 64,280); 5.5% at synthesis | 5.1% (3,253 of 64,202); 4.3% at synthesis (2,360 of 54,807) | 7.1% of the final netlist; 4.4% at synthesis | own SLVT check on the synthesized and final netlists |
| convolver accumulate | one-cycle loop | one-cycle loop, 888.0 ps of slack with ideal clocks | same logic | same logic | one-cycle loop, 734.2 ps of slack at 1.111 ns | one-cycle loop, 883.9 ps of slack | the base's logic, not run on the ECO | own accumulator-loop check on the synthesized netlist |
| cycles per symbol, every input offered | 12,288 + 8,192/M = 16,384 | 16,287 | same RTL | 16,287 | 16,287 | 16,287 | 16,287 | testbench run workload |
| decision loop, no contention | 12,900 + 8,192/M = 16,996 | 16,310 | same RTL | 16,310 | 16,310 (18.1 us) | 16,310 | 16,310 | testbench run loop |
| convolver MACs M | 2 to 4 | 2 | 2 | 2 | 2 | 2 | 2 | testbench |
| placed cells | about 50,000 | 63,806 (table by unit in the specification) | 64,266 | 64,287 | 64,280 | 64,202 | 65,947, of which 748 spare (10 used) | sign-off placement |
| DRC, LVS, routing | no class beyond a stock block's; clean | pass (109 of 544 windows) | pass (109 of 544 windows) | pass (109 of 544 windows) | pass (109 of 544 windows) | pass (87 of 435 windows) | pass | sign-off drc, lvs, routing |
| equivalence | netlist equal to the RTL | pass | pass | pass, final netlist proved equal to the patched RTL | pass, synthesis and final netlist proved equal to its RTL | pass, synthesis and final netlist proved equal to its RTL | pass, synthesis and final netlist proved equal to the patched RTL (untaken spare cells left out of the own proof) | sign-off equiv, rtl; own equivalence runs |
| register-port reset with a commit waiting | an access in the first cycle after each reset is handled correctly | miss (reg_reset_commit) | miss (reg_reset_commit) | pass: reset_reg with the commit sweep on the patched RTL, synthesis and final netlist | pass: reset_reg with the commit sweep on its RTL, synthesis and final netlist at 1.111 ns (runs r14 and r15) | pass: reset_reg with the commit sweep on its RTL, synthesis and final netlist (run r18) | pass: reset_reg on the patched RTL, synthesis and final netlist (run r20) | testbench; sign-off bench and gatesim; runs r14 and r15 |
| scan | every chain shifts | 8 chains pass | 8 chains pass | 8 chains pass, chain 3 of 1,591 and chain 7 of 85 flops | 8 chains pass, release 1.1's lengths | 8 chains pass, chains of 1,590 or 1,591 flops and 85 on reg_clk | 8 chains pass, the base's lengths (1,596 to 1,607 and 87 flops) | own scan shift on the final netlist |
| banned cells | none in the ECO builds | 0 | 0 | 0 | 0 (synthesis, netlist, layout) | 0 (synthesis, netlist, layout) | 0 (synthesis, netlist, layout) | own banned-cell check |
| wire capacitance | +12% M1 to M3, +6% M4 to M7 | 100.2 pF | 108.3 pF | 108.3 pF | 109.7 pF (updated kit) | 111.6 pF (updated kit) | 113.6 pF (updated kit) | sign-off parasitics at SS |
| power on the workload |  | 81.1 mW at TT, macros estimated (integration notes, "Power budget") | 81.3 mW | 81.3 mW | 88.0 mW at 900 MHz | 81.6 mW | 81.7 mW | sign-off power |
| resets released in either order | resets tested alone and together, at their minimum lengths and from a random start | no: `rst_n` no earlier than `reg_rst_n` | no | no | no | no | yes, with the power-up overlap of the interface specification: the order sweep of reset_both passes on the patched RTL, synthesis and final netlist and fails on release 1.1's RTL (run r20) | testbench; sign-off bench and gatesim |

## Building and testing

The tools the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools (named in
[tools/README.rst](tools/README.rst)), Verilator, OpenROAD, KLayout, Python 3 with numpy and pytest, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off, for
`signoff/isic.toml` (frozen build), `signoff/isic_eco.toml` (kit-updated build), `signoff/isic_reset_eco.toml`
(release 1.1), `signoff/isic_900.toml` (the 900 MHz grade), `signoff/isic_compact.toml` (the area-reduced
derivative's base) and `signoff/isic_compact_eco.toml` (its metal-only ECO build). Releases 1.1 to 1.4 also need
`patch`.

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, a four-state run of the RTL, the project's own bench of a core reset
during the FFT read on the RTL and on a copy with its mutant, which that bench must catch, sign-off's function checks (testbench,
coverage, mutants), the flow through placement with its gate on constraints, macros and supplies, the equivalence
check, sign-off's early check on the placed design, and the project's own floorplan, SLVT, accumulator-loop and
scan-shift checks. For release 1.1 it writes the patched copy of the RTL and testbench and runs sign-off's lock,
design and bench checks on it. For the 900 MHz grade it runs the same three checks on the grade's source copy, places
the grade, checks its constraints, macros and supplies, and runs sign-off's early check on the placed design. For the
area-reduced derivative, whose source is release 1.1's copy and so has its function checks, it synthesizes and places
the level, checks its constraints, macros and supplies, runs the floorplan check against the derivative's own outline
and the released pin order, and the same check on a copy one row taller and on a changed pin order, where it must
fail, and runs sign-off's early check (lock included) on the placed design. After the unit checks and the source
copies, four groups of steps run side by side: the function checks, those of the two source copies, isic's flow, and
the grade's flow followed by the derivative's. For release 1.4 it also writes the ECO level's source copy, runs sign-off's lock, design and bench checks on it,
synthesizes it and runs sign-off's early check on that synthesis, checks the overflow reading on the router's output,
runs the reset-order mutants, and runs the derivative's spare-cell checks on its placed design with their two failing
copies. On a clean clone of 1d3988a with HOME unset it passed its 35 steps in 523 s, against the 20-minute aim of
1,200 s, where run r20's clone of cfbe70c passed 33 in 448 s.

Where each level is checked: `isic` in CI (function, flow through placement, early check) and in `make signoff`;
`isic_eco` in `make signoff` (it is the frozen build's routed database after the kit ECO, with no stage of its own to
place); `isic_reset_eco` in CI (lock, design, bench on its source copy) and in `make signoff`; `isic_900` and
`isic_compact` in CI (function on their source copies, flow through placement, early check, and for the derivative its
spare-cell checks with their failing copies) and in `make signoff`; `isic_compact_eco` in CI (lock, design and bench
on its own source copy, its synthesis, sign-off's early check on that synthesis, and the reset-order mutants), since
its layout starts from the base's routed database, and in `make signoff`. Every level's whole sign-off and its release
bars run in `make signoff` and `make release` only.

`make signoff` rebuilds the six builds from the sources to GDS and their hand-off views, runs
`signoff run --record` on the six levels one after another with the project's own checks beside them (floorplan, scan shift through every
chain, SLVT share, accumulator loop, equivalence, four-state, the core reset during the FFT read with its mutant,
banned cells, the worst-path and clock-tree reports and
the power by unit of each ECO build). For release 1.1 these are the floorplan and chain checks on its final DEF, the
scan shift and four-state runs on its final netlist, the banned-cell check on its synthesis and layout, and the
equivalence of its synthesis and of its final netlist with the patched RTL (`make reset-eco-checks`), and the
reset_reg run's open-edge step against two hand-made register-side mutants at 1.25 and 1.111 ns, each of which must
fail it while the patched copy passes (`make open-edge-mutants`). The grade gets
the same checks, the SLVT share of its synthesized and final netlists, the accumulator loop at 1.111 ns, and the
floorplan check against release 1.1's layout, also on a copy with the outline moved, where it must fail
(`make grade-checks`). The derivative gets the same checks, with the floorplan check against its own outline, 65%
and the released pin order, also on a copy one row taller and on a changed pin order, where it must fail
(`make compact-checks`), and its worst-path and power-by-unit reports. `make release` then runs
`signoff run --release` on the six levels, the release bars, under which nothing may be open. Other targets: `make synth`, `make place`, `make route`, `make final`, `make gds`, `make views` (GDS aside:
abstract LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, stand-alone SDC by mode, pin order),
`make kit-eco`, `make eco`, `make eco-gds`, `make views-eco`, `make reset-eco-source`, `make reset-eco-synth`,
`make reset-eco`, `make reset-eco-gds`, `make views-reset-eco`, `make reset-eco-picture`, `make grade-synth`,
`make grade-place`, `make grade-gds`, `make grade-views`, `make grade-picture`, `make grade-early`, `make compact-synth`,
`make compact-place`, `make compact-route`, `make compact-gds`, `make compact-views`, `make compact-picture`,
`make compact-early`, `make compact-checks`, `make compact-spares-picture`, `make compact-eco-source`,
`make compact-eco-synth`, `make compact-eco`, `make compact-eco-gds`, `make compact-eco-views`, `make compact-eco-masks`,
`make compact-eco-checks`, `make reset-order-mutants`, `make fft-read-reset`, `make fft-read-reset-mutant`,
`make check-banned`, `make timing-paths`,
`make pin-order`, `make equivalence`, `make check-floorplan`, `make power-by-unit` and `make picture`. Every
stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.
