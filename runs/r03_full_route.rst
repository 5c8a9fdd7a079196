r03: route of the committed RTL, and the choice of M
====================================================

This run took the RTL of commit 012ab5e (the tone-ready and register-port fixes) through the committed flow of
ad0f15d to detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization (%)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - synthesis
     - 54,623
     - 53.0 (start)
     - met by the synthesis estimate
     -
   * - placement
     - 60,188
     - 56.1
     - +29.7 / 0
     - +21.3
   * - clock tree
     - 63,862
     - 56.7
     - 0.0 / 0
     - +10.4
   * - routing (extracted)
     - 65,880
     - 57.1
     - +33.3 / 0
     - +10.6

Before the fix, the path from m_tone_tready (560 ps input budget) through the tone FIFO's count adder to its room
flag missed by 212 ps at synthesis. With a spare output register the FIFO pops on registered state, and the input only
selects what the output and spare registers load.

Global routing left 12 gcells over capacity by one track, all in the engine's dense middle region around x = 120 um,
y = 90 um; the detailed router ended with no violation. The clock-tree report gives 268 ps of setup skew, between the engine's clock-gate pin (62 ps of latency) and its
latest flop (305 ps). That pair is covered by the gate's own timing check; the spread among the flops alone was not
measured in this run.

M, the number of convolver MACs, was to be chosen within 2 to 4 to come nearest 50,000 placed cells including the hold
buffers at macro inputs. At M = 2 the design already places at 60,188 cells and routes at 65,880, and the convolver
alone grows from 10,608 cells at M = 2 to 18,655 at M = 4, so M = 2 is the nearest and is kept.
