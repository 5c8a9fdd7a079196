Runs
====

Every layout run of the full design that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with
scan flops, the clock gate, 5% OCV and 35 ps setup uncertainty, as the flow reports it at the end of each stage
(placement with estimated wires, routing with extracted ones). Cells exclude the 7,700 taps and the 18 macros.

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

Records: :doc:`r01_first_placement`, :doc:`r02_fast_corner_hold`, :doc:`r03_full_route`, :doc:`r04_first_signoff`.
