ISI canceller interface
=======================

The block talks to the modem through five AXI4-Stream interfaces on the core clock ``clk``: samples, taps, two decision
streams in, and tones out. The host reaches the registers through a four-phase request and acknowledge port on its own
clock ``reg_clk``. Scan and test ports complete the list. Everything that the testbench checks at these ports is
specified here, and the arithmetic behind the tones is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low, asynchronous assertion allowed
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 200 MHz, asynchronous to clk
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - Register-port reset, active low, asynchronous assertion allowed
   * - ``s_smp_tdata``
     - in
     - 32
     - clk
     - Sample: [15:0] I, [31:16] Q, two's complement
   * - ``s_smp_tuser``
     - in
     - 5
     - clk
     - [3:0] symbol index in its slot (0 to 13), [4] no predecessor (the previous symbol was not received)
   * - ``s_smp_tlast``, ``s_smp_tvalid``
     - in
     - 1
     - clk
     - tlast on sample 4095 of a symbol
   * - ``s_smp_tready``
     - out
     - 1
     - clk
     -
   * - ``s_tap_tdata``
     - in
     - 32
     - clk
     - Tap h[m]: [15:0] real, [31:16] imaginary, Q0.15
   * - ``s_tap_tuser``
     - in
     - 4
     - clk
     - Index (0 to 13) of the first symbol whose convolution uses this set
   * - ``s_tap_tlast``, ``s_tap_tvalid``
     - in
     - 1
     - clk
     - Beats h[1] to h[L], tlast on h[L], L = 1 to 128
   * - ``s_tap_tready``
     - out
     - 1
     - clk
     -
   * - ``s_dec_first_tdata``
     - in
     - 16
     - clk
     - First-pass decision: [7:0] I, [15:8] Q, signed 8-bit, subcarriers 0 to 4095 in natural order
   * - ``s_dec_first_tuser``
     - in
     - 4
     - clk
     - Symbol index
   * - ``s_dec_first_tlast``, ``s_dec_first_tvalid``
     - in
     - 1
     - clk
     - tlast on decision 4095
   * - ``s_dec_first_tready``
     - out
     - 1
     - clk
     -
   * - ``s_dec_final_*``
     - 
     - 
     - clk
     - Final decisions, same five signals and formats as the first-pass stream
   * - ``m_tone_tdata``
     - out
     - 32
     - clk
     - Tone: [15:0] I, [31:16] Q
   * - ``m_tone_tuser``
     - out
     - 12
     - clk
     - Natural tone index k
   * - ``m_tone_tlast``, ``m_tone_tvalid``
     - out
     - 1
     - clk
     - tlast with the 4096th tone of a symbol
   * - ``m_tone_tready``
     - in
     - 1
     - clk
     -
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - reg_clk
     - Request, and write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - Byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable, and test mode (opens all clock gates). Both low in functional use.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, chain 7 on reg_clk
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Synchronous inputs are registered at the pin, and outputs come straight from flops.

Port timing
~~~~~~~~~~~

Each interface has one budget for its inputs and its outputs, including the tready of an input stream and the tready
into the tone stream. The budget is the delay outside the block, counted from the mean clock arrival at the block's
port registers. The minimum external delay is 0, so hold is checked at the pins as well.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Interface
     - Clock
     - Budget
     - Left inside the block for setup
   * - Samples (``s_smp_*``)
     - clk
     - 450 ps
     - 765 ps
   * - Decisions (``s_dec_*``)
     - clk
     - 600 ps
     - 615 ps
   * - Taps (``s_tap_*``)
     - clk
     - 680 ps
     - 535 ps
   * - Tones (``m_tone_*``)
     - clk
     - 560 ps
     - 655 ps
   * - Register port (``reg_*``)
     - reg_clk
     - 2.0 ns
     - 2.965 ns
   * - Resets, scan and test ports, functional mode
     - clk
     - 625 ps
     - 590 ps
   * - Every port in shift mode
     - 10 ns clocks
     - 2.0 ns
     - 7.965 ns

The last column is the period less the budget and 35 ps of setup uncertainty. Inputs are assumed to be driven by a
BUFx4_ASAP7_75t_R, and outputs to drive 5 fF.

Streams
-------

The streams follow AXI4-Stream with these rules:

* A beat is transferred at a rising edge of ``clk`` where tvalid and tready are both high.
* A source asserts tvalid without waiting for tready, and holds tvalid, tdata, tuser and tlast until the beat is
  transferred. The tone stream follows the same rule, except that a core reset can withdraw it (see "Resets").
* The block may hold tready low in any cycle and may raise it without tvalid. Each input stream enters through a
  two-beat input register. Wherever this document says that a stream waits with tready low, tready falls only after
  that register has taken up to two beats, which wait there and are not lost. A source may leave gaps anywhere in a
  packet.
* tlast ends a packet. tkeep, tstrb, tid, tdest and twakeup are not used, and all beats are full beats.
* The tuser of an input packet is taken from its first beat, and the tuser of later beats is ignored.

A sample packet is one symbol of 4096 samples. A packet that ends early is padded with zero samples to 4096 (FLAGS[6]),
and beats after the 4096th up to tlast are dropped (FLAGS[7]). Decision packets are padded with zero decisions or cut
in the same way (FLAGS[2] to [5]). A tap packet with more than 128 beats is cut after the 128th (FLAGS[8]).

Each sample packet produces 4096 tones, whether or not the symbol is corrected, in the order of the sample
packets. Tones leave in bit-reversed order, so the indices on ``m_tone_tuser`` run 0, 2048, 1024, 3072, 512 and so on.

Symbol pairing
~~~~~~~~~~~~~~

In normal operation symbol n (sample packet with index i_n) pairs with the first-pass packet with index i_n and the
final packet with index i_(n-1). Streams are consumed in order. A decision packet is not taken before the first beat
of its symbol's sample packet has been accepted. The symbol with index 0 has the long prefix (352), the others the
normal one (288).

A symbol has no predecessor, and needs no final packet, after a core reset (the first symbol), when its
``s_smp_tuser[4]`` is 1, or when i_n is not (i_(n-1) + 1) mod 14. It then runs with x(n-1) = 0, and any final
decisions held for an earlier symbol are not used.

Three special cases keep the pairing in step:

* A packet whose index is neither the one expected now nor the one expected next (the next symbol's) is dropped whole
  through its tlast, and FLAGS[0] (first-pass) or FLAGS[1] (final) is set.
* A packet that carries the index expected next, while the current symbol still waits on that stream, means that the
  current symbol's packet was lost. The current symbol is left uncorrected (FLAGS[9]) and the packet is kept for the
  next symbol.
* A symbol whose awaited packet is not offered for DEADLINE consecutive cycles is left uncorrected (FLAGS[9]). A cycle
  counts while the symbol is the oldest one still being paired, all its samples have been received, and tvalid of a
  stream that it waits on is low. Any other cycle restarts the count. The count starts two cycles after the symbol's
  last sample is accepted, or after the padding of a short packet, one sample a cycle, so a packet first offered at
  the (DEADLINE + 2)th clk edge after that sample is still used, and one offered later is not. A packet for that
  symbol that comes later is dropped as a mismatch.

For example, while symbol 6 is being paired the final stream should carry index 5 next. A final packet with index 9
is dropped (FLAGS[1]). A final packet with index 6 shows that the final decisions of symbol 5 were lost, so symbol 6 is
left uncorrected (FLAGS[9]) and the packet is kept for symbol 7.

A decision packet can also stop part-way, with tvalid low after some beats. DEADLINE bounds only the wait for a packet
that has not started. Once the first beat of a packet has been taken for an IFFT, the block waits for the rest however
long tvalid stays low, and DEADLINE no longer applies to that packet. The engine moves only when a sample enters it, so
the outputs of the frame before the stopped one wait as well. If that frame was an FFT, only the first k + 1 of its
tones are sent, where k is the number of beats taken from the stopped packet. If it was an IFFT, the convolution and
FFT of its symbol wait too. No tone of the stopped packet's symbol is sent and no other frame starts. Pairing goes on
as usual, so a later symbol whose packet is queued behind the stopped one is left uncorrected once all its samples are
in and DEADLINE has passed (FLAGS[9]), and its other packet is drained. Samples are taken until both slots are in use.
The wait ends when the rest of the packet arrives or at a core reset, after which the source restarts at a packet
boundary (see "Resets").

For example, with DEADLINE at 0x800, the final packet of symbol 1 stops after 1000 beats and symbol 2 follows. The FFT
of symbol 0 ran just before, so 1001 of its tones are sent and then no more. After 2048 cycles with all of symbol 2
received and its final packet not offered, FLAGS[9] is set and the first-pass packet of symbol 2 is drained.
TONE_SYMBOLS stays at 0 until the core is reset.

Tap sets
~~~~~~~~

Each tap packet delivers a set h[1..L]. The convolution of symbol u starts with the first IFFT or zero frame after its
last IFFT (its first-pass IFFT if it has no predecessor). Without delay that frame starts when the last IFFT has taken
its 4096th decision, at the clk edge of the packet's 4096th beat, or for a short packet one cycle after its tlast for
each padded decision. A set that arrives while no other set waits applies to u if its last beat (the 128th of a longer
packet) is accepted no later than that edge. Otherwise it waits for the next symbol with index u, unless the convolution
starts later. That happens when the FFT of the symbol before takes the next frame, as it does when u has no predecessor
and its IFFT directly follows the last IFFT of the symbol before, or when the last IFFT waits for room in the tone
output buffer (see "``m_tone_tready`` low" in "Where requests meet"). A set accepted after the edge may then apply to u,
but not one accepted after the first tone of u is offered. While the convolution runs, tap beats wait.

A set with tuser u is the shadow set until the convolution of the first symbol with index u starts, and there it becomes
the active set. If that symbol is not corrected, the set becomes active when its FFT starts. While a shadow set waits,
``s_tap_tready`` is low. After a core reset there is no active set, and symbols pass without correction until a set
becomes active.

Decision loop length
~~~~~~~~~~~~~~~~~~~~

The timing of the core is fixed by the cycles in which beats are offered and taken, so a decision loop without
contention has an exact length. It is counted from the cycle in which the last final decision of symbol n-1 is accepted
to the cycle in which the last tone of symbol n is transferred. The first-pass packet of n and the tap set are in before
the final packet starts, the final packet is offered without gaps, no other job waits and ``m_tone_tready`` stays high.
At M = 2 with 128 taps the loop takes exactly 16,310 cycles on a normal-prefix symbol and 13,300 on a long-prefix one.
With CONTROL[0] = 0 the FFT no longer waits for a convolution, and the loop of either kind of symbol takes exactly
4,131 cycles. A tap set that becomes active at symbol n adds one cycle to each figure.

Registers
---------

The registers live in the core domain. Addresses are byte addresses, bits [1:0] are ignored, reserved bits read 0 and
ignore writes, and any address not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CAPABILITY
     - RO
     - M
     - [3:0] number of convolver MACs, M
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] correction enable. With 0 the FFT runs on uncorrected samples, and decisions are still consumed and
       paired.
   * - 0x08
     - FLAGS
     - RW1C
     - 0x0000_0000
     - Sticky event bits, listed below. Writing 1 clears a bit.
   * - 0x0C
     - TWIDDLE_ADDR
     - RW
     - 0x0000_0000
     - [7:0] twiddle word address. A write also selects the low half.
   * - 0x10
     - TWIDDLE_DATA
     - WO, reads 0
     -
     - [15:0] cosine, [31:16] sine. The first write fills the low half (entry 2a), the second the high half (entry
       2a + 1), commits the 64-bit word and increments the address modulo 256.
   * - 0x14
     - DEADLINE
     - RW
     - 0x0000_4000
     - [19:0] cycles that a pending symbol may wait for a decision packet that is not offered. 0 disables it.
   * - 0x18
     - TONE_SYMBOLS
     - RO
     - 0x0000_0000
     - [31:0] symbols whose last tone has been transferred, wrapping at 2^32

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - FLAGS bit
     - Event
   * - 0
     - First-pass packet with a mismatched index, dropped
   * - 1
     - Final packet with a mismatched index, dropped
   * - 2
     - First-pass packet ended early, padded
   * - 3
     - First-pass packet ended late, cut
   * - 4
     - Final packet ended early, padded
   * - 5
     - Final packet ended late, cut
   * - 6
     - Sample packet ended early, padded
   * - 7
     - Sample packet ended late, cut
   * - 8
     - Tap packet longer than 128 beats, cut
   * - 9
     - A symbol was left uncorrected because a decision packet was lost or did not come within DEADLINE

CONTROL[0] is sampled once per symbol, when the first beat of its sample packet enters the sample buffer. That is at
the second clk edge after the beat is accepted, unless the beat waits in the input register behind the padding of a
short packet or while both slots are in use.

The host loads the twiddle table by writing TWIDDLE_ADDR = 0 and then 512 TWIDDLE_DATA words, T[0] to T[511] in
order, as defined in the specification, section "Twiddle table and octant mapping". For example, T[0] is written as
0x0000_4000 and T[24] as 0x025B_3FF5.

Register-port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``:

#. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds all four until
   ``reg_ack`` rises.
#. The block performs the access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host raises the next ``reg_req`` only after ``reg_ack`` is low.

``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both low and ``reg_rst_n`` is high.

The request crosses to the core through a two-flop synchronizer and the acknowledge returns through another. A write to
TWIDDLE_DATA that commits a word lands in the macro only in a cycle in which the engine does not read it, and its
acknowledge waits until then.

Release 1.1 (build ``isic_reset_eco``) adds a busy level to the handshake, so that a register-port reset cannot leave
an acknowledge behind that answers the next request. The core side drives ``core_busy``, a register that rises at the
``clk`` edge at which the core takes a request and falls at the edge at which its acknowledge falls, and a third
two-flop synchronizer carries it to ``reg_clk``. The register side takes a new request only while the synchronized
busy level is low, and looks at the synchronized acknowledge only while it waits for an answer. Section "Register-port
busy level" below gives the outcomes. The two earlier builds have no busy level.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - First-pass and final packets for one symbol offered together
     - At each engine frame boundary the engine takes whichever packet is offered, and the other stream waits with
       tready low. When both are offered the order is free, because d and the tones do not depend on it (the RTL
       takes the first-pass packet).
   * - A decision packet and a sample packet that has not started
     - The decision packet waits with tready low.
   * - A tap packet while a shadow set waits
     - ``s_tap_tready`` stays low until the shadow set becomes active.
   * - A tap set and the convolution of symbol u
     - As given in "Tap sets". A set that misses symbol u waits for the next symbol with index u, one slot later.
   * - Tap beats during a convolution
     - The tap buffer has one port and the convolver reads it every cycle, so tap beats wait with tready low while the
       convolution runs.
   * - A twiddle commit and a running transform
     - The commit waits for a cycle in which the engine does not read the table, and the acknowledge waits with it. A
       transform that spans the commit uses old and new entries, so the table must be loaded while no stream traffic
       runs.
   * - A TWIDDLE_ADDR write between the two halves of a word
     - The stored low half is discarded, and the next TWIDDLE_DATA write fills the low half at the new address.
   * - A FLAGS event and a write of 1 to the same bit in one cycle
     - The set wins, and the bit reads 1.
   * - A CONTROL write while symbols are in flight
     - Symbols whose first sample has entered the sample buffer keep the old value.
   * - A DEADLINE write while a symbol waits
     - The new value applies from the next cycle. A symbol that has already waited at least that long is left
       uncorrected then.
   * - A sample packet while both slots are in use
     - ``s_smp_tready`` stays low until the oldest slot has been read by its FFT.
   * - A TONE_SYMBOLS read while the count advances
     - The read returns the value from before or after the increment, never a mixture.
   * - ``m_tone_tready`` low
     - Tones wait in the output buffer. Only the frame after an FFT, whose inputs push out its tones, and the last
       sample of an FFT wait for room there. IFFT frames after them go on taking decisions, and the engine stops at
       the last sample of the next FFT. The input streams are then held in turn. Nothing is lost, but the budgets in
       the specification assume no back-pressure.

Resets
------

Power-up
~~~~~~~~

The state of the block is unknown at power-up, so its outputs are undefined until each reset has taken effect. A
``tvalid``, ``tready`` or ``reg_ack`` can be high in the first four cycles of its domain's clock after the reset is
first asserted, and a beat transferred then has no meaning. Both resets must therefore be applied after power-up,
for at least their minimum length, before any traffic, and ``rst_n`` must rise no earlier than ``reg_rst_n`` (see
"Both resets"). The ECO build of release 1.4 (``isic_compact_eco``) drops the order and has a power-up rule of its own
(see "Reset release order" below).

Core reset alone
~~~~~~~~~~~~~~~~

From the first cycle of the synchronized ``rst_n``, every ``s_*_tready`` and ``m_tone_tvalid`` is low and no beat is
transferred. A beat can still be transferred at the first three rising edges of ``clk`` after ``rst_n`` falls (four when
the fall comes too close before the first edge to be sampled there). After ``rst_n`` rises, the first beat can be
transferred at the fifth rising edge (the sixth in the same case). A tone packet in progress ends without its tlast, so
the sink discards a packet of fewer than 4096 tones. Beats already accepted are discarded. Pending symbols, both sample
slots, both tail regions, and the active and shadow tap sets are cleared, and the registers return to their reset
values. The twiddle table is memory and is kept.

After the reset ends, the first sample packet has no predecessor and no tap set is active. The first beat accepted on
each stream is taken as the first beat of a packet. A source that was stopped in mid-packet must restart at a packet
boundary, because the rest of a cut packet would be taken as a short packet of its own. The register-port front end
keeps running. A register access that arrives during the core reset is not acknowledged until the reset ends, and is
then performed.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

From the first cycle of the synchronized ``reg_rst_n``, ``reg_ack`` is low and no request is taken. ``reg_ack`` can
still be high at the first three rising edges of ``reg_clk`` after ``reg_rst_n`` falls (four in the same case as in
"Core reset alone"). The core domain is not disturbed. The streams keep running and the registers keep their values. An
access that the core side had already taken is completed there exactly once, and its acknowledge is not given. An access
that it had not taken is dropped. The host cannot tell which, so it repeats the access. Repeating is safe for all
registers except TWIDDLE_DATA, where the load is restarted from a TWIDDLE_ADDR write.

After the reset ends, a new request is passed to the core only once the core side of the handshake is idle, so its
acknowledge can be late by the rest of an access that was in flight.

After a reset of at least the minimum length, ``reg_req`` is ignored up to the fourth rising edge of ``reg_clk`` at
which ``reg_rst_n`` is high. A request that is high at that edge is handled as one raised just before it. For example,
with the core side idle, a read raised in the cycle in which ``reg_rst_n`` rises is acknowledged at the same edge as
the same read raised from idle just before that fourth edge. It therefore takes exactly three ``reg_clk`` cycles longer
than a read from idle raised at the phase of ``clk`` of the third rising edge after the one it was raised with. How far
that phase lies from the first edge's follows from the two clock periods: three periods of a 5.002 ns ``reg_clk`` are
12.0 ``clk`` periods at 800 MHz, so the two phases are within 6 ps, but 13.5 at 900 MHz, half a period apart. A read
from idle raised at the first edge's own phase can then take one edge more or one edge less than one raised at the
third edge's, because a read through the two synchronizers takes one edge more at some phases of ``clk`` than at
others.

Both resets
~~~~~~~~~~~

Each domain behaves as above. When both are released, the block is in its reset state with the twiddle table kept.

Whenever the two resets overlap, ``rst_n`` must be released no earlier than ``reg_rst_n``. The core side leaves its
reset within 17.5 ns of a minimum-length ``rst_n`` pulse, but the register side clears its request only at the fifth
``reg_clk`` edge after ``reg_rst_n`` falls. A core side released first can therefore take a request that the register
side held before its reset (at power-up, one in the random start state), and it can load the address and write data
while the register-side reset is clearing them, which performs a write that the host never issued. Released in this
order, the register side has cleared its request long before the core side takes requests again. The rule holds for
every build but release 1.4's ECO build, which holds the core side itself (see "Reset release order").

An access that meets a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request still gets exactly one acknowledge. An access whose acknowledge has not reached the register side when
the core reset takes effect is performed after the reset ends (a second time, if the core had already performed it),
and that copy is the one that counts. An access whose acknowledge had already crossed took effect before the reset,
which then clears it. Which of the two happens
depends on the phase of the two clocks, so a host that must know reads the register back. A twiddle load that meets a
core reset is restarted from a TWIDDLE_ADDR write.

Register-port busy level
~~~~~~~~~~~~~~~~~~~~~~~~

This section holds for release 1.1 (build ``isic_reset_eco``) only. The acknowledge is never high without the busy
level, because ``core_busy`` rises at least one ``clk`` cycle before the acknowledge can, and both fall at the same
``clk`` edge, on a completed handshake or on a core reset. The crossings are bounded to one ``clk`` period (1.25 ns),
so the two arrive at their synchronizers less than one ``reg_clk`` period apart. Suppose the register side takes a
request at ``reg_clk`` edge X, where it sees the synchronized busy level low. The busy level's first stage sampled it
low at edge X-2, so the acknowledge had fallen by then too, less than 1.25 ns apart, and the acknowledge's first stage
samples it low at edge X-1 with at least 3.75 ns to spare. The register side looks at the acknowledge first at edge
X+1, where its second stage holds that sample. The acknowledge rises again only after the core side has taken the new
request, so a stale acknowledge can never answer it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - What the host sees in release 1.1
   * - Ordinary access, no reset
     - Exactly what it saw before. While the register side is idle, the core side is either idle or acknowledging
       the last access, so the busy level and the acknowledge are high together and fall at the same ``clk`` edge.
       A new request is taken at the same ``reg_clk`` edge as in the earlier builds, and every access keeps its
       latency.
   * - Register-port reset alone
     - As specified in "Register-port reset alone". An access that the core side had taken is completed there
       exactly once, and its acknowledge is not given. After the reset ends, a request is handled as one raised just
       before the later of two ``reg_clk`` edges: the fourth rising edge at which ``reg_rst_n`` is high, and the
       second rising edge after the ``clk`` edge at which the acknowledge of the old access falls (the third, where
       that ``clk`` edge comes too close before a ``reg_clk`` edge to be sampled there). It then runs as an ordinary
       access, gets exactly one acknowledge with its own read data, and a write takes effect exactly once. A
       twiddle commit can hold the old access for up to 256 ``clk`` cycles.
   * - Register-port reset with the core side idle
     - A read raised in the cycle in which ``reg_rst_n`` rises is acknowledged exactly three ``reg_clk`` cycles later
       than the same read raised from idle at the phase of ``clk`` at which it is handled, as in the earlier builds
       (see "Register-port reset alone").
   * - Core reset alone
     - As specified in "Core reset alone" and "An access that meets a core reset". The busy level falls with the
       acknowledge at the first edge of the synchronized reset. A register side that still waits keeps its request
       high, and the core performs the access once the reset ends and acknowledges it once.
   * - Core reset while the busy level is high and the register side is idle
     - This follows a register-port reset that met an access. The core reset ends the old access, and the busy level
       falls with it, so the waiting request is handled as one raised just before the second (or third) rising edge
       of ``reg_clk`` after that reset edge. It is performed once the core reset ends, as an access that arrives
       during a core reset, and acknowledged once.
   * - Both resets
     - Each domain behaves as above, and the busy level is low once the core reset has acted. When both are released,
       the first request is handled as after a register-port reset with the core side idle.

The first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first cycle in which ``ifc_enable`` is high again, the ports work as in normal operation, and a transfer
offered in that cycle is taken on the usual terms. On the register port, the request may be acknowledged late as
described above.

Test ports
----------

``scan_en`` and ``test_mode`` are low in functional use. The scan chains are stitched in the layout, so the RTL ties
``scan_out`` low and does not read ``scan_in``.

``test_mode`` opens every clock gate. The gates only save power, so with ``test_mode`` high and ``scan_en`` low the
block behaves exactly as with both low, and every result at the ports is the same. ``scan_en`` holds the enables of all
macros low, so while it is high no macro is read or written, and the tones of every symbol in flight are undefined.
After a scan test the core is reset and the twiddle table is loaded again.

900 MHz grade (release 1.2)
---------------------------

Release 1.2 adds a speed grade, ``isic_900``, whose core clock ``clk`` runs at up to 900 MHz (1.111 ns). Its ports,
their order and places, and the cycle behaviour at every port are those of release 1.1 (``isic_reset_eco``), the
register-port busy level included, so everything in this document holds for it as written. Only the times that
follow from the period change:

* The port budgets are the same in ps, so less of the period is left inside the block for setup: 626 ps for samples,
  476 ps for decisions, 396 ps for taps, 516 ps for tones and 451 ps for resets, scan and test ports in functional
  mode (the period less the budget and 35 ps of setup uncertainty). The register port and shift mode are unchanged.
* The decision loop of 16,310 cycles takes 18.1 us at 900 MHz, against 20.4 us at 800 MHz; 13,300 cycles take 14.8 us.
* The minimum reset lengths stay eight cycles of each reset's own clock: ``rst_n`` low for at least 8 ``clk`` cycles,
  8.9 ns at 900 MHz.
* The paths that cross between the register port and the core are bounded to one core period, 1.111 ns, as in
  release 1.1 at its period. The host sees the same handshake.

Reset release order (release 1.4)
---------------------------------

The ECO build of the area-reduced derivative, ``isic_compact_eco``, lets the two resets be released in either order.
Its core side samples ``reg_rst_n`` through a two-flop synchronizer of its own on ``clk`` and keeps a hold flag. The
flag is set at a ``clk`` edge at which the core reset is active while the synchronized ``reg_rst_n`` is low, and
cleared at the first edge at which the synchronized ``reg_rst_n`` is high. While it is set the core side takes no
register request. Everything else in this document holds for the build as written for release 1.1, the busy level
included. The pin ``reg_rst_n`` is timed against both clocks with the resets' budget of 0.625 ns, and must be held
high for the whole of a scan shift, since a 2 ns shift budget leaves no time for its paths to cross between the
clocks within their 1.25 ns bound.

Only overlapping resets set the flag, so a register-port reset alone, a core reset alone and overlapping resets
released in the old order behave exactly as in release 1.1. In the other order the core side holds from the first
edge at which both are seen, which is the third ``clk`` edge after ``reg_rst_n`` falls (the fourth when the
synchronizer's first stage misses the first edge) if the core reset is already active. It holds until the third or
fourth edge after ``reg_rst_n`` rises, and takes requests from the next edge on. The register side has
cleared a request that it held from before its reset within 25 ns of the fall, inside the 40 ns minimum length of
``reg_rst_n``, so no such request reaches the core. After the later release the first request is handled as after a
register-port reset with the core side idle. A request that reaches the core while its reset is still active waits
for the reset to end, as an access that arrives during a core reset. Each request raised after the later release gets
exactly one acknowledge.

At power-up the register side's random state can hold a request that only its own reset clears, so both resets must
still be applied together. The flag is set only if some ``clk`` edge sees the synchronized core reset active and the
synchronized ``reg_rst_n`` low. With one edge of uncertainty at each synchronizer's first stage, the core reset is
active at every edge from 6 ``clk`` periods after ``rst_n`` falls to 2 periods after it rises, and the synchronized
``reg_rst_n`` is low at every edge from 4 periods after ``reg_rst_n`` falls to 1 period after it rises. The two
windows share an edge when:

* ``reg_rst_n`` is still low at least 5 ``clk`` periods (6.25 ns) after ``rst_n`` falls, and
* ``rst_n`` is still low at least 2 ``clk`` periods (2.5 ns) after ``reg_rst_n`` falls.

Both resets asserted at once for their minimum lengths (10 ns and 40 ns) meet this with room to spare. A core reset
that ends before ``reg_rst_n`` falls, as in a power-up with ``rst_n`` low from 0 to 10 ns and ``reg_rst_n`` low from
20 to 60 ns, does not set the flag, and the core side can then take the random request at about 15 ns.

Known limitations
-----------------

* A decision packet that stops after its first beat holds the block until the packet completes or the core is reset,
  because DEADLINE does not apply to a packet that has started (see "Symbol pairing"). The modem must finish every
  packet that it starts, or reset the core when it cannot.
* In the two earlier builds (``isic`` and ``isic_eco``, release 1.0.1) a register-port reset that ends while a
  TWIDDLE_DATA commit still waits for the engine breaks the rule of "Register-port reset alone" that a new request
  waits until the core side is idle. Release 1.1 (``isic_reset_eco``) fixes it with the busy level above. The register
  side checks only that the last acknowledge has fallen, so a request raised right after such a reset is passed on,
  answered by the commit's acknowledge with its read data, and never performed. A commit waits only while a transform
  reads the table, that is when the table is written during stream traffic, which a correct load already avoids. After
  a register-port reset during a twiddle load with traffic running, the host must wait 100 ``reg_clk`` cycles before
  the next access. For the earlier builds the testbench run reset_reg_commit shows the miss and is listed in
  tb/misses.txt, outside the sign-off runs.
