# isic: excess-delay ISI canceller

isic removes the inter-symbol interference that a channel's late echoes leave in one receive antenna of an LTE/NR
handset modem, when the delay spread exceeds the cyclic prefix. For each 4096-point OFDM symbol it remodulates the
demapper's final decisions for the previous symbol and its first-pass decisions for this one by inverse FFT, convolves
up to 128 late channel taps with the difference of the two remodulated tails, subtracts the result from the head of
the received symbol and takes the forward FFT. One shared radix-2^4 single-delay-feedback engine does all three
transforms. The block is flat, in ASAP7 at 800 MHz, with 18 SRAM macros, and the modem holds four of them.

![Routed layout, run r03](doc/isic_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and
the integration notes in [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. The first complete `signoff run` (run r04) passed 24 checks, among them slack in
both modes at both corners, drc, lvs, routing and the testbench on both netlists; every item that is not met yet
stands in [signoff/pending](signoff/pending) with its figure. The main miss is static IR drop at the register files
on the east edge. The late kit update (ECO) has not been started.

RTL freeze is declared at commit 3b7ca40, with M = 2 and the outline fixed at a die of 319.896 x 162.000 um (core
315.576 x 157.680 um, 53.0% starting utilization). From here an RTL change needs a reason from a report, a review or
a failing test, recorded with it.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| clock, slow corner (SS, 0.63 V, 100 C) | 1.25 ns | sign-off setup slack +45.2 ps in every mode | complete sign-off on r03, ad0f15d |
| hold at SS and FF | 0 ps | sign-off hold slack +8.3 ps | complete sign-off on r03, ad0f15d |
| uncertainty, port budgets, derates | setup 35 ps, hold 8 ps; 450/600/680/560 ps, register port 2.0 ns | in the SDC; sign-off's sdc, constrained and exceptions checks pass on the placed design | early run on r03 |
| outline | 2:1, west to east, 53% starting utilization | die 319.896 x 162.000 um, core 315.576 x 157.680 um, 53.03% | floorplan check, r03 |
| routing layers | signals M1 to M7, power M8 and M9 | held by the floorplan check | r03 |
| SLVT share | at most 35% of cells | 4.2% at synthesis, 0.6% after routing | synthesis of 012ab5e, r03 |
| convolver accumulate | one-cycle loop | one-cycle loop, 858.8 ps of slack with ideal clocks | accumulator-loop check on the synthesized netlist |
| cycles per symbol, every input offered | 12,288 + 8,192/M = 16,384 at M = 2 | 16,287 | testbench run workload, e5cc70f |
| decision loop, no contention | 12,900 + 8,192/M = 16,996 at M = 2 | 16,310 | testbench run loop, e5cc70f |
| convolver MACs M | 2 to 4, nearest 50,000 placed cells | 2 (60,188 placed, 65,880 routed) | r03 |
| static IR drop | at most 2.5% per rail | 7.0% VDD, 4.2% VSS, at the east-edge register files (pending) | r04, 3144c1a |
| clock-pin slew at TT | at most 60 ps | 92.7 ps on 187 pins in the complete run; 29.3 ps estimated after the fix (pending) | r04, cf365f0 |
| DRC, LVS, routing | no class beyond a stock block's; clean | pass | complete sign-off on r03, ad0f15d |
| power on the workload | | 81.1 mW | complete sign-off on r03, ad0f15d |
| late kit update | no banned cell, every target at the new capacitance | not started | |

## Building and testing

The tools the project needs are the machine's synthesis, place-and-route, simulation and equivalence tools (named in
[tools/README.rst](tools/README.rst)), Verilator, OpenROAD, KLayout, Python 3 with numpy and pytest, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/isic.toml` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, a four-state run of the RTL, sign-off's function checks (testbench,
coverage, mutants), the flow through placement with its gate on constraints, macros and supplies, the equivalence
check, sign-off's early check on the placed design, and the project's own floorplan, SLVT, accumulator-loop and
scan-shift checks.

Other targets: `make synth`, `make place`, `make route`, `make final`, `make gds`, `make views` (hand-off LEF, Liberty per
corner, netlist, SDC), `make equivalence`, `make check-floorplan`, `make picture`, and `make signoff`, which rebuilds
every stage from the sources to GDS and runs the sign-off command and the project's own checks.
Every stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.
