r01: first placement of the full netlist
========================================

The first synthesis of the complete RTL gave 54,737 cells (11,234 registers) and 26,118 um2 with the macros, so
about 7,990 um2 of standard cells, within the plan's 6,000 to 7,500 um2 estimate plus scan. The floorplan came out at
319.9 x 162.0 um for 53% starting utilization. Placement reached -109.5 ps of setup slack (TNS -3,681 ps) against the
plan's bound of about -60 ps.

The worst paths ran from the twiddle coefficient registers into the first stage of the general twiddle multipliers::

  Startpoint u_engine.u_twiddle.coefficient_re[7]  fanout 38
  Endpoint   u_engine.g_stage[3].g_twiddle.u_cmul.partial_re[29]
  arrival 1403.8  required 1180.1  slack -223.7   (synthesis, ideal wires)

A 16-bit coefficient fanned out to every partial product, and the compression tree behind it was too deep for one
stage. The multiplier was rebuilt with the twiddle registered as Booth digits one cycle early, which keeps the three
stages of the plan and the engine latency at 24 cycles. The next placement (r02) started at -22.7 ps, inside the
plan's bound. The run was made on an uncommitted netlist, and its database was not kept.
