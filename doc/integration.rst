Integration notes
=================

The modem top holds four ``isic`` blocks, one per receive antenna. Each one sits between the prefix-stripped sample
stream of its antenna and the demapper, takes the demapper's first-pass and final decisions back, and hands on corrected
tones. These notes give what the top must provide and what it can rely on. The ports and registers are specified in the
interface specification, and the sizes and budgets behind the figures here are derived in the specification.

Clocks
------

``clk`` is the 800 MHz core clock, and the stream ports are timed on it. ``reg_clk`` is the 200 MHz register-port
clock. The block treats it as asynchronous to ``clk``, so it can come from any source, including a division of
``clk``. In scan shift both clocks run at 100 MHz from the tester, and their phase does not matter, because no chain
mixes them.

The port budgets count from the mean clock arrival at the block's port registers. The block's clock insertion delay is
in its timing model, and the top balances its own registers against that.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register-port front end. Either can be asserted asynchronously and
released at any time, because both edges are synchronized inside the block. Each reset must stay low for its minimum
length (see the specification, section "Clocks and resets") with its clock running. The two resets are independent. The
outcome of a reset of either domain alone, and of an access that meets one, is given in the interface specification,
section "Resets".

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
replaces it. The tap stream accepts only one waiting set, so a second packet is held until the first becomes active. A
set whose last beat arrives after the convolution of its symbol has started waits for the same index in the next slot.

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

Hand-off views
--------------

Both builds are handed off, the frozen one and the one after the kit update (``isic_eco``). Each has the same outline,
pins, macro placement and power grid. For each build the top receives:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - Routed layout, merged with the cells and macros
   * - LEF
     - Abstract with pins, blockages and the M9 supply straps
   * - Liberty
     - Timing model at the slow and fast corners
   * - Netlist
     - Verilog netlist after routing, with scan chains stitched
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes
   * - Pin order
     - Pin order along each edge

The kit update raises wire capacitance 12% on M1 to M3 and 6% on M4 to M7, so the top uses the updated kit's extraction
rules with the second build's views.
