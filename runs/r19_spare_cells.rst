r19: spare cells in the derivative's base (release 1.4)
=======================================================

The derivative ``isic_compact`` gains the spare cells of release 1.4 (specification, section "Spare cells"). All runs
below are development builds at 8 threads on a copy of run r18's build folder, so synthesis, the floorplan and the kit
copy are r18's and only placement and what follows were run again. The scripts are those of commits 741f9de to
1dc5d83. Figures are those of the stage reports (slow corner, the layout's own estimate) unless they name sign-off.

Insertion
---------

The placement stage inserts 44 clusters of 17 cells after the first global placement: 40 on the 10 x 5 grid of
28.51 um squares (10 squares lie under macros, halos and pin-edge strips) and the 4 clusters of the control group at
the register port's and sequencer's registers. That is 748 cells, 88 of them flops, and 81.5 um2::

  spare cells: keep-outs of 18 macros, 18 blockages and 6114 fixed cells
  spare cells: 44 clusters (4 control, 40 on the 10 x 5 grid of 28.51 x 28.51 um, 10 squares covered), 748 cells, 81.5 um2

Every cell of the map stood in the final DEF with its master, place and orientation (``make compact-floorplan-check``).

Global route at the sample buffers' pin edges
---------------------------------------------

With release 1.3's placer draw (seed 1), the base with spares left gcell edges over the adjusted capacity in the first
global route, all at the sample buffers' pin edges (x = 59.3 and 124.8 um), and all with free real tracks::

  violation type: Horizontal congestion
  	comment: capacity:8 usage:9 congestion:1
  	bbox = (60.9900, 53.5800) - (61.5600, 54.1500) on Layer -

No arrangement of the spares that we tried closed at seed 1. Taking the six clusters out of the sample buffers'
channels gave 4 edges, placing each cluster where the first placement left the least cell area within 3 um of its
place gave 3, a 9 x 5 grid 5, the grid shifted by a quarter square 1 to 4, an incremental global placement after the
insertion 2, routability-driven placement 1, a placement density of 0.60 32 and of 0.66 2. More rounds of the
router's congestion repair left the same edges. We then compared placer draws. Without spares, release 1.3's flow
leaves 0, 1, 0 and 1 edges at seeds 1 to 4, so r18's clean route was one draw with no reserve. With the kept
arrangement (nearest free place, the stitch that keeps the design's chain stripes):

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - Edges over
     - 4
     - 3
     - 1
     - 0
     - 23
     - 18
     - 1
     - 1
     - 7
     - 4
     - 5
     - 35
     - 70
     - 1
     - 1
     - 6
     - 2
     - 5
   * - Placed (ps)
     - +40.4
     - +47.8
     - +38.6
     - +27.4
     - +26.8
     - +40.7
     - +54.1
     - +48.6
     - +30.2
     - +38.8
     - +26.6
     - +36.4
     - +30.9
     - +34.5
     - +42.1
     - +43.8
     - +39.5
     - +31.9
   * - Routed (ps)
     - +32.6
     - +37.0
     - +40.2
     - +20.7
     - +17.6
     - +38.6
     - +39.3
     - +27.5
     - +24.4
     - +31.0
     - +29.9
     - +34.4
     - +52.6
     - +66.9
     - +23.9
     - +25.0
     - +33.4
     - +25.4

Seed 4 is the one clean draw, and the derivative's settings now name it (``place_seed``). Its placed and routed
setup are the lowest but one of the 18, which costs about 15 ps of sign-off setup against r18.

Equivalence with the spares in
------------------------------

The project's proof of the final netlist against the RTL took about a minute in r18. With the spare cells in, it
was still searching after 1,800 s of its 3,600 s budget, where we stopped it. Each
spare flop is a register that the RTL lacks, and its D is tied while scan_en is held at 0. The proof now runs on a
copy without the spare cells (``scripts/spare_bypass.py``), which first checks that no spare gate drives a net, that
the tie nets hold only spare pins, that every spare flop's D is tied and that its QN reaches only scan inputs, and
joins each spare flop's scan input to its QN's loads. On that copy the proof ended in 78 s, EQUIVALENT. The script
was seen to fail on a copy with a spare NAND2's output on a design net and on one with a spare flop's D untied.
Sign-off's own equiv and rtl checks compare the netlist with the spares in, and passed.

The build folder's ``synth_liberty.txt`` named r18's worktree, which is not on this machine, so the accumulator-loop
check and the equivalence reference could not read the Liberty. The path was corrected in the build folder by hand;
a synthesis run writes it afresh.

Results
-------

Sign-off of the final layout (``signoff run signoff/isic_compact.toml -j 8 --out build/signoff/h2_spares``)::

  SIGNOFF PASS isic_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.3)
     - r19 (spares, seed 4)
   * - Placed setup, stage report
     - +49.3 ps
     - +27.4 ps
   * - Clock-tree setup, stage report
     - +32.4 ps
     - +23.0 ps
   * - Routed setup and hold, stage report
     - +33.4 ps, +10.8 ps
     - +20.7 ps, +10.2 ps
   * - Global-route edges over the adjusted capacity
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Sign-off setup, func, SS
     - +43.3 ps
     - +28.5 ps
   * - Sign-off hold, func, SS and FF
     - +26.9 ps, +10.3 ps
     - +25.9 ps, +9.9 ps
   * - Placed cells (sign-off), of which spare
     - 64,202
     - 65,947, 748
   * - Cell area (sign-off), of which spare
     - 9,588.7 um2
     - 9,727.1 um2, 81.5 um2
   * - Placed utilization
     - 69.47%
     - 69.81%
   * - Wire length
     - 617,798 um
     - 626,660 um
   * - Clock latency and skew at SS
     - 315 ps, 41 ps
     - 382 ps, 40 ps
   * - Power at TT, of which spare cells
     - 81.55 mW
     - 81.74 mW, 0.08 mW
   * - Static drop, VDD
     - 1.27%
     - 1.27%

The chains hold 1,596, 1,602, 1,606, 1,601, 1,606, 1,600 and 1,607 clk flops and 87 reg_clk flops (11,305 in all, 88
spare), and none ends on a spare flop. ``make compact-checks`` passed every step: the floorplan check with 18 of 18
items, the same check failing ``outline_frozen``, ``pin_order``, ``spare_chain_ends`` and ``spare_keepouts`` on its
four broken copies, scan shift through all eight chains, the four-state run, SLVT 4.3% of the synthesized netlist and
7.1% of the final one (748 spare cells left out), the accumulator loop at +883.9 ps, no banned cell and both
equivalence proofs. The released levels' layout keys are unchanged (their make targets ran nothing), and their
outputs were compared with those of the scripts before this work: the floorplan check on isic and isic_reset_eco, the
cells-by-unit table on all four, the power-by-unit table on isic and isic_900 and the SLVT share on isic and isic_900
were the same.

Not run: ``make signoff`` and ``make release`` from a clean checkout, and the record of the new figures in
runs/signoff.csv. The route stage's overflow count is as in r18; a route stage changed since then was not run here.
