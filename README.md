# isic: excess-delay ISI canceller

isic removes the inter-symbol interference that a channel's late echoes leave in one receive antenna of an LTE/NR
handset modem, when the delay spread exceeds the cyclic prefix. For each 4096-point OFDM symbol it remodulates the
demapper's final decisions for the previous symbol and its first-pass decisions for this one by inverse FFT, convolves
up to 128 late channel taps with the difference of the two remodulated tails, subtracts the result from the head of
the received symbol and takes the forward FFT. One shared radix-2^4 single-delay-feedback engine does all three
transforms. The block is flat, in ASAP7 at 800 MHz, with 18 SRAM macros, and the modem holds four of them. A 900 MHz
grade of the same design shortens the decision loop in time.

![Routed layout of the 900 MHz grade, run r13](doc/isic_900_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan, of the release 1.1 change and of the 900 MHz grade in
[doc/design_review.rst](doc/design_review.rst) and the integration notes, for all four builds, in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

**Release 1.2's test correction** (run r14) corrects the testbench step that held the 900 MHz grade open. The
reset_reg run's open-edge step now raises the read after a register-port reset at four phases of clk, a quarter
period apart, and compares each with a read from idle raised at the clk phase at which the read after the reset is
handled, that of the third reg_clk edge after its own, as the interface specification's section "Register-port reset
alone" now states. With that step, the grade's function checks pass at 1.111 ns: sign-off's bench on its RTL, gate
simulation on its synthesized and final netlists, coverage (98.0% of lines, 96.9% of branches) and mutants (26 of 30,
20 of 20 in control), and its four pending rows are gone. The three released levels pass bench with the changed step,
and release 1.1's coverage and mutant figures are unchanged. Two hand-made mutants of the register side that open the
port one edge early and one edge late fail the step at 1.25 and 1.111 ns (`make open-edge-mutants`). Release 1.2
still waits for its clean `make signoff` and `make release`, which alone can sign the grade off.

**Release 1.2** is commit 509493f, and the commits after it change only records, documents and one comment in the
grade's constraints, after which the grade rebuilt to the same netlist and layout. It adds the 900 MHz grade
`isic_900`, which is not signed off yet. It is release 1.1's patched RTL, built anew from synthesis at 1.111 ns on the
updated kit, with release 1.1's outline, pins, pin order, macro placement and M8/M9 grid, so the modem top can take
either layout. No RTL change was needed. A `make signoff` from a clean checkout with build/ empty (run r13) rebuilt
all four levels to GDS and views. It gave `SIGNOFF PASS` at the three released levels with their figures unchanged,
and `SIGNOFF OPEN` at the grade, whose layout passes every check of timing, layout, equivalence and structure: setup
+15.3 ps at SS, hold +9.7 ps at FF, static drop 2.40%, SLVT 8.5% of cells. What stays open is one step of the locked
testbench. Its reset_reg run compares a read raised with the end of a register-port reset with a read from idle that,
at 1.111 ns, meets the opposite phase of clk, so it counts one edge too many although each read is as the interface
specification states (run r12). That failed bench and gatesim on the grade, and left coverage and mutants unmeasured
there, as four rows in signoff/pending, which run r14 removed. `make release` passed the release bars at the three
released levels and fails at the grade on those open items. The grade's own checks (scan shift, four-state, SLVT
share, accumulator loop, banned cells, floorplan against release 1.1, equivalence of its synthesis and final netlist
with its RTL) all pass.

**Release 1.1** is commit 24d7585. The commits after it up to 6e6adc0 change only documents, records, the rule that
draws the new build's picture and the packages that CI installs, and those of release 1.2 leave its inputs as they
were. Its build for tape-out is `isic_reset_eco`: the kit-updated
build's routed database after a functional ECO of the register port, which adds a busy level from the core side so
that a request after a register-port reset waits for an access still in flight. That fixes the design miss
`reg_reset_commit` of the two earlier builds. A `make signoff` from a clean checkout with build/ empty (run r11)
rebuilt all three levels to GDS and gave `SIGNOFF PASS` at each, `isic` (the frozen build), `isic_eco` (the build
after the late kit update) and `isic_reset_eco` (release 1.1), with every one of the project's own checks passing.
`make release` then passed sign-off's release bars (`signoff run --release`, under which nothing may be open) at all
three levels on those layouts.

Besides the grade, three builds are handed off. The frozen build is the design as it stood at RTL freeze (3b7ca40, M = 2, die 319.896 x
162.000 um), and its RTL, constraints and layout scripts are unchanged since release 1.0 (f6419ab). The kit-updated
build is the frozen build's routed database taken through the late kit update by a scripted ECO: the update bans the
30 smallest-drive AOI, OAI, XOR2 and XNOR2 cells and raises wire capacitance 12% on M1 to M3 and 6% on M4 to M7. The
frozen build holds none of the banned cells, so that ECO replaced none. It repaired hold at the new capacitance with
460 buffers and 59 resized cells and kept the outline, pins, macros and grid. Release 1.1 starts from that database.
Its RTL and testbench changes are patches in [eco/](eco/) that make applies to a copy of rtl/ and tb/, and the ECO
([flow/reset_eco.tcl](flow/reset_eco.tcl)) moved the changed logic of the patched synthesis into the layout: three
flops and 22 gates added beside the register port, four gates removed, every other cell in place, and no timing
repair needed. New cells stand in the base layers, so it is not a metal-only ECO (the base has no spare cells).

What stays open is listed in [signoff/pending](signoff/pending) as two items of the
project's own that sign-off does not judge. The first is the design miss `reg_reset_commit` of the frozen and
kit-updated builds, which release 1.1 fixes. The testbench run that shows it on those builds is kept and listed in
tb/misses.txt. The second is three gcell edges that exceed the global router's capacity after the flow's layer
adjustments by one track each, all with free tracks (run r05), and six such edges in the grade (run r12). The review
of release 1.1 also found that overlapping resets must release `rst_n` no earlier than `reg_rst_n`, which the
interface specification now requires of all builds (design review, rows E4 and E5).

The mutants check passes on sign-off's draw with 26 of 30 and 20 of 20 at every level, at its bar in all modules (at
the grade in run r14). On
four more draws (seeds 1 to 4) it gives 26, 26, 27 and 27 of 30 and 20, 16, 19 and 20 of 20, on the released and on
the patched RTL alike. No draw placed a mutant in the new logic of release 1.1, which hand-made mutants test instead.
Every survivor is argued equivalent in the specification's Verification section, which has the tables of draws, so
the draws at the bar cannot gain margin from tests. The drc check judges a sample of windows (109 of the die's 544 in
each build, drawn by sign-off); the other windows were not checked.

## Targets and results

Figures come from the sign-off runs of run r13 (a `make signoff` from a clean checkout with build/ empty), unless the
last column names another source. Those of the three released builds equal run r11's. The grade is timed at 1.111 ns
against the same limits with the core period and the longest crossing bound at 1.111 ns.

| target | limit | frozen build | kit-updated build | release 1.1 | 900 MHz grade (not signed off) | from |
|---|---|---|---|---|---|---|
| setup at SS, every mode | 1.25 ns (grade 1.111 ns), 35 ps uncertainty, 5% OCV | +29.3 ps | +24.0 ps | +24.0 ps | +15.3 ps | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +10.3 ps (FF), +32.4 ps (SS) | +12.4 ps (FF), +33.4 ps (SS) | +12.5 ps (FF), +33.4 ps (SS) | +9.7 ps (FF), +30.1 ps (SS) | sign-off slack |
| port budgets | 450/600/680/560 ps, register port 2.0 ns | met | met | met | met | sign-off sdc, constrained, slack |
| outline | 2:1, west to east, 53% starting utilization, frozen | die 319.896 x 162.000 um, 53.12% for the present netlist | same (frozen check) | same (frozen check), 53.14% for the patched netlist | release 1.1's (frozen check, floorplan check), 53.33% for its netlist, reported only | goals; floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | met | met | met | met | sign-off routing; floorplan check |
| static IR drop | at most 2.5% per rail | 2.23% (15.6 mV) | 2.23% (15.6 mV) | 2.23% (15.6 mV) | 2.40% (16.8 mV) VDD, 1.90% VSS | sign-off ir, bump array of the integration notes |
| clock-pin slew at TT | at most 60 ps | 30.1 ps | 30.7 ps | 30.7 ps | 27.7 ps | sign-off clocks |
| SLVT share | at most 35% of cells | 0.6% (378 of 63,806); 4.4% at synthesis | 0.6% (378 of 64,266) | 0.6% (379 of 64,287) | 8.5% (5,460 of 64,280); 5.5% at synthesis | own SLVT check on the synthesized and final netlists |
| convolver accumulate | one-cycle loop | one-cycle loop, 888.0 ps of slack with ideal clocks | same logic | same logic | one-cycle loop, 734.2 ps of slack at 1.111 ns | own accumulator-loop check on the synthesized netlist |
| cycles per symbol, every input offered | 12,288 + 8,192/M = 16,384 | 16,287 | same RTL | 16,287 | 16,287 | testbench run workload |
| decision loop, no contention | 12,900 + 8,192/M = 16,996 | 16,310 | same RTL | 16,310 | 16,310 (18.1 us) | testbench run loop |
| convolver MACs M | 2 to 4 | 2 | 2 | 2 | 2 | testbench |
| placed cells | about 50,000 | 63,806 (table by unit in the specification) | 64,266 | 64,287 | 64,280 | sign-off placement |
| DRC, LVS, routing | no class beyond a stock block's; clean | pass (109 of 544 windows) | pass (109 of 544 windows) | pass (109 of 544 windows) | pass (109 of 544 windows) | sign-off drc, lvs, routing |
| equivalence | netlist equal to the RTL | pass | pass | pass, final netlist proved equal to the patched RTL | pass, synthesis and final netlist proved equal to its RTL | sign-off equiv, rtl; own equivalence runs |
| register-port reset with a commit waiting | an access in the first cycle after each reset is handled correctly | miss (reg_reset_commit) | miss (reg_reset_commit) | pass: reset_reg with the commit sweep on the patched RTL, synthesis and final netlist | pass: reset_reg with the commit sweep on its RTL, synthesis and final netlist at 1.111 ns (run r14) | testbench; sign-off bench and gatesim; runs r13 and r14 |
| scan | every chain shifts | 8 chains pass | 8 chains pass | 8 chains pass, chain 3 of 1,591 and chain 7 of 85 flops | 8 chains pass, release 1.1's lengths | own scan shift on the final netlist |
| banned cells | none in the ECO builds | 0 | 0 | 0 | 0 (synthesis, netlist, layout) | own banned-cell check |
| wire capacitance | +12% M1 to M3, +6% M4 to M7 | 100.2 pF | 108.3 pF | 108.3 pF | 109.7 pF (updated kit) | sign-off parasitics at SS |
| power on the workload | | 81.1 mW at TT, macros estimated (integration notes, "Power budget") | 81.3 mW | 81.3 mW | 88.0 mW at 900 MHz | sign-off power |

## Building and testing

The tools the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools (named in
[tools/README.rst](tools/README.rst)), Verilator, OpenROAD, KLayout, Python 3 with numpy and pytest, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off, for
`signoff/isic.toml` (frozen build), `signoff/isic_eco.toml` (kit-updated build), `signoff/isic_reset_eco.toml`
(release 1.1) and `signoff/isic_900.toml` (the 900 MHz grade, open). Releases 1.1 and 1.2 also need `patch`.

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, a four-state run of the RTL, sign-off's function checks (testbench,
coverage, mutants), the flow through placement with its gate on constraints, macros and supplies, the equivalence
check, sign-off's early check on the placed design, and the project's own floorplan, SLVT, accumulator-loop and
scan-shift checks. For release 1.1 it writes the patched copy of the RTL and testbench and runs sign-off's lock,
design and bench checks on it. For the 900 MHz grade it runs the same three checks on the grade's source copy, places
the grade, checks its constraints, macros and supplies, and runs sign-off's early check on the placed design.

`make signoff` rebuilds the four builds from the sources to GDS and their hand-off views, runs
`signoff run --record` on the four levels and then the project's own checks (floorplan, scan shift through every
chain, SLVT share, accumulator loop, equivalence, four-state, banned cells, the worst-path and clock-tree reports and
the power by unit of each ECO build). For release 1.1 these are the floorplan and chain checks on its final DEF, the
scan shift and four-state runs on its final netlist, the banned-cell check on its synthesis and layout, and the
equivalence of its synthesis and of its final netlist with the patched RTL (`make reset-eco-checks`), and the
reset_reg run's open-edge step against two hand-made register-side mutants at 1.25 and 1.111 ns, each of which must
fail it while the patched copy passes (`make open-edge-mutants`). The grade gets
the same checks, the SLVT share of its synthesized and final netlists, the accumulator loop at 1.111 ns, and the
floorplan check against release 1.1's layout, also on a copy with the outline moved, where it must fail
(`make grade-checks`). `make release` then runs `signoff run --release` on the four levels, the release bars, under
which nothing may be open. Other targets: `make synth`, `make place`, `make route`, `make final`, `make gds`, `make views` (GDS aside:
abstract LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, stand-alone SDC by mode, pin order),
`make kit-eco`, `make eco`, `make eco-gds`, `make views-eco`, `make reset-eco-source`, `make reset-eco-synth`,
`make reset-eco`, `make reset-eco-gds`, `make views-reset-eco`, `make reset-eco-picture`, `make grade-synth`,
`make grade-place`, `make grade-gds`, `make grade-views`, `make grade-picture`, `make grade-early`, `make check-banned`, `make timing-paths`,
`make pin-order`, `make equivalence`, `make check-floorplan`, `make power-by-unit` and `make picture`. Every
stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.
