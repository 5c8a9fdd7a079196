Runs
====

Every layout run of the full design that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with
scan flops, the clock gate, 5% OCV and 35 ps setup uncertainty, as the flow reports it at the end of each stage
(placement with estimated wires, routing with the global router's estimate, since the stage's extraction does not reach
its timing report; sign-off's figures are in the records). Cells exclude the 7,700 taps and the 18 macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Global-route overflow
     - Router DRC
     - Cells
     - Cell area (um2)
   * - r01
     - before 88f9b60 (first full netlist, not committed)
     - placement
     - -109.5
     - -3,680.6
     - +23.6
     - not run
     - not run
     - 59,241
     - 9,352
   * - r02
     - before ad0f15d (netlist of the first complete RTL, not committed)
     - detailed routing
     - +13.4
     - 0
     - +10.5
     - not recorded
     - 0
     - 64,251
     - not recorded
   * - r03
     - ad0f15d
     - detailed routing
     - +33.3
     - 0
     - +10.6
     - 12 gcells, one track each
     - 0
     - 65,880
     - 10,020
   * - r04
     - 3144c1a (grid), RTL of 012ab5e
     - detailed routing and fill
     - +27.4
     - 0
     - +10.2
     - not recorded
     - 0
     - 63,945
     - 9,863
   * - r05
     - 2fbf294 (grid), netlist of 3b7ca40
     - detailed routing and fill, complete sign-off
     - +19.6
     - 0
     - +10.4
     - 3 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 63,806
     - 9,853
   * - r06
     - f761194 (ECO), on the frozen database of f6b10da
     - ECO on the final database, updated kit
     - +24.8
     - 0
     - +13.2
     - incremental only
     - 0
     - 64,391
     - not recorded
   * - r07
     - 0555d84, clean make signoff
     - both builds to GDS, views, complete sign-off of isic and isic_eco
     - +19.6 (frozen), +16.6 (ECO, at the new capacitance)
     - 0
     - +10.4 (frozen), +12.3 (ECO)
     - 3 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 63,806 (frozen), 64,266 (ECO)
     - 9,853 (frozen); ECO not recorded
   * - r08
     - f6419ab, release 1.0, clean make signoff
     - both builds to GDS, views, SIGNOFF PASS at isic and isic_eco
     - +19.6 (frozen), +16.6 (ECO, at the new capacitance)
     - 0
     - +10.4 (frozen), +12.3 (ECO)
     - 3 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 63,806 (frozen), 64,266 (ECO)
     - 9,853 (frozen); ECO not recorded

   * - r09
     - 87914e2, on the layouts of r08
     - sign-off's release bars at isic and isic_eco, and mutant draws with seeds 2 to 4
     - +29.3 (frozen), +24.0 (ECO), sign-off's figures
     - 0
     - +10.3 (frozen), +12.4 (ECO), sign-off's figures
     - not rerun
     - not rerun
     - 63,806 (frozen), 64,266 (ECO)
     - 9,628 (frozen), 9,663 (ECO), sign-off's figures
   * - r10
     - 40525e5, release 1.0.1, clean make signoff and make release
     - both builds to GDS, views, SIGNOFF PASS at isic and isic_eco, release bars passed at both
     - +19.6 (frozen), +16.6 (ECO, at the new capacitance)
     - 0
     - +10.4 (frozen), +12.3 (ECO)
     - 3 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 63,806 (frozen), 64,266 (ECO)
     - 9,853 (frozen), 9,888 (ECO)
   * - r11
     - 24d7585, release 1.1, clean make signoff and make release
     - three builds to GDS, views, register-port ECO on the kit-updated database, SIGNOFF PASS at isic, isic_eco and
       isic_reset_eco
     - +19.6 (frozen), +16.6 (kit-updated), +16.6 (release 1.1, at the new capacitance)
     - 0
     - +10.4 (frozen), +12.3 (kit-updated), +12.3 (release 1.1)
     - 3 gcell edges over the adjusted capacity (frozen build), none short of tracks
     - 0
     - 63,806 (frozen), 64,266 (kit-updated), 64,287 (release 1.1)
     - 9,853 (frozen), 9,888 (kit-updated), 9,891 (release 1.1)

   * - r12
     - 7cae31c, the 900 MHz grade (isic_900), development build
     - first placement of the grade at 1.111 ns
     - -127.5
     - -307,279
     - +23.7
     - not run
     - not run
     - 60,783
     - 9,520
   * - r12
     - 7cae31c, the grade with the test controls' setup untimed in layout and release 1.1's pins
     - detailed routing and fill
     - +21.2
     - 0
     - +10.3
     - 6 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 64,280
     - 9,918
   * - r13
     - 509493f, release 1.2, clean make signoff and make release
     - four builds to GDS and views, SIGNOFF PASS at isic, isic_eco and isic_reset_eco, SIGNOFF OPEN at isic_900
     - +19.6 (frozen), +16.6 (kit-updated), +16.6 (release 1.1), +21.2 (grade, at 1.111 ns)
     - 0
     - +10.4 (frozen), +12.3 (kit-updated), +12.3 (release 1.1), +10.3 (grade)
     - 3 gcell edges over the adjusted capacity (frozen build), 6 (grade), none short of tracks
     - 0
     - 63,806 (frozen), 64,266 (kit-updated), 64,287 (release 1.1), 64,280 (grade)
     - 9,853 (frozen), 9,888 (kit-updated), 9,891 (release 1.1), 9,918 (grade)
   * - r14
     - d386e2d, release 1.2's test correction
     - four builds rebuilt to GDS and views in an empty build folder, netlists and DEFs byte for byte as in r13;
       sign-off's function checks only (bench at all four levels, gate simulation, coverage and mutants of the grade)
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
   * - r15
     - 134a2e8, release 1.2 signed off, clean make signoff and make release
     - four builds to GDS and views in an empty build folder, netlists and DEFs byte for byte as in r13; SIGNOFF PASS
       at all four levels; make release PASS at all four levels
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
   * - r16
     - 5a22c66 to 4d9d759, the area-reduced derivative isic_compact
     - six floorplans on the derivative's outline to detailed routing; the kept one (``east_stack_gap``) with its final
       repair, through sign-off's routing, slack, electrical, clocks and ir checks
     - +33.4 (kept floorplan; sign-off +43.3)
     - 0
     - +10.8 (sign-off +26.9 at SS, +10.3 at FF)
     - none after the layer adjustments (kept floorplan); 1 to 122 edges in the others
     - 0 (kept floorplan); 2 where stacked macros abut
     - 64,202
     - 9,767
   * - r17
     - 4d9d759, release 1.3, clean make signoff; make release cut off
     - five builds to GDS and views in an empty build folder; SIGNOFF PASS at all five levels in make signoff, whose
       record added the derivative's rows of signoff.csv; make release had passed isic and isic_eco when the machine
       was shut down, and the build and logs were lost with it
     - +33.4 (derivative; sign-off +43.3)
     - 0
     - +10.8 (sign-off +26.9 at SS, +10.3 at FF)
     - none (derivative)
     - 0
     - 64,202
     - 9,767
   * - r18
     - 5b39840 (build inputs of 4d9d759), release 1.3, clean make signoff and make release
     - five builds to GDS and views in an empty build folder, the released levels' key inputs unchanged since r15 and
       every recorded figure as committed; SIGNOFF PASS at all five levels; make release PASS at all five levels
     - +33.4 (derivative; sign-off +43.3)
     - 0
     - +10.8 (sign-off +26.9 at SS, +10.3 at FF)
     - none (derivative)
     - 0
     - 64,202
     - 9,767
   * - r19
     - 1dc5d83, release 1.4's spare-cell base of the derivative, on r18's synthesis and floorplan
     - derivative to GDS and views with 748 spare cells, placer seed 4 (the one clean draw of 18); SIGNOFF PASS
     - +20.7 (sign-off +28.5)
     - 0
     - +10.2 (sign-off +25.9 at SS, +9.9 at FF)
     - none
     - 0
     - 65,947 (748 spare)
     - 9,905 (81.5 spare)
   * - r20
     - release 1.4's metal-only ECO of the derivative (isic_compact_eco), on r19's base
     - the ECO stage on the base's final database: 10 spare cells taken, 10 nets rerouted and 7 new, masks V1 to M7
       changed; sign-off of the ECO level; the released levels' final stages rebuilt identical to r18's but for the GDS
       time stamps
     - +20.6 (stage's extraction)
     - 0
     - +10.2 at FF (stage's extraction)
     - none (route of the changed nets only)
     - 0
     - 65,947 (748 spare, 10 of them used)
     - 9,905 (81.5 spare)
   * - r21
     - 38bffac, release 1.4, clean make signoff (make release not run)
     - six builds to GDS and views in an empty build folder, identical to r18's and to r19's and r20's; SIGNOFF PASS at
       all six levels; one own check stopped on build order (fixed in a6ea9e5)
     - +20.7 (base; sign-off +28.5)
     - 0
     - +10.2 (sign-off +25.9 at SS, +9.9 at FF)
     - none (base)
     - 0
     - 65,947 (748 spare)
     - 9,905 (81.5 spare)
   * - r22
     - 3d66f97, release 1.4, builds and make release on a new machine
     - six builds to GDS and views in an empty build folder, identical to r21's but for the ECO level's synthesis (8
       threads, r21 6); make release PASS at all six levels, every recorded figure unchanged; own checks PASS
     - +20.7 (base; sign-off +28.5)
     - 0
     - +10.2 (sign-off +25.9 at SS, +9.9 at FF)
     - none (base)
     - 0
     - 65,947 (748 spare)
     - 9,905 (81.5 spare)

The 900 MHz grade
-----------------

Figures of the grade's build in runs r13 and r15, which gave the same figures from the same layout, from sign-off
unless the row says otherwise. Power is at the typical corner on
the sustained workload at 900 MHz, with both macro estimates (integration notes, "Power budget").

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - isic_900
   * - SLVT share (own check)
     - 5.5% of the synthesized netlist (3,018 of 55,360), 8.5% of the final one (5,460 of 64,280)
   * - Hold buffers (final layout, by name)
     - 3,317, all RVT
   * - Static IR drop
     - VDD 2.40% (16.8 mV), VSS 1.90% (13.3 mV), both at the 32x46 register file
   * - Utilization
     - 53.33% at the start (synthesized cells and macros over the core), 57.05% placed
   * - Cells
     - 55,360 synthesized, 64,280 placed, 11,217 registers
   * - Power by kind
     - sequential 11.85 mW, combinational 5.73, clock network 5.02, macros by their Liberty 41.38 (estimate), macros by
       the specification 24.00 (estimate), total 87.96, of which leakage 2.38
   * - Power by unit (cells, macros by Liberty and by the specification)
     - transform engine 47.16 mW, sample buffer 23.17, convolver 9.98, tone output 1.88, registers and ports 0.63,
       sequencer 0.12, clock tree 5.01

The area-reduced derivative
---------------------------

Figures of the derivative's build in run r18, from sign-off unless the row says otherwise. Power is at the typical
corner on the sustained workload at 800 MHz, with both macro estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - isic_compact
   * - Outline
     - die 289.44 x 146.88 um, core 285.12 x 142.56 um, its own, fixed; 65.04% starting utilization (the
       derivative's own 65%), 69.47% placed
   * - Cells
     - 54,807 synthesized, 64,202 placed, 11,217 registers; 9,588.7 um2 placed
   * - SLVT share (own check)
     - 4.3% of the synthesized netlist (2,360 of 54,807), 5.1% of the final one (3,253 of 64,202)
   * - Global route
     - no edge over the adjusted capacity (the router wrote no congestion report, which it writes only when an edge
       is over; route_overflow.txt says so); router violations 0
   * - Static IR drop
     - VDD 1.27% (8.9 mV), VSS 1.11% (7.8 mV), both at the 32x46 register file
   * - Power by kind
     - sequential 10.60 mW, combinational 5.27, clock network 4.24, macros by their Liberty 37.44 (estimate), macros by
       the specification 24.00 (estimate), total 81.55, of which leakage 2.36
   * - Power by unit (cells, macros by Liberty and by the specification)
     - transform engine 44.01 mW, sample buffer 21.75, convolver 9.15, tone output 1.68, registers and ports 0.60,
       sequencer 0.11, clock tree 4.24

Records: :doc:`r01_first_placement`, :doc:`r02_fast_corner_hold`, :doc:`r03_full_route`, :doc:`r04_first_signoff`,
:doc:`r05_grid_and_outline`, :doc:`r06_kit_update_eco`, :doc:`r07_first_clean_signoff`, :doc:`r08_release`,
:doc:`r09_release_bars`, :doc:`r10_release_1_0_1`, :doc:`r11_release_1_1`, :doc:`r12_grade_closure`,
:doc:`r13_release_1_2`, :doc:`r14_test_correction`, :doc:`r15_release_1_2_signoff`, :doc:`r16_compact_floorplan`, :doc:`r18_release_1_3`,
:doc:`r19_spare_cells`, :doc:`r20_metal_eco`, :doc:`r21_release_1_4_signoff`,
:doc:`r22_release_1_4`.
