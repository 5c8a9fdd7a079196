r06: kit update ECO on the frozen build
=======================================

The ECO ran on the frozen build's final database (flow and RTL of f6b10da, 63,945 cells, setup +42.9 ps and hold
+10.1 ps in sign-off's slack check with the installed kit). The kit copy bans the 30 smallest-drive cells by a
``dont_use`` attribute in every corner's Liberty and raises wire capacitance 12% on M1 to M3 and 6% on M4 to M7 in
the extraction rules and the layer RC. It scaled both capacitance columns of 165 tables (2,005 rows) and seven
``set_layer_rc`` lines, and left resistance, the RESOVER tables and M8 and M9 as they were. With sign-off's
extraction on the ECO's layout, every net of more than 0.1 fF came out between 6.0% and 12.0% (median 12%) above its
value under the installed rules, and the total rose from 98.5 to 106.4 pF.

**Banned cells.** The frozen netlist and DEF hold none of them. Synthesis and every repair of the frozen flow already
exclude all ``xp`` drives, and each banned cell is one. The ECO therefore replaced no instance::

  replaced_total 0
  cells_added 446
  cells_removed 0
  cells_changed 69
  nets_rerouted 574
  nets_new 446
  route_violations 0

The replacement step was tried once on a scratch copy of the database with 27 planted banned instances: 23 cells
swapped down from their x1 drive to a banned one, and two each of A2O1A1Ixp33 and OAI211xp5, which have no larger
drive and become an AO21 and NAND2 pair and an OR2 and NAND3 pair. All 27 were replaced, each pair kept the old
pins' nets exactly, the route had no violation and the banned-cell check passed on the result.

**Timing.** The capacitance cost 7.5 ps of setup at the slow corner, and nothing failed. The repair found no setup,
slew or capacitance miss. Hold repair padded 546 endpoints that met the 10 ps margin only narrowly, with 446 buffers
and 69 resized cells, which lifted fast-corner hold by 2.9 ps. The detailed route of the 1,020 touched nets took
7 seconds and left no violation, and the whole ECO stage took under a minute on 4 threads.

.. list-table::
   :header-rows: 1

   * - Layout and kit
     - Flow, slow setup WNS (ps)
     - Flow, fast hold WNS (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - frozen, installed kit
     - +33.4
     - +10.1
     - +42.9
     - +10.1
   * - frozen, updated kit
     - +24.8
     - +10.0
     - +35.4
     - +10.1
   * - ECO, updated kit
     - +24.8
     - +13.2
     - +35.4
     - +13.0

The flow columns come from the ECO stage's own extraction, with both test states timed together. Setup TNS was 0
throughout. The sign-off columns are ``--only slack`` runs for the first two rows and an ``--only timing`` run for
the last, where all eight timing checks passed, clock-pin slew included (29.4 ps against 60). ``--only frozen``
passed its eight items (outline, pins, pin order, placement, and the M8, M9, V7 and V8 supply mesh), with 446 cells
added, 69 resized, none moved or removed and 1,001 nets rerouted. ``--only equiv`` proved the ECO's netlist equal to
the frozen synthesis netlist.

Not run on the ECO's layout: the layout and decks groups (placement, routing, antennas, grid, power, IR drop, DRC
and LVS), the bench on the netlists, and a whole sign-off run. The static drop of the frozen grid is still open, and
the ECO keeps that grid.
