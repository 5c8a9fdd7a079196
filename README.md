# isic: excess-delay ISI canceller

isic removes the inter-symbol interference that a channel's late echoes leave in one receive antenna of an LTE/NR
handset modem, when the delay spread exceeds the cyclic prefix. For each 4096-point OFDM symbol it remodulates the
demapper's final decisions for the previous symbol and its first-pass decisions for this one by inverse FFT, convolves
up to 128 late channel taps with the difference of the two remodulated tails, subtracts the result from the head of
the received symbol and takes the forward FFT. One shared radix-2^4 single-delay-feedback engine does all three
transforms. The block is flat, in ASAP7 at 800 MHz, with 18 SRAM macros, and the modem holds four of them.

![Routed layout of the frozen build, run r08](doc/isic_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and
the integration notes, for both builds, in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

**Release 1.0.1** is commit 40525e5. A `make signoff` from a clean checkout of that commit, with build/ empty (run
r10), gave `SIGNOFF PASS` for both levels, `isic` (the frozen build) and `isic_eco` (the build after the late kit
update), with every one of the project's own checks passing, and `make release` then passed sign-off's release bars
(`signoff run --release`, under which nothing may be open) at both levels on those layouts. The design, constraints
and layout scripts are those of release 1.0 (f6419ab), and every figure is unchanged; 1.0.1 adds tests, the power
split and documents. Later commits change only documents and the recorded figures.

Two builds are handed off. The frozen build is the design as it stood at RTL freeze (3b7ca40, M = 2, die 319.896 x
162.000 um). The ECO build (`isic_eco`) is the frozen build's routed database taken through the late kit update by
a scripted ECO: the update bans the 30 smallest-drive AOI, OAI, XOR2 and XNOR2 cells and raises wire capacitance 12% on
M1 to M3 and 6% on M4 to M7. The frozen build holds none of the banned cells, so the ECO replaced none; it repaired
hold at the new capacitance with 460 buffers and 59 resized cells and kept the outline, pins, macros and grid.

What stays open is listed in [signoff/pending](signoff/pending), as two items of the project's own that sign-off does
not judge. The first is a miss of the design found in 1.0.1: a register-port reset that ends while a TWIDDLE_DATA
commit waits for the engine lets the next register request through, and the commit's acknowledge answers it. It
needs a twiddle load during stream traffic, which a correct load avoids anyway, and the host's workaround is given in
the interface specification, section "Known limitations". The RTL stays as released until a new freeze, and the
testbench run that shows the miss is kept and listed in tb/misses.txt. The second is three gcell edges that exceed
the global router's capacity after the flow's layer adjustments by one track each, all with free tracks (run r05).

The mutants check passes on sign-off's draw with 26 of 30 and 20 of 20, at its bar in all modules. On four more draws
(seeds 1 to 4) it gives 26, 26, 27 and 27 of 30 and 20, 16, 19 and 20 of 20. Every survivor is argued equivalent in the
specification's Verification section, which has the table of draws, so the draws at the bar cannot gain margin from
tests. The drc check judges a sample of windows (109 of the die's 544 in each build, drawn by sign-off); the other
windows were not checked.

## Targets and results

Figures come from the sign-off runs of run r10 (a `make signoff` from a clean checkout of 40525e5 with build/
empty), unless the last column names another source. They equal those of release 1.0 (run r08).

| target | limit | frozen build | ECO build | from |
|---|---|---|---|---|
| setup at SS, every mode | 1.25 ns, 35 ps uncertainty, 5% OCV | +29.3 ps | +24.0 ps | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | +10.3 ps (FF), +32.4 ps (SS) | +12.4 ps (FF), +33.4 ps (SS) | sign-off slack |
| port budgets | 450/600/680/560 ps, register port 2.0 ns | met | met | sign-off sdc, constrained, slack |
| outline | 2:1, west to east, 53% starting utilization, frozen | die 319.896 x 162.000 um, 53.12% for the present netlist | same (frozen check) | goals; floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | met | met | sign-off routing; floorplan check |
| static IR drop | at most 2.5% per rail | 2.23% (15.6 mV) | 2.23% (15.6 mV) | sign-off ir, bump array of the integration notes |
| clock-pin slew at TT | at most 60 ps | 30.1 ps | 30.7 ps | sign-off clocks |
| SLVT share | at most 35% of cells | 0.6% (378 of 63,806); 4.4% at synthesis | 0.6% (378 of 64,266) | own SLVT check on the synthesized and final netlists |
| convolver accumulate | one-cycle loop | one-cycle loop, 888.0 ps of slack with ideal clocks | same logic | own accumulator-loop check on the synthesized netlist |
| cycles per symbol, every input offered | 12,288 + 8,192/M = 16,384 | 16,287 | same RTL | testbench run workload |
| decision loop, no contention | 12,900 + 8,192/M = 16,996 | 16,310 | same RTL | testbench run loop |
| convolver MACs M | 2 to 4 | 2 | 2 | testbench |
| placed cells | about 50,000 | 63,806 (table by unit in the specification) | 64,266 | sign-off placement |
| DRC, LVS, routing | no class beyond a stock block's; clean | pass (109 of 544 windows) | pass (109 of 544 windows) | sign-off drc, lvs, routing |
| equivalence | netlist equal to the RTL | pass | pass | sign-off equiv, rtl; own equivalence run |
| banned cells | none in the ECO build | 0 | 0 | own banned-cell check |
| wire capacitance | +12% M1 to M3, +6% M4 to M7 | 100.2 pF | 108.3 pF | sign-off parasitics at SS |
| power on the workload | | 81.1 mW at TT, macros estimated (integration notes, "Power budget") | 81.3 mW | sign-off power |

## Building and testing

The tools the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools (named in
[tools/README.rst](tools/README.rst)), Verilator, OpenROAD, KLayout, Python 3 with numpy and pytest, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off, for
`signoff/isic.toml` (frozen build) and `signoff/isic_eco.toml` (ECO build).

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, a four-state run of the RTL, sign-off's function checks (testbench,
coverage, mutants), the flow through placement with its gate on constraints, macros and supplies, the equivalence
check, sign-off's early check on the placed design, and the project's own floorplan, SLVT, accumulator-loop and
scan-shift checks.

`make signoff` rebuilds both builds from the sources to GDS and their hand-off views, runs `signoff run --record` on
both levels and then the project's own checks (floorplan, scan shift through every chain, SLVT share, accumulator
loop, equivalence, four-state, banned cells, the worst-path and clock-tree reports and the power by unit of both
builds). `make release` then runs `signoff run --release` on both levels, the release bars, under which nothing may be
open. Other targets: `make synth`, `make place`, `make route`, `make final`, `make gds`, `make views` (GDS aside:
abstract LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, stand-alone SDC by mode, pin order),
`make kit-eco`, `make eco`, `make eco-gds`, `make views-eco`, `make check-banned`, `make timing-paths`,
`make pin-order`, `make equivalence`, `make check-floorplan`, `make power-by-unit` and `make picture`. Every
stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.
