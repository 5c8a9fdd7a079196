r02: first route, and hold at the fast corner
=============================================

The first complete route repaired hold at the slow corner only. Sign-off's timing check on that layout then failed
hold at the fast corner by -18.7 ps on 371 endpoints, all of them SRAM input pins (address, data and enables),
whose hold requirement the slow-corner repair does not see.

The clock-tree and routing stages now load the slow and fast Liberty together and repair hold at both. That cost about
3,000 hold buffers, and the cell count rose from about 61,000 to 64,251 after routing. The macros' clock pins hang on
register leaves of the tree, so the macros and the flops that drive them see nearly the same clock (tree skew 17.7 ps),
which kept the buffer count down.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - placement
     - 59,285
     - -22.7 / -157.9
     - +27.1
   * - clock tree (slow and fast)
     - 62,858
     - -13.4 / -560
     - +10.1
   * - routing (extracted)
     - 64,251
     - +13.4 / 0
     - +10.5

On this layout sign-off's slack group passed all 36 items (setup +23.1 ps, hold +4.3 ps) and electrical passed 13.
The register file fakeregfile_128x64 left about 220 shorts at its pin edge at some x positions, because its pins sit
on the M3/M5 tracks there; the floorplan now shifts that macro by at most 0.144 um so that its pins clear the tracks,
and the floorplan check allows 0.15 um for a flush macro.
