Integration notes
=================

The modem top holds four ``isic`` blocks, one per receive antenna. Each one sits between the prefix-stripped sample
stream of its antenna and the demapper, takes the demapper's first-pass and final decisions back, and hands on corrected
tones. These notes give what the top must provide and what it can rely on. The ports and registers are specified in the
interface specification, and the sizes and budgets behind the figures here are derived in the specification.

Clocks
------

``clk`` is the 800 MHz core clock, and the stream ports are timed on it. The 900 MHz grade of release 1.2
(``isic_900``, section "The 900 MHz grade") is timed at 1.111 ns, and the three other builds at 1.25 ns. ``reg_clk`` is the 200 MHz register-port
clock. The block treats it as asynchronous to ``clk``, so it can come from any source, including a division of
``clk``. In scan shift both clocks run at 100 MHz from the tester, and their phase does not matter, because no chain
mixes them.

The port budgets count from the mean clock arrival at the block's port registers. The block's clock insertion delay is
in its timing model, and the top balances its own registers against that.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register-port front end. Either can be asserted asynchronously and
released at any time, because both edges are synchronized inside the block. Each reset must stay low for its minimum
length (see the specification, section "Clocks and resets") with its clock running. The two resets are independent,
with one rule: whenever they overlap, power-up included, ``rst_n`` must be released no earlier than ``reg_rst_n``.
Released the other way round, the core can take a register request from before the register-port reset, with address
and data that this reset is clearing. The rule holds for every build but the derivative's ECO build of release 1.4
(``isic_compact_eco``), which has a power-up rule instead (section "Spare cells and the metal-only ECO" below). The outcome of a reset of either domain
alone, and of an access that meets one, is given in the interface specification, section "Resets".

After a core reset the top must:

* restart the input streams at packet boundaries, because the rest of a cut packet is taken as a packet of its own
* send a tap set again, since no set is active after the reset
* discard a tone packet that the reset cut short, and expect the first symbol to run without a predecessor

The twiddle table survives a core reset and does not need to be loaded again.

Decision delays
---------------

The demapper's delays are bounded so that the block never holds the sample stream in live traffic:

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Delay
     - Measured from
     - Limit
   * - Last first-pass decision of symbol n
     - Last sample of n
     - 14,000 cycles
   * - Last final decision of symbol n
     - Last tone of n
     - 12,000 cycles

Both limits assume that a decision packet, once started, is offered at one beat a cycle, so that its last beat is its
last decision. The engine advances only when a beat enters, so a packet with gaps holds the engine, and the other
decision stream waits behind it.

The limits come from the sample buffer. Symbol n's slot is rewritten by the first word of symbol n+2, about 30,430
cycles after the last sample of n, so the FFT of n must start by then. With the first-pass delay at 14,000 cycles, the
first-pass packet of n starts about 9,900 cycles after the last sample. Whichever decision packet takes the engine
first, the second of the two IFFTs ends by about 18,100 cycles, and the flush and the convolution (about 8,140 cycles
at M = 2) bring the FFT start to about 26,250 cycles. That is about 4,200 cycles inside the deadline, which covers
packets with gaps and short tone back-pressure. A larger M shortens the convolution and adds margin.

The final limit keeps the final IFFT of n-1 inside that window. The last tone of n-1 leaves about 20,300 cycles before
the FFT of n starts, so with the 12,000-cycle limit the last final decision of n-1 comes about 8,300 cycles before that
start, or about 17,950 cycles after the last sample of n. That is before the 18,100-cycle point above, so the final IFFT
never delays the FFT of n.

The reset value of DEADLINE (16,384 cycles) is longer than any wait that these limits allow, so a demapper that keeps
them never trips it.

Back-pressure
-------------

The block holds ``s_smp_tready`` low only when both sample slots are in use, which does not happen in live traffic
within the limits above. The decision and tap streams are held while the engine or the tap buffer is busy, so their
sources must be able to wait. The tone sink should keep ``m_tone_tready`` high. When it does not, tones wait in the
block's output buffer, the engine stops, and the input streams are held in turn. Nothing is lost, but the decision-loop
and throughput budgets hold only without back-pressure.

Twiddle table
-------------

The table holds no valid data at power-up. The host loads it after power-up and after every scan test, while no
stream traffic runs, by writing TWIDDLE_ADDR = 0 and then the 512 entries T[0] to T[511] to TWIDDLE_DATA. After a scan
test both resets are applied before the load. Scan capture cycles can write the macros, which is why a scan test also
needs the tap set to be sent again.

Tap sets
--------

A tap set is sent as one packet, h[1] to h[L] with L up to 128, each tap at delay 288 + m samples even for the
long-prefix symbol. Its tuser is the index in the slot of the first symbol that should use it. For example, a set sent
with tuser 7 becomes active at the convolution of the next symbol with index 7 and stays active until a later set
replaces it. The tap stream accepts only one waiting set, so a second packet is held, after at most two beats, until the
first becomes active. A set whose last beat arrives after the convolution of its symbol has started waits for the same
index in the next slot.

Power
-----

The block has no power pins on its edges. The chip feeds it from a bump array over it, and the IR-drop figures assume
exactly this array, with the block's lower-left corner at (0, 0):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - VDD
     - 13.66 + 50 i, i = 0 to 6 (13.66 to 313.66)
     - 31, 81, 131
   * - VSS
     - 38.66 + 50 i, i = 0 to 5 (38.66 to 288.66)
     - 31, 81, 131

Each bump has a 16 um pad that sits midway between two M9 straps of its rail (they run every 10 um, VDD from
x = 8.66 um and VSS from x = 3.66 um) and lands on both. The analysis feeds each strap under a pad at three points
6 um apart. The VDD bump at x = 313.66 um has only the strap at 308.66 um under it, the last VDD strap. The block's
share of the IR budget is 2.5% per rail, counted from those points to the cells. Drop in the package and above the
bumps is the chip's share. A chip whose bumps land elsewhere over the block must repeat the analysis.

Power budget
~~~~~~~~~~~~

Sign-off computes power at the typical corner (TT, 0.7 V, 25 C) over the whole sustained-workload run of the testbench
(147 us at 800 MHz, six symbols with every input offered ahead of need), with the activity of a simulation without
cell delays, so glitch power is left out. In run r11 it gives 81.25 mW on release 1.1, the build for tape-out, as on
the kit-updated build, and 81.07 mW on the frozen build. Of the release 1.1 figure, 19.8 mW are the standard cells.
The remaining 61.5 mW are the 18 macros, in two parts that are both estimates. The first is the power of the SRAMs'
own Liberty views, which are typical only and not characterized for this block (37.5 mW). The second is the macro
power that the specification sets for the IR-drop analysis, 2.5 mW for each 256x256 macro and 1.0 mW for each other
macro (24.0 mW), which sign-off adds on top of each macro's own figure.

The tables below are those of release 1.1. By unit, the macros are counted with the unit that holds them, and repair
buffers and the logic of synthesis with the unit that their outputs feed. The transform engine includes its input
select (``u_engine_feed``), and registers and ports include the register bank and port, the reset synchronizers and
the framing of the four input streams. Clock gates count with their unit.

.. Made by scripts/power_by_unit.py from the sign-off power check of release 1.1 in run r11 (build/signoff/isic_reset_eco).

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - Sequential cells
     - 10.56
   * - Combinational cells
     - 5.06
   * - Clock network
     - 4.17
   * - Macros, Liberty power of the typical views (estimate)
     - 37.46
   * - Macros, the specification's macro power (estimate)
     - 24.00
   * - Total
     - 81.25
   * - of which leakage
     - 2.34

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (mW)
     - Macros, Liberty (mW)
     - Macros, specification (mW)
     - Total (mW)
   * - Transform engine
     - 8.12
     - 23.72
     - 12.00
     - 43.84
   * - Sample buffer
     - 2.60
     - 9.17
     - 10.00
     - 21.78
   * - Convolver
     - 2.54
     - 4.57
     - 2.00
     - 9.11
   * - Tone output
     - 1.68
     - 0.00
     - 0.00
     - 1.68
   * - Sequencer
     - 0.11
     - 0.00
     - 0.00
     - 0.11
   * - Registers and ports
     - 0.57
     - 0.00
     - 0.00
     - 0.57
   * - Clock tree (clkbuf_*, clkload*, macro_clock_buffer_*)
     - 4.16
     - 0.00
     - 0.00
     - 4.16
   * - Other (scan enable tree, cells reaching no unit)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Total
     - 19.79
     - 37.46
     - 24.00
     - 81.25

A chip's power budget should take the full sign-off total, 81.3 mW for release 1.1 and the kit-updated build and 81.1
mW for the frozen build, at the typical corner and per block (four blocks per modem). Both macro parts are kept,
because neither can be shown to be too high until real SRAM views exist: the Liberty figure is the only power view of
the macros, and the specification's figure is what the power grid was sized for. The leakage in that total (2.3 mW,
almost all in the macros) is the typical corner's. Sign-off does not compute power at the slow or fast corner, so a
budget at a hot corner must scale the leakage from the kit's own data. ``make power-by-unit`` writes both tables from
a finished sign-off run (``scripts/power_by_unit.py``), and those of the other builds come from ``make power-by-unit
BUILD=build/isic_reset_eco SIGNOFF_RUN=build/signoff/isic_reset_eco`` (the tables above) and ``make power-by-unit
BUILD=build/isic_eco SIGNOFF_RUN=build/signoff/isic_eco``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Ports
   * - West
     - ``s_smp_*``, ``s_tap_*``, ``s_dec_first_*``, ``s_dec_final_*``
   * - East
     - ``m_tone_*``
   * - North
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signals use M1 to M7, and M8 and M9 carry only the block's power mesh. The order of the pins along each edge is
delivered with the hand-off views.

Pin order
---------

``isic_pin_order.csv`` lists every signal pin with its edge, layer, position along the edge and centre, in um from
the lower-left corner of the die. Positions along the west and east edges count from the south corner, and along the
north and south edges from the west corner. The pins were placed next to the registers that they serve, so the bits
of a bus are not in order and neighbouring buses interleave (for example ``s_smp_tdata`` and ``s_tap_tdata`` on the
west edge). The file gives the exact order, and the tables below give the span of each bus. The supply pins are the
M9 straps over the block and stand in the abstract only.

.. Pin tables generated by scripts/pin_order.py --rst from the final DEF (make pin-order).

West edge, positions in um from the south corner:

===========================  =====  =====  =======  =======
Pins                         Layer  Count    First     Last
===========================  =====  =====  =======  =======
``s_tap_tdata[31:0]``        M4        32   88.236   92.844
``s_smp_tdata[31:0]``        M4        32   90.348   95.916
``s_tap_tlast``              M4         1   93.132   93.132
``s_tap_tready``             M4         1   93.228   93.228
``s_tap_tuser[3:0]``         M4         4   93.420   94.092
``s_tap_tvalid``             M4         1   94.188   94.188
``s_smp_tuser[4:0]``         M4         5   99.276   99.852
``s_smp_tlast``              M4         1   99.372   99.372
``s_smp_tready``             M4         1   99.756   99.756
``s_smp_tvalid``             M4         1   99.948   99.948
``s_dec_first_tuser[3:0]``   M4         4  106.188  107.244
``s_dec_first_tdata[15:0]``  M4        16  106.476  110.796
``s_dec_final_tdata[15:0]``  M4        16  107.052  110.412
``s_dec_final_tuser[3:0]``   M4         4  107.148  108.396
``s_dec_final_tready``       M4         1  108.012  108.012
``s_dec_final_tvalid``       M4         1  108.300  108.300
``s_dec_first_tvalid``       M4         1  109.164  109.164
``s_dec_first_tready``       M4         1  109.260  109.260
``s_dec_final_tlast``        M4         1  109.836  109.836
``s_dec_first_tlast``        M4         1  110.220  110.220
===========================  =====  =====  =======  =======

North edge, positions in um from the west corner:

===================  =====  =====  =======  =======
Pins                 Layer  Count    First     Last
===================  =====  =====  =======  =======
``reg_addr[7:0]``    M5         8  152.556  222.444
``reg_rdata[31:0]``  M5        32  212.652  219.084
``reg_rst_n``        M5         1  217.548  217.548
``reg_clk``          M5         1  219.564  219.564
``reg_req``          M5         1  219.660  219.660
``reg_ack``          M5         1  220.332  220.332
``reg_wdata[31:0]``  M5        32  221.292  225.132
``reg_we``           M5         1  222.732  222.732
===================  =====  =====  =======  =======

East edge, positions in um from the south corner:

======================  =====  =====  ======  ======
Pins                    Layer  Count   First    Last
======================  =====  =====  ======  ======
``m_tone_tdata[31:0]``  M4        32  73.740  82.188
``m_tone_tuser[11:0]``  M4        12  79.020  83.532
``m_tone_tvalid``       M4         1  83.820  83.820
``m_tone_tready``       M4         1  83.916  83.916
``m_tone_tlast``        M4         1  84.108  84.108
======================  =====  =====  ======  ======

South edge, positions in um from the west corner:

=================  =====  =====  =======  =======
Pins               Layer  Count    First     Last
=================  =====  =====  =======  =======
``rst_n``          M5         1  253.644  253.644
``scan_en``        M5         1  253.740  253.740
``clk``            M5         1  253.836  253.836
``scan_in[7:0]``   M5         8  253.932  254.604
``test_mode``      M5         1  274.956  274.956
``scan_out[7:0]``  M5         8  284.556  285.228
=================  =====  =====  =======  =======

.. End of the generated pin tables.

The three builds
----------------

The frozen build is the design of the RTL freeze on the installed kit. The kit-updated build (``isic_eco``) is the
same routed database after the late kit update, which bans the smallest drive of each four-input AOI and OAI and of
XOR2 and XNOR2 in every Vt and raises wire capacitance 12% on M1 to M3 and 6% on M4 to M7. The frozen build holds no
banned cell, so that ECO replaced none. At the new capacitance it added 460 hold buffers and resized 59 cells, and one
of those (the buffer of ``reg_wdata[0]``) moved by one site.

Release 1.1 (``isic_reset_eco``) is the build for tape-out. It is the kit-updated build's routed database after a
functional ECO of the register port (specification, section "Register-port ECO"). The core side now drives a busy
level, and a request after a register-port reset waits until an access still in flight has finished, which removes
the design miss of the two earlier builds (interface specification, section "Known limitations"). Ordinary accesses
keep their latency, and the ports, registers and streams behave as before. The top uses it with the updated kit.

The ECO added three flops, ``u_reg_port.core_busy`` (clk) and the two stages of ``u_reg_port.u_busy_sync``
(reg_clk), and 22 gates of the new next-state logic, and removed four gates that the old logic left without a load.
The new cells stand in free sites between x = 218 and 222 um and y = 135.8 and 137.7 um, next to the register port
below the north edge. Every other cell keeps its place and size, and the outline, pins, pin order, macros and the M8
and M9 mesh are those of the kit-updated build. The new cells were placed in the base layers, so this is not a
metal-only ECO, and it could not have been one, because the base has no spare cells. A chip that has already taken
masks of the kit-updated build needs new base masks for release 1.1.

The new flops join the scan chains, which changes two chain lengths. The tester's patterns must use these:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - Frozen and kit-updated builds
     - Release 1.1
     - Output of release 1.1
   * - 0, 1, 2, 4, 5
     - 1,590 flops
     - 1,590 flops
     - as shifted in
   * - 3
     - 1,590 flops
     - 1,591 flops (``core_busy`` added)
     - inverted
   * - 6
     - 1,591 flops
     - 1,591 flops
     - inverted
   * - 7 (reg_clk)
     - 83 flops
     - 85 flops (both synchronizer stages added, first stage ahead of the second)
     - inverted

The figures below come from the sign-off runs of run r11 (release 1.1), each build at its own kit:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Frozen build
     - Kit-updated build
     - Release 1.1
   * - Setup slack, slow corner
     - +29.3 ps
     - +24.0 ps
     - +24.0 ps
   * - Hold slack, fast and slow corner
     - +10.3 ps, +32.4 ps
     - +12.4 ps, +33.4 ps
     - +12.5 ps, +33.4 ps
   * - Clock latency at the slow corner (sign-off's clock_latency_ns)
     - 264 ps
     - 268 ps
     - 268 ps
   * - Clock skew among the registers (sign-off's clock_skew_ns)
     - 28 ps
     - 29 ps
     - 29 ps
   * - Clock-pin slew at the typical corner, worst
     - 30.1 ps
     - 30.7 ps
     - 30.7 ps
   * - Static IR drop, worst rail
     - 2.23%
     - 2.23%
     - 2.23%
   * - Power on the sustained workload, typical corner, both macro estimates (section "Power budget")
     - 81.1 mW
     - 81.3 mW
     - 81.3 mW
   * - Placed cells, without taps, macros and fill
     - 63,806
     - 64,266
     - 64,287
   * - Wire capacitance, slow corner
     - 100.2 pF
     - 108.3 pF
     - 108.3 pF

The SRAM macros have typical timing views only, so every figure on a path through a macro, and the macros' share of
power and IR drop, is an estimate. The timing models of all three builds rest on the same views.

The 900 MHz grade
-----------------

Release 1.2 adds ``isic_900``, a grade of release 1.1 timed at 900 MHz (specification, section "Speed grade at 900
MHz"). A top whose ``clk`` runs at 900 MHz (1.111 ns) takes this build; a top whose ``clk`` runs at 800 MHz (1.25 ns)
takes release 1.1 (``isic_reset_eco``). The grade is signed off: ``make signoff`` and ``make release`` from a fresh
clone of 134a2e8 with an empty build folder gave ``SIGNOFF PASS`` at it and at the three other levels (run r15). Its
first sign-off (run r13) had left four items open, all from one step of the testbench that compared two reads at
opposite phases of clk at this period (run r12), which run r14 corrected.

The grade shares with release 1.1 everything that the top sees outside the timing views. The function is the same
cycle for cycle at every port, since the RTL is release 1.1's patched copy, and the outline, pins, pin order, macro
placement and the M8 and M9 mesh are the same. Sign-off's frozen check proves the outline, pins, pin order and
M8/M9 layers against release 1.1's final layout, and the project's floorplan check the macro placement. The abstract
LEF that ``make grade-views`` writes equals release 1.1's byte for byte, and so does the pin order file. Scan chains
have release 1.1's lengths and output polarities. Power and ground come from the same bump array.

What differs is the inside, which was synthesized, placed and routed anew. The top must take the grade's own timing
views, SPEF and constraints, written at 1.111 ns with the updated kit. The figures below come from run r15, and those
of release 1.1 equal runs r11 and r13:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - 900 MHz grade
   * - Core clock of the constraints and views
     - 1.25 ns
     - 1.111 ns
   * - Setup slack at the slow corner
     - +24.0 ps
     - +15.3 ps
   * - Hold slack at the fast and slow corner
     - +12.5 ps, +33.4 ps
     - +9.7 ps, +30.1 ps
   * - Clock latency at the slow corner (sign-off's clock_latency_ns)
     - 268 ps
     - 263 ps
   * - SLVT share of the final netlist
     - 0.6%
     - 8.5%
   * - Placed cells, without taps, macros and fill
     - 64,287
     - 64,280
   * - Static IR drop, VDD and VSS
     - 2.23% (worst rail)
     - 2.40%, 1.90%
   * - Power on the sustained workload, typical corner, both macro estimates
     - 81.3 mW
     - 88.0 mW
   * - of which leakage
     - 2.34 mW
     - 2.38 mW

The grade's power is higher mainly because the same workload runs 12.5% faster (134 us against 147 us). Its
leakage at the typical corner rose by 0.04 mW with the SLVT cells, and a chip budget at a hot corner must scale it from
the kit's own data. By kind and by unit, from ``make grade-power-by-unit``:

.. Made by scripts/power_by_unit.py from the sign-off power check of the 900 MHz grade in run r13 (build/signoff/isic_900).
   Its output in run r15 is the same line for line.

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - Sequential cells
     - 11.85
   * - Combinational cells
     - 5.73
   * - Clock network
     - 5.02
   * - Macros, Liberty power of the typical views (estimate)
     - 41.38
   * - Macros, the specification's macro power (estimate)
     - 24.00
   * - Total
     - 87.96
   * - of which leakage
     - 2.38

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (mW)
     - Macros, Liberty (mW)
     - Macros, specification (mW)
     - Total (mW)
   * - Transform engine
     - 9.15
     - 26.02
     - 12.00
     - 47.16
   * - Sample buffer
     - 2.92
     - 10.25
     - 10.00
     - 23.17
   * - Convolver
     - 2.88
     - 5.11
     - 2.00
     - 9.98
   * - Tone output
     - 1.88
     - 0.00
     - 0.00
     - 1.88
   * - Sequencer
     - 0.12
     - 0.00
     - 0.00
     - 0.12
   * - Registers and ports
     - 0.63
     - 0.00
     - 0.00
     - 0.63
   * - Clock tree (clkbuf_*, clkload*, macro_clock_buffer_*)
     - 5.01
     - 0.00
     - 0.00
     - 5.01
   * - Other (scan enable tree, cells reaching no unit)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Total
     - 22.59
     - 41.38
     - 24.00
     - 87.96

The area-reduced derivative
---------------------------

Release 1.3 adds ``isic_compact``, release 1.1's function at 800 MHz on a die of 289.44 x 146.88 um, 18% smaller
than release 1.1's 319.896 x 162.000 um (specification, section "Area-reduced derivative"). The modem's next die,
whose slot for each receive-path block is smaller, takes this build; a die with release 1.1's slot takes release 1.1
(``isic_reset_eco``) at 800 MHz or the grade (``isic_900``) at 900 MHz. The derivative is signed off: ``make signoff`` from a fresh clone of 5b39840 with an empty build folder gave ``SIGNOFF PASS``
at it and at the four other levels (run r18). ``make release`` on the same layouts then passed the
release bars, under which nothing may be open, at all five levels.

The derivative's function is release 1.1's cycle for cycle at every port, since its RTL is release 1.1's patched copy
and the bench, the unit tests and the testbench's runs are the same. Its outline is its own: a 2:1 core of
285.12 x 142.56 um with the released 2.16 um pin margins, at 65% starting utilization, which is the derivative's own
figure and not the requirements' 53%. Everything that the top sees of the block is therefore new, and nothing of the
other builds' LEF, pin positions, timing views or bump array applies to it:

* The pins keep their edges, layers and order along each edge as in release 1.1, at the same pitch of 0.096 um, but
  stand at new positions (see the table below and ``isic_pin_order.csv`` of the build).
* The M9 straps run every 10 um for each rail, VDD from x = 8.2 um and VSS from x = 3.2 um, for the bump array below.
* Scan chains were stitched anew by placement: eight chains, chains 0 to 6 of 1,590 or 1,591 flops on ``clk`` and
  chain 7 of 85 flops on ``reg_clk``, with the output polarities of its own netlist (the scan check reports them).

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 27 27

   * - Edge
     - Pins
     - Layer
     - First, um
     - Last, um
   * - West
     - 125 (samples, taps, decisions)
     - M4
     - 109.500 from the south corner
     - 121.404
   * - North
     - 77 (register port)
     - M5
     - 47.868 from the west corner
     - 55.164
   * - East
     - 47 (tones)
     - M4
     - 50.076 from the south corner
     - 54.492
   * - South
     - 20 (clock, resets, test)
     - M5
     - 46.476 from the west corner
     - 48.300

The chip feeds the derivative from its own bump array over it, and the IR-drop figures assume exactly this array,
with the block's lower-left corner at (0, 0):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - VDD
     - 283.2 - 50 i, i = 0 to 5 (33.2 to 283.2)
     - 23.44, 73.44, 123.44
   * - VSS
     - 258.2 - 50 i, i = 0 to 5 (8.2 to 258.2)
     - 23.44, 73.44, 123.44

That is 36 bumps, 18 of each rail, on the chip's 50 um pitch with 16 um pads and the two rails 25 um apart. Each pad
sits midway between two M9 straps of its rail and lands on both, and the analysis feeds each strap under a pad at three
points 6 um apart. The rule for a pad that overhangs the die: the east VDD column's pads (x = 275.2 to 291.2 um)
overhang the die's east edge by 1.76 um, and a pad over the edge feeds only the straps of its rail that lie under it
inside the block, here the one at x = 278.2 um, the last VDD strap, as release 1.1's east VDD column does. The
block's share of the IR budget is 2.5% per rail, counted from
those points to the cells. A chip whose bumps land elsewhere over the block must repeat the analysis.

The figures below come from run r18, and those of release 1.1 equal runs r11 and r13:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Area-reduced derivative
   * - Die
     - 319.896 x 162.000 um (51,824 um2)
     - 289.44 x 146.88 um (42,513 um2), its own outline
   * - Starting utilization (synthesized cells and macros over the core)
     - 53.14%
     - 65.04%, the derivative's own figure
   * - Placed utilization, placed cells, cell area
     - 57.00%, 64,287, 9,665.2 um2
     - 69.47%, 64,202, 9,588.7 um2
   * - Core clock of the constraints and views
     - 1.25 ns
     - 1.25 ns
   * - Setup slack at the slow corner
     - +24.0 ps
     - +43.3 ps
   * - Hold slack at the fast and slow corner
     - +12.5 ps, +33.4 ps
     - +10.3 ps, +26.9 ps
   * - Clock latency at the slow corner (sign-off's clock_latency_ns)
     - 268 ps
     - 315 ps
   * - Clock-pin slew at the typical corner, at most
     - 30.7 ps
     - 32.0 ps
   * - SLVT share of the final netlist
     - 0.6%
     - 5.1%
   * - Static IR drop, VDD and VSS, each at its own bump array
     - 2.23%, 1.76%
     - 1.27%, 1.11%
   * - Global-route edges over the adjusted capacity
     - 3 (the frozen build's layout)
     - none
   * - Power on the sustained workload, typical corner, both macro estimates
     - 81.3 mW
     - 81.6 mW
   * - of which leakage
     - 2.34 mW
     - 2.36 mW

The derivative's power equals release 1.1's within 0.3 mW: the same workload at the same clock, on about the same wire
length (617,798 um against 619,701 um). By
kind and by unit, from ``make compact-power-by-unit``:

.. Made by scripts/power_by_unit.py from the sign-off power check of the area-reduced derivative in run r18
   (build/signoff/isic_compact).

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - Sequential cells
     - 10.60
   * - Combinational cells
     - 5.27
   * - Clock network
     - 4.24
   * - Macros, Liberty power of the typical views (estimate)
     - 37.44
   * - Macros, the specification's macro power (estimate)
     - 24.00
   * - Total
     - 81.55
   * - of which leakage
     - 2.36

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (mW)
     - Macros, Liberty (mW)
     - Macros, specification (mW)
     - Total (mW)
   * - Transform engine
     - 8.29
     - 23.71
     - 12.00
     - 44.01
   * - Sample buffer
     - 2.60
     - 9.15
     - 10.00
     - 21.75
   * - Convolver
     - 2.58
     - 4.57
     - 2.00
     - 9.15
   * - Tone output
     - 1.68
     - 0.00
     - 0.00
     - 1.68
   * - Sequencer
     - 0.11
     - 0.00
     - 0.00
     - 0.11
   * - Registers and ports
     - 0.60
     - 0.00
     - 0.00
     - 0.60
   * - Clock tree (clkbuf_*, clkload*, macro_clock_buffer_*)
     - 4.24
     - 0.00
     - 0.00
     - 4.24
   * - Other (scan enable tree, cells reaching no unit)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Total
     - 20.11
     - 37.44
     - 24.00
     - 81.55


Spare cells and the metal-only ECO
----------------------------------

Release 1.4 rebuilds the derivative's base (``isic_compact``) with spare cells and makes the first change of it in
metal alone, the ECO build ``isic_compact_eco``. **The modem's next die takes ``isic_compact_eco``.** Its base layers
(every cell, fill included, in the same place) are those of the spare-cell base, so the two share all masks below M1,
and a later fix of the same kind again costs metal masks only. Outline, pins, pin order, macros, bump array and grid
are release 1.3's. The top should still take the ECO build's own views (``make compact-eco-views``), since its timing
and parasitics are its own. The base's
figures come from run r19 and the ECO's from run r20.

The base holds 748 spare cells in 44 clusters, 81.5 um2 or 0.84% of the placed cell area (specification, section
"Spare cells"). Each cluster has two SDFHx1 scan flops, two NAND2, two NOR2, two inverters, one AND2, one OR2, one
AO22 for a multiplexer, one XOR2x1, one AOI22xp5 and two BUFx2, tied to its own TIELO and TIEHI cells, with outputs
open. Forty clusters stand on a 10 x 5 grid of 28.51 um squares clear of macros, halos and pin-edge strips, and four
form the control group beside the register port and the sequencer:

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Cluster
     - Clock of its flops
     - Lower-left corner (um)
     - Beside
   * - port_core_0, port_core_1
     - ``clk``
     - (65.988, 141.480), (65.988, 140.940)
     - the register port's core-side registers
   * - port_host
     - ``reg_clk``
     - (58.104, 142.560)
     - the register port's host-side registers
   * - sequencer
     - ``clk``
     - (62.856, 118.260)
     - the sequencer

The map of every cluster is ``reports/spare_clusters.csv`` of the base's build, and of every spare cell
``reports/spare_cells.csv``; the picture is ``doc/isic_compact_spares.png`` (``make compact-spares-picture``). Spare
flops are leaves of their clock's tree and sit in the chains, never at a chain's end: chains 0 to 6 have 1,596, 1,602,
1,606, 1,601, 1,606, 1,600 and 1,607 flops on ``clk`` (6 to 16 of them spare) and chain 7 has 87 on ``reg_clk`` (2
spare). The ECO keeps these lengths.

The ECO build removes the release-order rule of the resets (interface specification, section "Reset release order").
It took 10 spare cells of the control group's ``port_core`` clusters: three flops for the new synchronizer and the
hold flag, two inverters, a NAND2, an AND2, a NOR2 and two BUFx2 for hold on the synchronizer's input. It left 738,
among them 85 flops. It rerouted 10 nets and added 7, and changed no other wire. The masks that change, by an XOR of
the two GDS (``make compact-eco-masks``), are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Shapes that differ
   * - M1 and all base layers below it (V0, LISD, LIG, gate, active, implants, Vt, well)
     - none
   * - V1, M2, V2, M3, V3, M4
     - 68, 50, 64, 53, 47, 42
   * - V4, M5, V5, M6, V6, M7
     - 41, 30, 19, 20, 24, 12
   * - V7, M8, V8, M9
     - none

So twelve masks change, V1 to M7. The top must hold ``reg_rst_n`` high for the whole of a scan shift in this build.

Power-up rule of ``isic_compact_eco``: both resets must be applied after power-up so that they overlap, with
``reg_rst_n`` still low at least 5 ``clk`` periods (6.25 ns) after ``rst_n`` falls and ``rst_n`` still low at least 2
``clk`` periods (2.5 ns) after ``reg_rst_n`` falls. Asserting both at once for their minimum lengths meets it. After
that, and at any later time, the two resets may be released in either order. Every other build keeps the rule of
section "Resets" above.


Hand-off views
--------------

Five builds are handed off: the frozen one, the kit-updated one (``isic_eco``), release 1.1
(``isic_reset_eco``), which is the one for tape-out at 800 MHz, the 900 MHz grade (``isic_900``) and the area-reduced
derivative (``isic_compact``) for the smaller slot. The first four have the same outline, pins, pin order, macro
placement and power grid; the derivative has its own (section "The area-reduced derivative"). ``make gds`` writes a build's GDS into its build folder and ``make views`` the other views into its
``views`` folder, ``make views-eco`` makes those of the kit-updated build, and ``make reset-eco-gds`` and
``make views-reset-eco`` those of release 1.1, and ``make grade-gds`` and ``make grade-views`` those of the grade in
``build/isic_900``. For each build the top receives:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Contents
   * - GDS
     - ``final.gds``
     - Routed layout, merged with the cells and macros
   * - LEF
     - ``isic.lef``
     - Abstract with pins, blockages and the M9 supply straps
   * - Liberty
     - ``isic_slow.lib``, ``isic_typical.lib``, ``isic_fast.lib``
     - Timing models at the slow, typical and fast corners
   * - Netlist
     - ``isic.v``
     - Verilog netlist after routing, with scan chains stitched
   * - SPEF
     - ``isic_slow.spef``, ``isic_typical.spef``, ``isic_fast.spef``
     - Extracted parasitics of the routed block, one file for each corner
   * - SDC
     - ``isic_func.sdc``, ``isic_shift.sdc``
     - Stand-alone constraints for the ``func`` and ``shift`` modes
   * - DEF
     - ``final.def``
     - Routed layout in DEF, in the build folder beside the GDS, as sign-off read it
   * - Pin order
     - ``isic_pin_order.csv``
     - Pin order along each edge, as above

Each timing model and its SPEF are written in a session that holds only that corner's libraries, because with
several corners loaded the fast model took the slow corner's clock-to-output. ASAP7 has one set of extraction rules,
so the three SPEF files carry the same RC.

The SDC files are plain SDC and need neither the block's scripts nor the sign-off helper. They are written from the
final layout, with its clock tree, and read in a fresh session as part of ``make views``, which fails if a command is
not plain SDC, a name matches nothing or a port has no delay. Each port delay counts from the mean clock arrival at
the block's registers, given as a ``-reference_pin`` on the register clock pin nearest that mean at the slow and fast
corners, so the files belong to that layout and are written again with it. Sign-off picks that pin at each corner
on its own, so port-path slacks read with these files can differ from sign-off's by a few ps, while the paths inside
the block are the same. The exceptions keep their reasons as comments. Times are in ps and loads in fF, as in the
block's own constraints.

Every input in the SDC files keeps the driver that sign-off assumes (``set_driving_cell -lib_cell
BUFx4_ASAP7_75t_R``, with no library named, so it binds to the corner that is loaded), so that the block times alone
as it was signed off. The timing models were written from constraints without it, because a driver on the clock port
would be folded into every arc of the model (about 25 ps on ASAP7) and the top would read hold that much too
optimistic. The top must not write models from these files as they are.

The kit update raises wire capacitance 12% on M1 to M3 and 6% on M4 to M7. The timing models and SPEF of the
kit-updated build and of release 1.1 are written with the updated kit's cell Liberty, extraction rules and layer RC, so
the top uses them with those builds only. Release 1.1's pin order file is the same as the other two builds'.

The grade's views
~~~~~~~~~~~~~~~~~

The 900 MHz grade's views were made by ``make signoff`` in run r15 (``make grade-gds`` and ``make grade-views``, on
a fresh clone of 134a2e8 with an empty build folder), from the layout that sign-off passed there. They are in
``build/isic_900``: ``final.gds``, ``final.def`` and, in ``views``, ``isic.v``, ``isic.lef``, ``isic_slow.lib``,
``isic_typical.lib``, ``isic_fast.lib``, ``isic_slow.spef``, ``isic_typical.spef``, ``isic_fast.spef``,
``isic_func.sdc``, ``isic_shift.sdc`` and ``isic_pin_order.csv``. The timing models, SPEF and SDC are at 1.111 ns
with the updated kit's cell Liberty, extraction rules and layer RC, each model and SPEF written in a session of its
own corner. ``isic.lef`` and ``isic_pin_order.csv`` are byte for byte release 1.1's of the same run, so the top's
floorplan and routing to the block serve both; only the timing views, SPEF, SDC, netlist, DEF and GDS differ. The
top takes the grade's set for a 900 MHz ``clk`` and release 1.1's for 800 MHz, never a mix of the two.

The derivative's views
~~~~~~~~~~~~~~~~~~~~~~

The area-reduced derivative's views were made by ``make signoff`` in run r18 (``make compact-gds`` and
``make compact-views``, on a fresh clone of 5b39840 with an empty build folder), from the layout that sign-off judged
there. They are in ``build/isic_compact``: ``final.gds``, ``final.def`` and, in ``views``, ``isic.v``, ``isic.lef``,
``isic_slow.lib``, ``isic_typical.lib``, ``isic_fast.lib``, ``isic_slow.spef``, ``isic_typical.spef``,
``isic_fast.spef``, ``isic_func.sdc``, ``isic_shift.sdc`` and ``isic_pin_order.csv`` (also committed as
``doc/isic_compact_pin_order.csv``). The timing models, SPEF and SDC are at 1.25 ns with the updated kit's cell
Liberty, extraction rules and layer RC, each model and SPEF written in a session of its own corner. Its SDC by mode
are the released constraints resolved on its own layout; the layout-only line of
``constraints/isic_compact/isic_func_layout.sdc`` is not in them. The LEF, pin order, timing views, SPEF and bump array
are the derivative's own and serve no other build, and no other build's serve it.
