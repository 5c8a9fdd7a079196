ISI canceller specification
===========================

The ISI canceller (``isic``) repairs the received OFDM symbols of one antenna when the channel's delay spread is longer
than the cyclic prefix. The modem holds four copies, one per receive antenna, each sized for a 100 MHz NR carrier at
30 kHz spacing, so the transforms are N = 4096 points. The block runs on an 800 MHz core clock in the ASAP7 kit, with
about 50,000 placed cells and 18 SRAM macros.

For each symbol n we keep the prefix-stripped samples, remodulate two sets of demapper decisions by inverse FFT, and
convolve up to 128 late channel taps with the difference of the two remodulated tails. That one sum removes the spill
of symbol n-1 and restores the cyclic tail of symbol n. The result is subtracted from the head of symbol n, and the
forward FFT of the corrected symbol leaves as tones. The ports, registers and stream rules are specified in
the interface specification, and the modem-level assumptions are in the integration notes.

Function
--------

Let Ncp be the cyclic prefix of symbol n. It is 352 samples for the symbol with index 0 in its slot and 288 for the
other thirteen. The late taps h[m], m = 1 to L with L at most 128, are always defined against the normal prefix, so
h[m] is the channel at delay 288 + m samples.

The error in head sample k of a normal symbol is the sum over m > k of h[m] times d[m - k], where

.. code-block:: text

   d[j] = x(n-1)[N - j] - x(n)[N - Ncp - j],   j = 1 .. 128

and x is the remodulated time signal. The first term is the spill of symbol n-1 into the head of n. The second is the
part of symbol n's own cyclic extension that the long taps never saw. One triangular convolution of L(L+1)/2 complex
products (8,256 at L = 128) therefore corrects samples 0 to L-1, and samples L to 4095 are left alone.

On a long-prefix symbol an echo at delay 289 to 352 lies inside the prefix and does no harm. Correcting for it would
make things worse, so the convolver skips the first 64 taps and uses h[m + 64] for m = 1 to L - 64 (2,080 products at
L = 128). A tap beyond delay 352 is then treated as on a normal symbol.

Symbol n needs four jobs on the shared transform engine and the convolver:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Job
     - Input
     - Result
   * - First-pass IFFT of n
     - 4096 first-pass decisions of n, natural order
     - x(n) at N - Ncp - 128 to N - Ncp - 1 in the tail buffer
   * - Final IFFT of n-1
     - 4096 final decisions of n-1, natural order
     - x(n-1) at N - 128 to N - 1, combined with the first into d
   * - Convolution
     - Active tap set and d
     - Corrections e[0] to e[127], written into the head of symbol n in the sample buffer
   * - FFT of n
     - Corrected symbol n from the sample buffer
     - 4096 tones in bit-reversed order, each with its natural index

The IFFT is the forward engine with conjugated input and output. The engine is a decimation-in-frequency
single-delay-feedback pipeline, so natural-order input leaves in bit-reversed order. We pick each tail sample off the
IFFT output by its bit-reversed position, which is why no reorder buffer exists and why both decision streams must
arrive in natural subcarrier order with zeros on unused tones.

Bit-true arithmetic
-------------------

The Python model in ``model/isic_model.py`` is the reference. The RTL must match it bit for bit, and the testbench
checks all tones for equality. Below, ``sat16(v)`` clamps v to -32768 .. 32767, ``>>`` is an arithmetic (floor) shift,
and a complex value is a pair of 16-bit integers (re, im).

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Quantity
     - Format
     - Notes
   * - Sample, tone
     - 16-bit I and Q, two's complement
     - Tones are the DFT divided by 64
   * - Decision
     - 8-bit I and Q, two's complement
     - Enters the engine as (I << 6, Q << 6)
   * - Tap h[m]
     - Q0.15 (value = integer / 32768)
     - Complex, 16 bits each part
   * - Twiddle
     - Q1.14 (16384 = 1.0)
     - Cosine and sine, 16 bits each

Twiddle table and octant mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds one octant of W4096:

.. code-block:: text

   T[r] = ( floor(16384 cos(2 pi r / 4096) + 0.5),  floor(16384 sin(2 pi r / 4096) + 0.5) ),  r = 0 .. 512

Entries 0 to 511 are loaded by the host into the twiddle macro through the register port. T[512] = (11585, 11585) is
a constant in logic, because an octant needs 513 values and the macro holds 512.

For an exponent e in 0 .. 4095 the pair (c, s), the cosine and sine of 2 pi e / 4096, is found as follows:

.. code-block:: text

   o = e >> 9,  r = e & 511
   (c, s) = T[r]                        if o is even
   (c, s) = (T[512 - r].s, T[512 - r].c)  if o is odd
   then apply (c, s) -> (-s, c) once for each of the o >> 1 quarter turns

The twiddle W^e = c - js, so the multiplier coefficient is (wr, wi) = (c, -s). For example, e = 3000 gives o = 5 and
r = 440. T[72] = (16284, 1806) is swapped to (1806, 16284), and two quarter turns give (c, s) = (-1806, -16284), which
is 16384 times the cosine and sine of 263.7 degrees.

The second general multiplier needs W256^e = cs(16e), which only uses T[16m] for m = 0 to 32. Those 33 values are
constants in logic, computed with the same formula, because both general multipliers need a new twiddle every cycle and
the macro has one port. W16^e = cs(256e) is also constant.

Complex multiply
~~~~~~~~~~~~~~~~

Every twiddle multiply, including the constant W16 ones, uses the same rounding:

.. code-block:: text

   re  = xr wr - xi wi
   im  = xr wi + xi wr
   out = ( sat16((re + 8192) >> 14),  sat16((im + 8192) >> 14) )

Note that W16^4 = -j through this multiply maps (xr, xi) to (xi, sat16(-xr)). The products are exact. The truncated
multipliers of "A Low-Power and High Accuracy Approximate Multiplier with Reconfigurable Truncation" (section III,
"Proposed System") are not used, because they would make the rounding depend on the operands' partial products and
the model would have to follow the circuit.

Engine stages and scaling schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine is radix-2^4, built from twelve radix-2 stages s = 0 to 11 in three groups g = s / 4 of four stages. In array
form (the stream form gives the same numbers) stage s works on blocks of 4096 >> s points with half size D = 2048 >> s.
For each block base b and i = 0 to D - 1, with a = v[b + i] and c = v[b + i + D]:

.. code-block:: text

   upper = a + c,  lower = a - c                  (exact, per component)
   s even:  upper = sat16((upper + 1) >> 1),  lower = sat16((lower + 1) >> 1)
   s odd:   upper = sat16(upper),      lower = sat16(lower)
   v[b + i] = upper,  v[b + i + D] = lower

The even stages halve with round-half-up and the odd stages saturate. A halved difference can still reach 32768
(32767 minus -32768, rounded up), so the even stages saturate too. Six halvings make the
engine compute the DFT divided by 64, which is unitary for N = 4096.

After the butterflies, the element at position p is multiplied by a factor that depends on s mod 4. Let the group
span be G = 4096 >> 4g, p_G = p mod G, let p3, p2, p1 and p0 be the four most significant bits of p_G (p3 highest),
and let q = p_G mod (G / 16).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - s mod 4
     - Factor
   * - 0
     - W16^4 (coefficient (0, -16384)) where p3 and p2 are both 1
   * - 1
     - W16^e with e = (2 p1 + p0)(p3 + 2 p2), where e is not 0
   * - 2
     - W16^4 where p1 and p0 are both 1
   * - 3
     - Group 0: W4096^e from the table with e = q (p3 + 2 p2 + 4 p1 + 8 p0). Group 1: W256^e with the same product.
       Group 2: none, since q = 0

A factor with exponent 0 is the identity and is skipped. Output position t = 0 to 4095 carries v[t] after stage 11,
which is X[bitrev12(t)]. The first tones out are therefore k = 0, 2048, 1024, 3072, 512 and so on.

For the IFFT the input is conjugated before stage 0 (im becomes sat16(-im)) and the output after stage 11. The output
order is the same bit-reversed order.

Tails and d
~~~~~~~~~~~

Decisions enter the engine as (I8 << 6, Q8 << 6), sign-extended to 16 bits. The IFFT of a decision frame is the
remodulated signal x at natural time index bitrev12(t). With xp the final IFFT of symbol n-1 and xc the first-pass IFFT
of symbol n, the tail windows and the difference are

.. code-block:: text

   final IFFT:       j = 4096 - nidx,         picked when 1 <= j <= 128
   first-pass IFFT:  j = 4096 - Ncp(n) - nidx, picked when 1 <= j <= 128
   d[j] = ( sat16(xp[4096 - j].re - xc[4096 - Ncp(n) - j].re),  same for im )

where nidx = bitrev12(t) and Ncp(n) is the prefix of symbol n (not of n-1). For a normal symbol, d[1] =
xp[4095] - xc[3807]. When symbol n has no predecessor (first symbol after a core reset, s_smp_tuser[4] set, or a gap
in the index), xp is taken as all zeros and d[j] = sat16(0 - xc[...]).

Convolution and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the active tap set h[1..L] (h[m] = 0 for m > L):

.. code-block:: text

   normal symbol:       acc[k] = sum over m = k+1 .. L      of h[m] d[m - k]
   long-prefix symbol:  acc[k] = sum over m = k+1 .. L - 64 of h[m + 64] d[m - k]
   ecorr[k] = ( sat16((acc.re + 16384) >> 15),  sat16((acc.im + 16384) >> 15) )
   y'[k]    = sat16(y[k] - ecorr[k]),   k = 0 .. 127

The complex products (re = hr dr - hi di, im = hr di + hi dr) and their sum are exact. Each product fits 33 bits and
128 of them fit 40, so the accumulator is 40 bits wide. On a long-prefix symbol the sum is empty when L <= 64 or
k >= L - 64. For example, with L = 3 on a normal symbol, e[0] = h1 d1 + h2 d2 + h3 d3, e[1] = h2 d1 + h3 d2,
e[2] = h3 d1, and e[3] onwards is zero.

Samples 128 to 4095 pass unchanged. If CONTROL[0] is 0, no tap set is active, or the symbol is left uncorrected (see the
interface specification, section "Symbol pairing"), then y' = y. The tones of symbol n are the forward engine transform
of y'.

Engine and job order
--------------------

Engine rules
~~~~~~~~~~~~

The engine takes one sample a cycle and advances only when a sample enters, so it holds still while nothing is fed.
Frames are groups of 4096 input samples counted from reset, and a started frame is always completed, with real data
or with zeros as a flush. Output position t of frame f leaves once input f x 4096 + 4095 + t has entered, after a fixed
pipeline latency P (``ENGINE_LATENCY``). In other words, the outputs of one frame are pushed out by the inputs of the
next, which drives the job order:

#. At a frame boundary the engine takes the oldest symbol's FFT if it may start, and otherwise an IFFT for whichever
   decision packet of the symbol being paired is offered (the first-pass one when both are).
#. After the second IFFT, the engine takes the next symbol's first-pass IFFT if it is offered. Otherwise it flushes
   with a zero frame, because d is complete only when output position 4095 has left.
#. The convolution starts with the first IFFT or zero frame after its symbol's last IFFT and waits for each d word
   until it is written. While it runs, only its own symbol's FFT may start.
#. After the FFT the engine flushes unless a transform is offered, so the tones of a symbol always leave.

Each frame carries an 8-bit tag from the sequencer through the engine to the tail pick-off and the tone output:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - 0
     - Inverse transform (conjugate input and output)
   * - 2:1
     - Kind (0 flush, 1 first-pass IFFT, 2 final IFFT, 3 FFT)
   * - 3
     - Tail region (IFFT) or sample slot (FFT)
   * - 4
     - Long prefix of the symbol whose d this IFFT feeds
   * - 5
     - Second IFFT of the pair, which reads the stored tail and writes d
   * - 6
     - Symbol without a predecessor, whose first-pass IFFT writes d = sat16(0 - xc) directly
   * - 7
     - Reserved, 0

The first IFFT of a pair stores its raw tail at word j of the region. The second reads it back and stores d[j], with
the sign fixed by the kind so that d = xp - xc whichever came first.

Convolver
~~~~~~~~~

The convolver has M complex MACs (``MACS``, 2 planned, 2 to 4 accepted). They work on M consecutive outputs, share one
tap read per cycle and take d through an M-deep shift register, so the tap and tail buffers each give one word a cycle.
A group of outputs starting at k takes L - k cycles, so the whole triangle at L = 128 takes

.. code-block:: text

   sum over groups (128 - k) = 8192/M + 64 cycles     (4,160 at M = 2, 2,795 at M = 3, 2,112 at M = 4)

and a long-prefix symbol with L = 128 takes 1,056 cycles at M = 2. The accumulator is a one-cycle loop, which adds one
pipelined product to the sum and closes in one period.

d is read in descending order of j. The convolver keeps a written bit for each d word, cleared when its region is
reused, and stalls until the word that it needs is written. This lets the convolution start before the second IFFT's
last output has left. When the final IFFT is the second of the pair (the usual case, and the case in both measured
budgets) the convolution can start about 95 cycles before that IFFT's last output leaves and still find each d word
written in time. When the first-pass IFFT is second, the allowance falls to about 55 cycles on a normal symbol and 87 on
a long-prefix one. Tail pick-off writes take priority over convolver reads on the tail buffer, and the convolver stalls
for that cycle.

Corrections finish in sample order. They are subtracted into the head of symbol n's slot in the sample buffer by
read-modify-write of the 16 head words (eight samples a word), while that slot is otherwise idle. The FFT of n can start
before the convolution ends. It reads head word w only once all corrections in that word are written, and the last word
(samples 120 to 127) is read 120 cycles after the FFT starts.

Cycle budgets
-------------

Throughput
~~~~~~~~~~

With every input offered ahead of need, a symbol costs three engine frames (its first-pass IFFT, which also flushes the
previous pair, the final IFFT, and the FFT) plus the gap G in which the engine waits for the corrections:

.. code-block:: text

   cycles per symbol = 3 x 4096 + G  <=  12,288 + 8192/M       so  G <= 8192/M
   G = (8192/M + 64 - 120) + latency after the triangle + stalls + (latency before the start - early start)

The triangle less the 120 cycles of FFT lead-in is 8192/M - 56 at M = 2 and 4 (8192/3 - 55.7 at M = 3). All latency
that the chain exposes, less the early-start allowance, must therefore fit in 56 cycles (55 at M = 3). The budget is
split by unit as follows, and the sustained-workload run measures the total (``FIGURE symbol_cycles``).

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Unit
     - Exposed latency
     - Side
     - Allowance
   * - Transform engine
     - Output pipeline beyond the delay lines (``ENGINE_LATENCY``)
     - Before start
     - 28
   * - Convolver
     - Tail pick-off, read of the stored tail, d write and written bit
     - Before start
     - 6
   * - Convolver
     - Tap and d read, macro output register, d shift register
     - After
     - 3
   * - Convolver
     - Multiplier (3 stages), accumulator (1), rounding and saturation (1)
     - After
     - 5
   * - Convolver
     - Stalls for pick-off writes of the next IFFT in the last 120 cycles of the triangle
     - After
     - 4
   * - Sample buffer and correction
     - Head word read, output register, subtract and merge, write
     - After
     - 5
   * - Sample buffer
     - FFT word read, output register, sample select
     - After
     - 3
   * - Transform engine
     - Engine input register
     - After
     - 1
   * - Sequencer
     - Job decision and start
     - After
     - 2

The allowances after the start add up to 23 cycles against 56. The 34 cycles before the start are covered by the
early-start allowance of about 95, which is the main margin. The four stalls come from the next symbol's first-pass
IFFT, whose tail positions 23, 55, 87 and 103 (normal prefix) are pushed out by the first FFT inputs.

Decision loop and live traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision loop runs from the last final decision of symbol n-1 in, with the first-pass decisions of n already in,
to the last tone of n out. It costs a flush frame, the gap G, the FFT frame and its flush, plus the input and output
latencies:

.. code-block:: text

   loop = 3 x 4096 + G + P + input and output registers  <=  12,900 + 8192/M

Beyond the throughput budget this leaves about 612 cycles for P and the input and output registers. The loop run
measures the figure (``FIGURE loop_cycles``).

In live traffic the first-pass decisions of n exist only after all of symbol n has been received and demapped, so the
next first-pass IFFT is never ready to serve as a flush. A live symbol then takes five engine frames (two IFFTs, a
flush, the FFT and its flush) and the convolution, about 20,480 + 8192/M - 56 cycles (24,520 at M = 2) against the
28,500-cycle arrival interval.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Bound
     - Planned at M = 2
   * - Cycles per symbol, every input ahead of need
     - 12,288 + 8192/M (16,384)
     - 16,328 plus exposed latency less the early start
   * - Decision loop without contention
     - 12,900 + 8192/M (16,996)
     - About 16,400
   * - Live symbol, engine busy
     - 28,500
     - About 24,500

A symbol's slot in the sample buffer is rewritten by the first word of symbol n+2. Samples arrive at one per 6.5 cycles
(28,500 cycles for 4096 + 288 samples), so that word is written about 1,930 cycles after the last sample of n+1, which
is 30,430 cycles after the last sample of n. The FFT of n must start by then, and the sample stream is held while a
slot is not yet free. The decision-delay limits that follow from this are derived in the integration notes.

Memories
--------

Every macro sits behind a project wrapper (``isic_sram_sp`` or ``isic_sram_2p``) that holds its enables low while
``scan_en`` is high. Read data is valid in the cycle after the read and is registered next to the macro before any
logic.

.. list-table::
   :header-rows: 1
   :widths: 24 8 20 48

   * - Macro
     - Count
     - Unit
     - Word use
   * - fakeram7_256x256
     - 4
     - Sample buffer
     - Eight 32-bit samples a word. Two symbol slots of 512 words fill the four macros.
   * - fakeram_256x64
     - 7
     - Engine
     - Delay lines 2048 (four macros), 1024 (two) and 512 (one). Two samples a word, read and write on alternate
       cycles.
   * - fakeram7_128x64
     - 1
     - Engine
     - Delay line 256, two samples a word as above
   * - fakeregfile_128x64
     - 1
     - Engine
     - Delay line 128, one sample a word
   * - fakeregfile_64x64
     - 1
     - Engine
     - Delay line 64, one sample a word
   * - fakeregfile_32x46
     - 1
     - Engine
     - Delay line 32, one sample a word
   * - fakeram_256x64
     - 1
     - Engine
     - Twiddle table, entry 2a in bits 31:0 and entry 2a+1 in bits 63:32 of word a
   * - fakeram7_256x32
     - 1
     - Convolver
     - Tap sets, two regions of 128 words (active and shadow), one tap a word
   * - fakeram7_256x32
     - 1
     - Convolver
     - Tails, two regions of 128 words used in turn, word j - 1 holding the raw tail or d[j]

Delay lines of 16 down to 1 are flip-flops. The register files' spare bits are unused, because each stage output of
the bit-true arithmetic is 16 bits per component. fakeram7_128x64 ships no model and the register files' models have
the wrong ports, so the project has its own behavioural models of all seven macro types (``sim/models``), used by the
testbench and by sign-off. The SRAMs have only a typical timing view, so figures that rest on them are
estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 18 30

   * - Clock
     - Port
     - Functional
     - Shift
     - Domain
   * - Core
     - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - Everything except the register-port front end
   * - Register port
     - ``reg_clk``
     - 5.0 ns, asynchronous to clk
     - 10 ns
     - Register-port front end and its synchronizers

The register bank lives in the core domain. The register port crosses to it with two-flop synchronizers on the request
and acknowledge and with held address and data.

Each reset (``rst_n`` for the core, ``reg_rst_n`` for the register port) is sampled by a two-flop synchronizer in its
own domain, and both its assertion and its release are synchronous. ASAP7's scan flops have no asynchronous reset, so no
flop in the design has one. From the synchronized reset, the ``ifc_enable`` flop falls first, which closes all tready,
tvalid and reg_ack outputs at a clock edge and holds the macro write enables low. From the next cycle ``rst`` resets the
logic. Every clock gate is opened by ``rst`` as well as by its enable, so the synchronous reset reaches flops behind a
gate that was closed when the reset arrived. On release the logic leaves reset first and ``ifc_enable`` rises one cycle
later. The clocks must run throughout a reset.

The minimum length of each reset is eight cycles of its own clock, with that clock running: ``rst_n`` low for at least
8 ``clk`` cycles (10 ns) and ``reg_rst_n`` low for at least 8 ``reg_clk`` cycles (40 ns). The sequence needs one cycle
to sample the input, two in the synchronizer, one for ``ifc_enable`` to fall before ``rst`` rises, and two ``rst``
edges (``rst`` rises at the first and opens the clock gates, whose latches are transparent while the clock is low, and
the second, with ``rst`` still high, reaches the flops behind them), so eight leaves two cycles of margin. A pulse
shorter than the minimum still gives ``rst`` for one whole cycle, which spans both edges. Every valid bit and pointer
of the pipelines is reset in one edge, and the data registers without reset are never used without a valid bit, so no
pipeline depth adds to the length. A request that the synchronizer has seen always runs the whole sequence, however
short it was. The register-port crossing adds nothing to the length of ``reg_rst_n``, because after that reset a
request is passed to the core only once the core side of the handshake is idle. Only release 1.1 keeps that rule in
every case (section "Register-port ECO"). The two earlier builds break it when the reset ends while a twiddle commit
waits.

What each reset does at the ports is specified in the interface specification, section "Resets".

Modes and test
--------------

The modes are ``func`` and ``shift``. In shift both clocks run at 10 ns from the tester, with ``scan_en`` and
``test_mode`` high. There are eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chains 0 to 6 hold the clk
flops, balanced in length, and chain 7 holds the reg_clk flops, so no chain mixes clocks. No chain ends on the first
stage of a synchronizer. The RTL declares the scan ports and ties ``scan_out`` low, and the chains are stitched by
location after the first global placement.

Every clock gate is an ICG cell behind ``isic_clock_gate``, opened by ``test_mode``. The memory wrappers hold the
macro enables low while ``scan_en`` is high, so shifting never writes a macro. Capture cycles can still write them, so
the twiddle table and the tap sets must be reloaded after any scan test.

Floorplan
---------

Size
~~~~

The macros cover 18,470 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 18 18

   * - Macro
     - Size (um)
     - Count
     - Each (um2)
     - Total (um2)
   * - fakeram7_256x256
     - 33.25 x 84.0
     - 4
     - 2,793
     - 11,172
   * - fakeram_256x64
     - 16.72 x 42.0
     - 8
     - 702
     - 5,618
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 1
     - 361
     - 361
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 1
     - 281
     - 281
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 1
     - 234
     - 234
   * - fakeregfile_32x46
     - 6.08 x 16.8
     - 1
     - 102
     - 102
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 2
     - 351
     - 702

The starting utilization of 53% counts cells and macros over the core, and the outline is a 2:1 rectangle with its long
axis west to east:

.. code-block:: text

   core area = (18,470 + cell area) / 0.53
   width = sqrt(2 x core area),  height = width / 2

The plan's estimate of 6,000 to 7,500 um2 of cells gives a core of 46,200 to 49,000 um2, about 304 x 152 um to
313 x 157 um. The first synthesis of the complete RTL gave 7,917 um2 of cells, so the core is (18,470 + 7,917) / 0.53
= 49,790 um2, which the floorplan rounds to the row and site grid as 315.576 x 157.680 um (53.0%). With 2.16 um
margins for the pins on each side the die is 319.896 x 162.000 um (51,825 um2).

This outline was frozen at RTL freeze and is a fixed setting of the floorplan stage, so a later netlist moves no pin or
macro. The floorplan check reports the starting utilization that the present netlist reaches in the frozen core,
against the 53%. The floorplan script takes all other positions from the outline and the macros' LEF sizes by query.

The requirements estimate about 50,000 placed cells. The final layout of the release run (r07) places 63,806 cells,
not counting taps, macros, fillers and decaps. Of these 53,987 come from synthesis and 9,819 were added by the
layout flow. Cells of synthesis are given to the unit that their outputs feed (``scripts/cells_by_unit.py``):

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Unit or kind
     - Placed cells
     - Share (%)
   * - Transform engine (``u_engine``)
     - 23,257
     - 36.5
   * - Convolver, tap and tail buffers (``u_convolver``)
     - 11,127
     - 17.4
   * - Sample buffer and correction (``u_sample_buffer``)
     - 10,770
     - 16.9
   * - Tone output and its 48-entry FIFO (``u_tone_out``)
     - 5,843
     - 9.2
   * - Ports, sequencer, registers, register port, resets and engine feed
     - 2,990
     - 4.7
   * - Hold buffers
     - 3,343
     - 5.2
   * - Clock tree, with the macro clock-pin buffers
     - 647
     - 1.0
   * - Scan-enable tree
     - 563
     - 0.9
   * - Port buffers
     - 227
     - 0.4
   * - Other repair buffers, and logic remapped by timing repair
     - 5,039
     - 7.9
   * - Total
     - 63,806
     - 100

The engine alone is close to half the estimate. Its twelve radix-2 stages each hold a butterfly and a twiddle
multiply, pipelined for the clock, and its short delay lines (16 down to 1) are flip-flops. The sample buffer
registers four 256-bit read words and selects between them, and the tone FIFO is built from flip-flops. The layout
flow adds 18% to the cells of synthesis, mostly hold and repair buffers. M = 2 is the lowest accepted value, so the
count stays.

Placement
~~~~~~~~~

The floorplan follows the data flow from west to east. Samples, taps and decisions enter on the west edge, tones leave
on the east edge, and the register port enters on the north edge.

* The four sample-buffer macros form the south-west group, flush with the south and west edges, in two mirrored pairs
  whose pin edges face a shared channel. The group is about 165 um wide and 84 um tall.
* The correction stage and the engine input sit north of them, in the band of about 27 um between the group and the
  north macro row.
* The engine's delay-line macros run along the north edge in stage order from west to east: the 2048 group, the 1024
  pair, then the 512 and 256 lines as a pair, with the twiddle macro beside the first general multiplier at the end of
  group 0.
* The convolver and its two 256x32 macros (a mirrored pair) sit in the south-middle, between the tail pick-off at the
  engine output and the correction stage.
* The three register files, the flip-flop stages and the tone output register sit in the south-east and along the east
  edge.
* The register-port logic is in the north-middle under its pins, which reach the core through a gap in the north row.

The only part of the west edge that no macro covers is the band between the sample-buffer group and the north row, so
the input pins sit there, next to the correction stage and the engine input.

Every SRAM pin edge faces logic across a channel of at least 16 um, wide enough for about five hold buffers on each
input. Macros are paired mirror-wise so that two pin edges share a channel. Macros sit flush with the core edge or at
least 30 um from it.

The north row shows why the register files move. With all twelve engine macros in six mirrored pairs, the row is
8 x 16.72 + 16.72 + 8.36 + 8.36 + 6.08 + 6 x 16 = 269 um long. In a core of about 308 um that leaves 39 um, which
cannot hold both the register-port gap and the 30 um clearance from the east edge. Without the register files the row
is four pairs and the twiddle macro with its channel, about 231 um, which leaves room for a gap of up to about 46 um
between the 1024 pair and the 512 and 256 pair.

Channel rows beside a macro get tap cells placed by script, because the stock tap insertion leaves rows under 14 um
without them, and the tap rule is checked on each placement. Channels between macros get soft placement blockages.

Power grid
~~~~~~~~~~

Signals and clocks use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails along the rows, M5
straps every 4.32 um over the logic, M6 straps every 4.32 um and M7 straps every 6.48 um for each rail (the rails
alternate, so an M7 strap of one or the other rail comes every 3.24 um), and an M8 and M9 mesh of 2 um straps (the
layers' widest) on a 10 um pitch for each rail. Over the macros the M5 straps run every 2.16 um from 1.08 um inside the
macro edge, across the macros' M4 supply pins, and meet the M6 straps above them.

The macro pitches come from the narrowest macro. The 32x46 register file is 6.08 um wide, and its M4 supply pins are
0.096 um high, so each crossing with an M5 strap takes one via cut of about 12 ohm. With straps every 4.32 um from
2.16 um in, it had one strap of each rail, fed through two M6 straps and no M7 strap of VDD, and it dropped 7.0% on
VDD with the 10 um mesh (run r04). It now has three M5 pairs, four M6 straps of each rail across its 16.8 um height
and an M7 strap of each rail over it.

The chip feeds the block from a bump array over it. Each rail has bumps on a 50 um pitch in both directions, and the
two rails are offset by 25 um along the rows. The integration notes give the positions. Each 16 um bump lies midway
between two M9 straps of its rail, so it feeds both, and the array covers the outline with 21 VDD and 18 VSS bumps.

The static IR drop is at most 2.5% per rail (17.5 mV at 0.7 V) at the typical corner, from the bump points to the cell
pins. The analysis counts 2.5 mW for each 256x256 macro and 1.0 mW for each other macro, 24 mW in all, plus the logic's
power from the sustained-workload activity. The drop from the package to the bumps belongs to the chip's share of the
budget, since the drops of the two levels add.

Timing plan
-----------

The slow corner is SS at 0.63 V and 100 C. Setup uses 35 ps of clock uncertainty and hold 8 ps, in both modes, and hold
is met at the slow and fast corners. Cells and nets get 5% OCV, and the SRAMs 10%, because their only view is typical.

* A macro read costs 218 ps, 240 ps with the derate, so every SRAM output is registered next to its pins. The 256-bit
  sample-buffer words are registered at each pair and selected in the next stage.
* Multipliers take three pipeline stages: partial products and compression, final addition, then complex sum and
  rounding.
* The accumulator's 40-bit add closes in one period.
* Every synchronous port is registered at the pin, because the port budgets leave 535 ps (taps) to 765 ps (samples) of
  the period inside the block.
* The register-port crossing has two-flop synchronizers on the request and acknowledge. The held address, data and read
  data are bounded by ``set_max_delay -ignore_clock_latency`` of at most one core period with ``set_false_path -hold``,
  each with its written reason.
* SLVT cells stay at or below 35% of all cells.
* At the first placement the slow-corner setup slack is within 5% of the period, with scan, clock gates, OCV and
  uncertainty included. At closure the long macro nets keep positive slack, because the late kit update adds 12% wire
  capacitance on M1 to M3 and 6% on M4 to M7.

M is set after the first placement to come nearest 50,000 placed cells. The count includes the hold buffers at the
macro inputs (about 2,000 data, address and control pins, up to five buffers each unless the macro clock pins hang on
the register tree), and it is confirmed on the first clock-tree run before the outline is frozen.

Late kit update
---------------

A build-time script applies the kit update to a copy of the installed kit. In each Vt it bans the smallest drive of
each four-input AOI and OAI (AOI22xp33, AOI211xp5, AOI31xp33, A2O1A1Ixp33, OAI22xp33, OAI211xp5, OAI31xp33 and
O2A1O1Ixp33) and of XOR2 and XNOR2 (xp5), and raises the wire capacitance in the extraction rules and the flow's layer
RC. The ECO runs on the frozen build's routed database. It keeps the outline, pins, macro placement and power grid,
replaces all banned instances, and repairs timing at the new capacitance. Its sign-off configuration (``isic_eco``)
uses the same limits with a ``[frozen]`` table.

Register-port ECO
-----------------

Both 1.0.1 builds keep one fault of the register port. A register-port reset clears the request, but after it the
register side checks only that the synchronized acknowledge is low. If the core side is still in an access when the
reset ends (a TWIDDLE_DATA commit that waits while a transform reads the table), the next request is passed on, the
old access's acknowledge answers it with the old read data, and the new access is never performed.

Release 1.1 fixes this with a busy level. ``core_busy`` is a clk register in ``isic_reg_port`` that is set at the edge
at which the core side takes a request (idle to access) and cleared at the edge at which its acknowledge falls (the
request has fallen) or by ``rst``. A third two-flop synchronizer (``u_busy_sync``) carries it to reg_clk. The idle
state of the register side tests the synchronized busy level in place of the synchronized acknowledge, and the
acknowledge is tested only in the wait state, as before. Because the acknowledge rises after the busy level and falls
at the same edge, the busy level covers every cycle in which an acknowledge is on its way. The new crossing falls under
the same 1.25 ns bound between the clocks as the request and acknowledge, so its arrival at the reg_clk side differs
from the acknowledge's by less than one reg_clk period. A request taken at the edge at which the busy level is first
seen low is therefore never answered by the old acknowledge. The interface specification, section "Register-port busy
level", gives what the host sees in each case. In ordinary operation the busy level and the acknowledge are equal
whenever the register side is idle, so no access changes its latency.

The change is made as an ECO on the kit-updated build's final database and becomes a third build, ``isic_reset_eco``.
The RTL and testbench changes are patches in ``eco/`` that make applies to a copy of ``rtl/`` and ``tb/``. The copy
is synthesized with the frozen synthesis script, which already keeps every banned cell out, and the ECO takes the
register port's changed cones from that netlist. It adds the three flops (``core_busy`` on clk and the two stages of
``u_busy_sync`` on reg_clk) and the gates of the changed next-state logic, removes the gates that the change leaves
without a load, and places the new cells in free sites next to the register port below the north edge. The new flops
become scan flops. Both reg_clk flops join chain 7 with the first stage ahead of the second, so the chain never ends on
it, and ``core_busy`` joins the clk chain of the nearest scan flop. Only the touched nets are routed again, timing is
repaired at both corners at the updated capacitance, and every other cell keeps its place. The outline, pins, pin
order, macros and the M8/M9 grid do not change.

Speed grade at 900 MHz
----------------------

Release 1.2 adds a faster grade of release 1.1, the fourth level ``isic_900``. The modem shortens its decision loop in
time by clocking the block faster: the loop of 16,310 cycles takes 20.4 us at 800 MHz and 18.1 us at 900 MHz. The grade
has release 1.1's function cycle for cycle at every port, and its outline, pins, pin order, macro placement and M8/M9
grid, so the modem top can take either layout. It is built from the RTL in ``build/isic_900``, and the three earlier
levels stay as they are.

Source and kit
~~~~~~~~~~~~~~

The grade is built from release 1.1's patched copy of the RTL, busy level included. No RTL change was needed (run
r12). The updated kit applies from synthesis on. Synthesis reads the kit copy's cell Liberty and its
wire values with the raised capacitance, and placement, clock tree, routing, extraction and the views read the
same copy. The kit copy already keeps the banned cells out, and so does the flow's list of cells not to use.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 18 30

   * - Clock
     - Port
     - Functional
     - Shift
     - Change from release 1.1
   * - Core
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - Period
   * - Register port
     - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - None

Uncertainty, OCV, corners and every port budget in ns are those of the 800 MHz limits, so the time left inside the
block shrinks by 139 ps at each clk port (interface specification, section "900 MHz grade"). The budget of clock,
reset and test ports in functional mode stays 625 ps, because a smaller figure would loosen that limit. The two
``set_max_delay`` bounds of the register-port crossing become one core period, 1.111 ns. The busy-level argument of
section "Register-port ECO" holds with the shorter bound.

The grade has its own constraint set (``constraints/isic_900``, functional, shift and common), which differs from isic's
only in the period and the two bounds, and in one line that the layout sessions alone read. Layout times the test
controls free, so that the shift paths get hold repair. At 1.111 ns the setup of ``scan_en`` into the 11,000 scan flops
then missed by 114 ps at the first placement, because the scan-enable tree and the flops' setup take about 550 ps of the
451 ps left after the port budget and the uncertainty. Neither mode needs that setup, since the functional mode holds
both low and the shift mode times them at 10 ns, so the grade's layout sessions leave their setup untimed and keep their
hold timed. Sign-off never reads that line.

Settings
~~~~~~~~

Synthesis and every layout stage take the constraints, the kit copy and the Vt rule through settings whose defaults
are the released builds' own. The grade's synthesis script is the released one with those three settings, and its
stages run isic's stage scripts through ``flow/isic_900``, which holds links to them and a settings file that changes
only the constraints, the kit, the Vt rule and the pins. None of the released levels' inputs changes, so their
content keys stay as they were.

Vt rule and setup budget
~~~~~~~~~~~~~~~~~~~~~~~~

The worst W16 constant-multiplier path (29 to 36 cells) had +24.0 ps at 1.25 ns in the kit-updated build, so at
1.111 ns it starts near -115 ps, and every path with less than 139 ps of slack at 800 MHz fails, the convolver MAC's
first stage among them. Its 1,147 ps of cell and wire delay must lose about 10%. The kit's slow tables make SLVT 16 to
18% faster than LVT, so SLVT is allowed in this grade's synthesis and in its layout repair. The released levels keep
SLVT out of layout. The specification's limit is 35% of cells, and the plan budgets at most 20% to leave margin for
hold and leakage. The flow has one list of cells not to use, so hold repair and the clock tree's repair may take SLVT
too in this grade. The clock tree keeps its LVT buffers, which are named. The SLVT check measures the share on the
synthesized and final netlists.

Placed setup at the slow corner, with scan flops, clock gates, OCV and uncertainty in, must be within about 5% of the
period (56 ps) before clock-tree work. Hold is repaired at the fast corner with the flow's margin of 10 ps. The grade
placed at +39.9 ps and signed off at +15.3 ps, with 8.5% SLVT in the final netlist (runs r12 and r13).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

At 900 MHz the dynamic power of the cells and macros rises by 12.5%, while the macro power that the IR analysis
counts is fixed. At the worst node (the 32x46 register file) about 0.53 points of release 1.1's 2.23% come from that
fixed macro power and about 1.70 scale with the frequency, so the drop rises to about 2.44% before the netlist grows.
M8, M9 and the bump array stay as they are, since they are the modem top's grid. If the drop had to fall, only the
straps and vias from M1 to M7 would be strengthened. Sign-off measured 2.40% on VDD and 1.90% on VSS (run r13), so the
grid is release 1.1's.

Floorplan
~~~~~~~~~

The outline (die 319.896 x 162.000 um), the macro placement and the power grid come from the same floorplan scripts
as isic's, which find the macros by query and place them the same way for any netlist. Pin placement would follow the
netlist, so the grade takes release 1.1's pins from the pin order that release 1.1 hands to the top
(``doc/isic_pin_order.csv``), each on its layer and centre with the same shape. The outline was fixed at RTL freeze for
the first netlist, not for later ones, so for this level the floorplan check judges the kept outline and macro
placement against release 1.1's final layout and reports the starting utilization without judging it against 53%.

Sign-off
~~~~~~~~

``signoff/isic_900.toml`` includes the locked limits of the grade, which are the 800 MHz limits with the core period and
the longest crossing bound at 1.111 ns. It names the grade's design description (the patched copy, clk at 1.111 ns),
reads the updated kit's corners and lists the crossings as release 1.1 does. Its ``[frozen]`` table holds the outline,
pins, pin order and the layers M8, M9, V7 and V8 against release 1.1's final layout, which proves the drop-in. The
project's own checks cover scan shift through every chain, the four-state run, the SLVT share, the accumulator loop,
banned cells and the floorplan (``make grade-checks``).

Area-reduced derivative
-----------------------

Release 1.3 adds a fifth level, ``isic_compact``, for the modem's next die, whose slot for each receive-path block is
smaller. It has release 1.1's function at 800 MHz, cycle for cycle at every port, and is built anew from synthesis on
the updated kit in ``build/isic_compact``, on a die of 289.44 x 146.88 um (42,513 um2), 18.0% below release 1.1's
51,824 um2. The four earlier levels stay as they are, and their inputs and content keys do not change.

Source, kit and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level is built from release 1.1's patched copy of the RTL and testbench (the copy of ``build/isic_reset_eco``), so
it shares that copy's function checks. No RTL change was needed. The updated kit applies from synthesis on, as for the
grade: synthesis reads the kit copy's cell Liberty and wire values through the grade's script, and every layout stage,
the extraction and the views read the same copy. The clocks, uncertainty, OCV, corners, port budgets and crossing
bounds are release 1.1's, so sign-off and the views read the released constraint files unchanged. The layout sessions
read them through ``constraints/isic_compact/isic_func_layout.sdc``, which adds the grade's one layout-only line: the
setup of ``scan_en`` and ``test_mode`` is not timed in layout, because on this floorplan the scan-enable tree from the
south edge to the register port under the north edge missed by 33 ps after routing (run r16), a path that neither mode
asks for. SLVT is allowed in synthesis and repair within the specification's 35%, and the plan budgets at most 10%.

Outline
~~~~~~~

The outline is fixed for the derivative, and locked as goals on die width, height and area. It is not recomputed from
each synthesis, since a core sized from a new netlist would move the pins and the LEF and could cross the slot by one
row. 65% is the derivative's own starting utilization, chosen to fit the smaller slot; it is not the requirements'
53%, which the four earlier levels keep.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - From
   * - Macro area, 18 macros
     - 18,470.4 um2
     - LEF sizes (4 x 2,793.0, 8 x 702.2, 361.2, 2 x 351.1, 280.9, 234.1, 102.1)
   * - Cell area of synthesis
     - 7,964.9 um2
     - run r16, at 1.25 ns on the updated kit (release 1.1's own synthesis: 7,973 um2)
   * - Area to hold at 65%
     - (18,470.4 + 7,964.9) / 0.65 = 40,670 um2
     -
   * - Core, 2:1, west to east
     - 285.12 x 142.56 um = 40,647.1 um2
     - 5,280 sites of 0.054 um by 528 rows of 0.27 um
   * - Die
     - 289.44 x 146.88 um = 42,513.0 um2
     - the released 2.16 um pin margins on each side
   * - Starting utilization
     - 65.04%
     - cells of synthesis and macros over the core (run r16); 65.3% for the grade's 8,064 um2

Of the 2:1 cores in whole rows, 528 rows is the largest whose die stays inside the slot. It holds release 1.1's cells
at 65.0%, and the floorplan check reports each build's starting utilization against 65% (within 0.5 points).

Floorplan
~~~~~~~~~

The released rows do not fit: an 84 um sample buffer under a 42 um engine macro leaves a band of 16.56 um between them,
where the released levels' worst global-route edges already sat. The floorplan is therefore redesigned, and each
arrangement tried is recorded in run r16 with its overflow, worst paths and picture. The rows of the kept arrangement
(``east_stack_gap`` in ``flow/isic_compact/macros.tcl``) are:

* The four sample buffers in two mirrored pairs across 24 um channels, flush with the south and west edges (x = 2.16 to
  183.16 um), nearest the west input pins.
* The engine's 2048 delay line (four macros, two pairs) flush with the north and east edges, and the 1024 pair under
  its east pair, 0.288 um below it: abutting, the upper macro's lowest pin lay too close to the lower macro's
  obstruction and left two M4 spacing faults (run r16). No other macro is stacked.
* The 512 line and the twiddle table as a pair flush with the south and east edges, with the convolver's tap and tail
  macros as the pair beside them to the west, between the engine output and the correction stage.
* The 256, 128, 64 and 32 lines (two pairs) flush with the north edge, 16 um west of the 2048 line.
* The register-port pins on the north edge between the west corner and the small lines (x = 47.9 to 55.2 um), the
  tone pins on the east edge between the 1024 pair and the 512 pair (y = 50.1 to 54.5 um), and the clock, reset and
  test pins on the south edge in the channel of the west sample-buffer pair (x = 46.5 to 48.3 um).

Every pin keeps its released edge, layer and order along the edge, at the released pitch of two tracks, centred in the
widest stretch of its edge that no macro covers and that is no pin channel; the 125 west pins take 11.9 um of the
58.6 um above the sample buffers. The test for a pin channel looks for a soft blockage at the middle of the stretch,
which the channels no longer carry since only their pin edges are blocked, so the 20 south pins went to the middle of
the 24 um channel between the first two sample buffers, the widest free stretch of the south edge, and not to the
21.96 um between the sample buffers and the convolver that was meant. Sign-off's routing, timing and clock checks pass
with them there (run r17); moving them would move pins of the LEF, so it is left to a later release. Every macro stands flush with the core edge or at least 30 um from it, or has another
macro between it and that edge. Channels keep their released widths (24 um between the sample buffers, 16 um
elsewhere), but only 4 um on each pin edge carries a soft placement blockage, and the middle of each channel takes
cells. With whole channels blocked every other free site was filled to the density target (about 70%) and 41 gcell
edges exceeded the adjusted capacity; with the pin-edge strips 6 did (run r16).

Power grid and bump array
~~~~~~~~~~~~~~~~~~~~~~~~~

The level has its own grid with the released pitches: M1 and M2 rails, M5 straps every 4.32 um over the logic and every
2.16 um over the macros, M6 every 4.32 um, M7 every 6.48 um, and an M8 and M9 mesh of 2 um straps on a 10 um pitch for
each rail. The M9 straps are placed for the chip's bump array over this outline: VDD straps at x = 8.2 + 10 i um and
VSS straps at x = 3.2 + 10 i um. The bump array keeps its 50 um pitch, 16 um pads, the two rails 25 um apart and three
rows 50 um apart (y = 23.44, 73.44 and 123.44 um). VDD bumps sit at x = 283.2 - 50 i um and VSS bumps 25 um west of each,
six of each rail per row: 36 bumps, 18 VDD and 18 VSS. Each bump lies midway between two M9 straps of its rail, and the
east VDD column, 6.24 um inside the east edge, covers the east register files. Its pads overhang the die by 1.76 um and
cover only the strap at x = 278.2 um, the last of the rail.

By a flat scaling of release 1.1's 2.23% the drop would be about 2.7% on this core. Measured at the specification's
macro power, the released pitches give 1.27% on VDD and 1.11% on VSS, at the 32x46 register file of the small lines
(run r16), since the array now has a VDD column over the east register files and a VSS column by the west edge. The
grid is therefore not strengthened, and no track that the congestion map needs is spent on it.

Routing
~~~~~~~

The level's target is no global-route edge over the capacity left after the layer adjustments, and clean detailed
routing. Its route stage is the released one with two changes. The overflow count is read from the congestion summary
that the router prints at the end of the last global route, the one that detailed routing follows, and the stage stops
when that summary can't be read. The router's congestion report can't serve, because it is written only when some edge
exceeds the capacity. After the detailed route, a final repair works on extracted parasitics (slew, load, setup
and hold, each round routed and extracted again), since nets that cross a sample buffer from one of its channels to the
other come out longer routed than their global route: one pin was 13 ps over the slow corner's 320 ps slew limit at
sign-off before this step (run r16). The routed database is saved before the repair.

Spare cells
~~~~~~~~~~~

Release 1.4 makes the derivative's base ready for fixes in metal only. The level keeps its name, limits, outline,
pins, pin order, macro placement and grid, and gains spare cells, which the placement stage inserts after the first
global placement and before the scan chains are stitched (``flow/isic_compact/spare_cells.tcl``). A later fix rewires
some of them and leaves every base layer as it is. The cells are grouped in clusters. Each cluster is two rows of
cells, 3.67 um wide and 0.54 um tall, and holds this mix:

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 14 20

   * - Function
     - Cell
     - Count
     - Width (um)
     - Row
   * - Scan flop
     - SDFHx1_ASAP7_75t_R
     - 2
     - 1.350
     - both
   * - NAND2
     - NAND2xp33_ASAP7_75t_R
     - 2
     - 0.216
     - both
   * - NOR2
     - NOR2xp33_ASAP7_75t_R
     - 2
     - 0.216
     - both
   * - Inverter
     - INVxp33_ASAP7_75t_R
     - 2
     - 0.162
     - both
   * - AND2
     - AND2x2_ASAP7_75t_R
     - 1
     - 0.324
     - lower
   * - OR2
     - OR2x2_ASAP7_75t_R
     - 1
     - 0.324
     - upper
   * - Multiplexer (AO22)
     - AO22x1_ASAP7_75t_R
     - 1
     - 0.486
     - lower
   * - XOR2
     - XOR2x1_ASAP7_75t_R
     - 1
     - 0.648
     - upper
   * - AOI22
     - AOI22xp5_ASAP7_75t_R
     - 1
     - 0.324
     - upper
   * - Buffer, for hold and drive
     - BUFx2_ASAP7_75t_R
     - 2
     - 0.270
     - both
   * - Tie low, tie high
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 each
     - 0.162
     - lower, upper
   * - Cluster
     - 17 cells
     -
     - 6.858 of row
     - 1.852 um2

The flops are the design's own scan flop. Each gate is the smallest drive of its function that the kit update leaves,
in RVT. The update bans AOI22xp33 and XOR2xp5, so AOI22xp5 and XOR2x1 are taken. The flow's list of cells not to use
keeps the xp cells out of synthesis and repair, but it does not bind cells that are placed by script and held. The kit
has no two-input multiplexer, so an AO22x1 stands in for one, and with one of the cluster's inverters on the select it
is a multiplexer. Every input of the lower row is tied to that row's TIELOx1 and every input of the upper row to its
TIEHIx1, so a fix finds both constants in the cluster (a NAND2 used as an inverter needs a high input). Outputs are
open. The flops' D is tied the same way, SE is on ``scan_en`` and CLK is on its clock's port net before the tree is
built, so each spare flop is a leaf of the tree and an ECO that uses one changes neither the tree nor a chain.

Clusters are placed by query of the placed database. The grid cuts the core into 10 x 5 squares of 28.51 x 28.51 um,
the nearest whole numbers of squares to a 30 um pitch, and each square's cluster goes to the free place whose centre is
nearest the square's centre, within the square. A place is free if both rows are whole sites of one row piece and
clear of the macros with the 1.0 x 0.54 um halos by which the rows were cut, of every placement blockage (the channels'
4 um pin-edge strips among them) and of the fixed cells, which are the taps and the clusters already placed. Ten
squares lie wholly under macros, halos and strips, which leaves 40 grid clusters. The control group is placed first,
at the centroids of placed registers, where control fixes land:

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Cluster
     - Clock
     - Registers of the centroid
     - Lower-left corner (um), run r19
   * - port_core_0
     - clk
     - ``u_reg_port.*`` on clk (77)
     - 65.988, 141.480
   * - port_core_1
     - clk
     - ``u_reg_port.*`` on clk (77)
     - 65.988, 140.940
   * - port_host
     - reg_clk
     - ``u_reg_port.*`` on reg_clk (80)
     - 58.104, 142.560
   * - sequencer
     - clk
     - ``u_sequencer.*`` (117)
     - 62.856, 118.260

The two port_core clusters stand one above the other, about 4 um north of ``u_reg_port.core_state`` and
``core_busy``. Together they hold 4 clk flops, 4 inverters, 4 NOR2, 2 AND2 and 2 OR2, which covers the release-order
fix (3 clk flops, 4 inverters, 3 NOR2, 2 AND2 and 1 OR2). The group has 6 clk flops and 2 reg_clk flops in all. The
script writes every cell's cluster, clock, master, place and orientation to
``build/isic_compact/reports/spare_cells.csv`` and every cluster to ``spare_clusters.csv`` beside it, and
``make compact-spares-picture`` draws the base with the clusters marked (``doc/isic_compact_spares.png``, grid clusters
olive, the control group purple).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure, run r19
     - Value
   * - Clusters
     - 44, of which 40 on the grid and 4 in the control group
   * - Spare cells
     - 44 x 17 = 748, of which 88 flops (86 on clk, 2 on reg_clk)
   * - Spare area
     - 44 x 1.852 = 81.5 um2
   * - Share of the placed cells
     - 748 of 65,947 cells (1.13%), 81.5 of 9,727.1 um2 of cell area without taps (0.84%)
   * - Core taken
     - 0.20% of 40,646.7 um2

Each spare flop joins the chain of its own clock in the stripe of the design's own flops that its place falls in, so
the design's flops keep the stripes that they have without spares. No chain ends on a spare flop, since the chains end
in the northmost band, where the control group sits, and an ECO that makes a chain's last flop a synchronizer's first
stage would put that stage on a scan output. The stitch step
moves such a flop from a chain's end as it moves a synchronizer's first stage. The chains hold 1,596, 1,602, 1,606,
1,601, 1,606, 1,600 and 1,607 clk flops (6, 12, 16, 10, 16, 10 and 16 of them spare) and chain 7 holds 87 reg_clk
flops (2 spare).

No later step may size, remove or move a spare cell. The gates, the ties and the tie nets are held (dont_touch) from
their insertion, and the flops from the moment the tree is built, because the tree builder refuses a held sink. Every
spare cell is placed LOCKED (FIXED in the DEF), which the legalizer, the repairs of the clock-tree, route and final
stages and the fill leave in place. The floorplan check compares every cell of the map with the final DEF, master,
place and orientation.

The project's reports count spare cells apart from the design's own. The stage reports (``report.tcl`` of the
derivative) give ``placed_cells`` and ``cell_area_um2`` without them and ``spare_cells`` and ``spare_area_um2`` on
lines of their own, and the utilization with every cell. ``scripts/cells_by_unit.py`` lists them on a row of their own
below a total that leaves them out, ``scripts/power_by_unit.py`` gives them a row of their own, and
``scripts/slvt_share.py`` leaves them out of the share and names their count. Sign-off counts them among its placed
cells and cell area, as it counts every cell. They are not in the synthesized netlist, so its size figures do not see
them.

The spare cells take the global route of this floorplan to its limit at the sample buffers' pin edges. With the
released placer draw (seed 1) every arrangement of the spares that we tried left gcell edges there over the adjusted
capacity, and 17 of 18 draws of the kept arrangement left 1 to 70 such edges, each over by a track or a few and with
free real tracks. Without spares, 2 of 4 draws left one. The placement therefore takes seed 4, the one clean draw (run r19,
``place_seed`` in the derivative's settings). Any later change of the placement may bring such an edge back.

Sign-off
~~~~~~~~

``signoff/isic_compact.toml`` includes the locked limits of the derivative, which are the specification's limits with
the outline as goals on die width, height and area. It names the derivative's design description (release 1.1's patched
copy), reads the updated kit's corners, times the released constraint files and holds no ``[frozen]`` table, since the
layout is new. The project's own checks (``make compact-checks``) cover the floorplan against the derivative's outline
(2:1 core, pins on their edges in the released order, macros inside and legal, starting utilization against 65%) and its
spare cells (each cell of the map in place, each cluster with its full mix and ties, clear of macros, halos and
blockages, the control group's flops, no chain ending on a spare flop), which is also seen to fail on a die one row
taller, on a pin order with one west pin moved, on a chain that ends on a spare flop and on a cluster moved into a
sample buffer's halo; scan shift through every chain, the four-state run, the SLVT share of the synthesized and final
netlists, the accumulator loop, banned cells, and the equivalence of the synthesized and final netlists with the RTL.
The final netlist is proved on a copy without the spare cells (``scripts/spare_bypass.py``), which first checks that
they reach nothing that the RTL has while ``scan_en`` is 0. With them in, the proof had not ended after 30 minutes (run
r19). Sign-off's own equiv and rtl checks take the netlist with the spares.

CI runs sign-off's early check on the derivative's placed design, its placed-design and floorplan checks and both
failing copies. Its function checks are those of release 1.1's copy, which CI already runs. CI's groups run side by
side, so that the fifth level's steps fit in the 20-minute aim, measured against 1,200 s.

Metal-only ECO of the derivative
--------------------------------

Release 1.4 makes the first change of the derivative in metal alone: it removes the rule that ``rst_n`` be released no
earlier than ``reg_rst_n``. The level ``isic_compact_eco`` is built in ``build/isic_compact_eco`` from the routed
database of the spare-cell base (``isic_compact``), and the next die takes it.

Fix
~~~

The fix is a patch in ``eco/isic_compact_eco`` on release 1.1's patched copy. The core side samples ``reg_rst_n``
through a plain two-flop synchronizer of its own (``u_reg_port.u_reg_reset_sync``, the pin on the first stage's D and
no reset pin, as in the other reset synchronizers) and keeps a flag, ``reg_reset_hold``. The flag is set at a ``clk``
edge at which the core reset is active while the synchronized ``reg_rst_n`` is low, and cleared at the first edge at
which it is high. While it is set, the interface enable that the port's core side sees is low, so the core side takes
no request. The flag needs no reset of its own, because the core reset sets or clears it at every edge. The outcome at
the ports and the power-up rule, with the least overlap of the two resets, are in the interface specification,
section "Reset release order".

Constraints
~~~~~~~~~~~

The pin now reaches a ``clk`` flop, so in functional mode it takes the resets' 0.625 ns against both clocks
(``constraints/isic_compact_eco``). Against ``reg_clk`` this replaces the register port's 2.0 ns, because the path into
the core must also keep the 1.25 ns bound of the crossings. In scan shift every port has 2 ns, which no crossing within
1.25 ns can take, so the pin is held high by case analysis there, as the tester holds it through a shift. The new
synchronizer has its own crossing entry under the reset scheme, with two stages.

ECO stage
~~~~~~~~~

``flow/isic_compact_eco/eco.tcl`` reads the base's final database and maps the fix onto spare cells nearest the port's
core-side registers. The flops keep only QN, so the flag's next state is built from inverted outputs:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Function
     - Spare cells
     - Connection
   * - Synchronizer
     - 2 flops, 1 inverter
     - first D on the net of the pin's own synchronizer, its QN inverted into the second D
   * - Flag
     - 1 flop, NAND2, AND2
     - D = AND2(second stage's QN, NAND2(core reset flop's QN, flag's QN))
   * - Gated enable
     - inverter, NOR2
     - NOR2(interface enable flop's QN, inverted flag's QN)
   * - Hold
     - BUFx2 as needed
     - in front of a new input that misses hold by the stage's margin of 10 ps

The port's inputs that read the interface enable are found by query: the enable is followed from its flop through
buffers and inverters to the first gates, and each gate whose loads reach only the port's core-side state, busy and
access registers moves to the gated enable. A gate that reaches those and other registers can't be split with spare
cells, so it stops the stage. Only nets whose pins changed lose their wires, and the router routes them again (an
incremental global route, then a detailed route that keeps every other wire). No cell is placed, moved, sized, added
or removed, fill included, and the stage stops if one is. The stage writes the spare cells it used, the moved pins and
the rerouted and new nets to ``reports/eco_update.txt``.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

``signoff/isic_compact_eco.toml`` includes the derivative's locked limits and compares the final netlist with a
synthesis of the patched copy. Its ``[frozen]`` table holds the base's cells in their places (fill included), the
outline, pins, pin order and clock tree, and the M8 and M9 mesh with its vias, against the base's final DEF. The own
checks (``make compact-eco-checks``) are the floorplan and spare-cell check, scan shift through every chain with the
base's chain lengths, the four-state run, SLVT share, banned cells, equivalence of the final netlist with the patched
RTL, the reset-order mutants, and a net-by-net comparison of the wiring with the base's that allows new wiring only on
the nets that the stage lists. The chain-length and wiring comparisons are each seen to fail on a bad copy. The mask
list (``make compact-eco-masks``) is a hand-off report: shapes per layer of an XOR of the base's and the ECO's GDS.

Verification
------------

The reference model writes every test input and expected output into ``tests/cases`` (``model/gen_cases.py``), and
the top-level testbench (``tb/isic_tb.sv``) checks every tone of every symbol exactly, with its index and tlast, and
FLAGS and TONE_SYMBOLS at the end of each pass. The model works on whole packets and has no notion of time, so the
testbench alone checks timing, back-pressure, resets and a packet that stops part-way. Sign-off allows twelve runs,
listed in ``tb/runs.txt``, and some runs therefore hold more than one phase.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Run
     - Cases
     - What it covers
   * - workload
     - sustained
     - Every input offered ahead of need, six symbols with a long prefix and 128 taps. Prints ``FIGURE macs`` and
       ``FIGURE symbol_cycles`` and gives the activity for power.
   * - loop, 3 symbols
     - sustained
     - Each symbol's inputs held until the previous symbol's tones are out, and its final packet for 500 cycles more,
       so that nothing contends. Prints ``FIGURE loop_cycles`` and requires the exact loop length of the interface
       specification, section "Decision loop length". Then the same sequence twice from a core reset with
       CONTROL[0] = 0, the final packets held 500 and then 501 cycles, requiring the exact length of an uncorrected
       symbol's loop, so that an FFT started one cycle late in either sample slot shows.
   * - live
     - live
     - One symbol every 28,500 cycles with the modem's first-pass and final delays. The sample stream is never
       back-pressured.
   * - order
     - order
     - First-pass before final, then a core reset and final before first-pass.
   * - errors
     - errors
     - Mismatched indices, early and late tlast on three streams, a lost final packet, the no-predecessor bit, and tap
       sets of 100, 130 and 80 beats. Every beat after the first of a packet carries another tuser.
   * - deadline
     - deadline, stall, stall_resume
     - A final packet not offered within DEADLINE, then dropped as late. Then a final packet that stops after 1000
       beats for ten DEADLINE periods, with the outcome stated in the interface specification, section "Symbol
       pairing", and after a core reset three later symbols of the same channel. Last, three times from a core
       reset, a lost first-pass packet whose symbol also gets no final packet (FLAGS[9] only): index 8 in sample slot
       1, and index 9 in slot 0 and index 10 in slot 1, whose next indices have bit 1 set.
   * - reset_core, 3 symbols
     - sustained
     - A one-cycle core reset, and core resets in each of 48 cycles of register accesses, during a twiddle load and
       during a transfer on each stream, the last with a register access in the first cycle after the reset.
   * - reset_reg
     - first
     - A register-port reset in each of 16 cycles of an access, and one-cycle pulses, in mid-traffic. A twiddle word
       rewritten with its own value while a register-port reset meets the commit of its high half, and the
       ``reg_clk`` edge at which the port takes its first request after a reset: a read raised with the end of a
       reset, at four ``clk`` phases a quarter period apart, takes exactly three edges more than a read from idle
       raised at the ``clk`` phase at which it is handled (interface specification, "Register-port reset alone").
   * - reset_both, seed 7
     - first
     - Both resets together, twice, after random register writes.
   * - backpressure, seed 3
     - long_only
     - Gaps on all four input streams and tone tready high 60% of the time, on long-prefix symbols with short tap sets.
       Then, after a core reset, tones held from the last 26 of a symbol until past the next FFT, whose last sample
       must wait for room in the tone FIFO, while every first-pass packet must still be taken.
   * - gate_freeze
     - first
     - A core reset with the engine frozen behind its closed clock gate, and one with the tone output held. Then the
       same two freezes without reset and with ``test_mode`` high.
   * - regs
     - first
     - The register map, reserved bits, byte addresses, the twiddle load, RW1C of FLAGS, CONTROL[0] = 0 and a missing
       tap set.

One more run, reset_reg_commit, is kept outside the twelve because it fails on the design of the two 1.0.1 builds. It
is the reset_reg run with a read in the first cycle after the register-port reset that meets the twiddle commit, and
that read is answered by the commit's acknowledge (interface specification, section "Known limitations").
``tb/misses.txt`` lists it with the line that it prints, and ``tb/run_bench.sh``, which CI runs, fails if the run
passes or fails in another way.

Release 1.1 tests the busy level in the patched copy of the testbench (``eco/reset_reg_tests.patch``), which keeps the
twelve runs. reset_reg_commit and its line in ``tb/misses.txt`` are dropped there, and reset_reg goes on, after its
first part, with a sweep of twiddle commits that meet resets. The core is restarted and the first-pass packet is fed
in bursts from a stopped stream. During a burst kept inside one window of frame beats 256j+1 to 256j+255 (j = 3 to 14)
the engine reads the twiddle table at every beat, so a TWIDDLE_DATA commit raised with the burst waits until the burst
ends. Bursts of 32, 96, 160 and 240 beats hold a commit for 13, 29, 44 and 64 ``reg_clk`` edges. For each burst,
``reg_rst_n`` is asserted just before every edge from the request up to the end of the wait plus two, for the
minimum length, and the first access is raised in the cycle in which ``reg_rst_n`` rises. It is in turn a read of
TWIDDLE_ADDR, which must show that the abandoned commit took effect once and must carry its own data, and a
TWIDDLE_DATA write, after which TWIDDLE_ADDR must have advanced exactly once for each half. In 91 of the 158 trials the
port reopens while the commit still waits. Five more trials apply both resets during a 240-beat wait and release them
together, four apply a core reset while the busy level is high, and twelve draw the kind, burst, offset, reset length
(8 to 24 edges), register contents and clock phase at random. Each trial rewrites its own twiddle words with their own
values, so a word committed twice or with the wrong half shows in the tones checked at the end of the run. On the
released RTL the sweep fails at its first trial in which the port reopens during the wait, and it also catches
hand-made mutants that remove the busy term, test the acknowledge in its place, never set the busy level, never clear
it, or leave it without a reset.

Release 1.4 tests the reset-order fix with a further test patch, ``eco/isic_compact_eco/reset_order_tests.patch``,
applied to the ECO copy after release 1.1's. It keeps the twelve runs and their plusargs. The new cases run in
reset_both, after its two rounds and before its final pass, as one sweep of the release order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What the run does and requires
   * - Start state
     - Traffic runs for a random 0 to 5,999 cycles, and CONTROL (with bit 0 kept at 1), DEADLINE and TWIDDLE_ADDR take
       random values. A write of a value other than the reset value to one of those three registers is raised one or
       two ``reg_clk`` edges before both resets fall together, 20 ps before a ``reg_clk`` edge. With one edge the
       register side takes the write after the core side has closed, and with two the core side also performs it
       just before its reset. The write must never be acknowledged.
   * - Release offsets
     - ``reg_rst_n`` is low at eight ``reg_clk`` edges, its minimum as the bench applies it. ``rst_n`` is low at 8
       ``clk`` edges in the first trial and at one edge more in each later one, until ``reg_rst_n`` is released more
       than 10 ns first. The edge that the resets precede meets ``clk`` at the same phase in every trial of a run,
       drawn from 0.15 to 0.85 of a period, so the offset moves in whole ``clk`` periods. At 1.25 ns this gives 30
       trials, from ``rst_n`` released first by 25.2 to 26.1 ns, both resets at their minimum, to ``reg_rst_n``
       released first by 10.2 to 11.0 ns. The run fails if the first trial does not release ``rst_n`` more than
       25 ns first or the last ``reg_rst_n`` more than 10 ns first.
   * - Held write in transit (E5)
     - The register side clears the held write at the fifth ``reg_clk`` edge after the fall. The core's first open
       edge is taken as the first ``clk`` edge at which a stream's tready is high again, and each trial prints where
       it lies against the clearing edge. In the first four trials the core opens before that edge, and in the fourth
       within the ``clk`` period before it, where the held address and data are in transit. The run fails if no trial
       opens in that period.
   * - Registers
     - The first access after the resets is a read of the register of the held write, or a write of another value to
       another register. All seven addresses are then read, and each must hold its reset value or the value written
       after the resets.
   * - Acknowledge edge
     - The first access is raised in the first ``reg_clk`` cycle after the later release, with ``reg_rst_n`` when that
       is the later one. It must be acknowledged at the same edge as the same access raised from idle at the ``clk``
       phase of the third ``reg_clk`` edge after ``reg_rst_n`` rises (interface specification, "Register-port reset
       alone"), so three edges later than that access when it goes up with ``reg_rst_n``, and one edge less for each
       edge that it goes up later. Every request after the later release must get exactly one acknowledge, which the
       four-phase checks of ``reg_ack`` cover. ``reg_ack`` is not judged in the first four ``reg_clk`` cycles after
       the resets fall.

Hand-made mutants of the fix, ``tests/mutants/reset_order_*.patch``, remove the hold, set it on every register-port
reset, or clear it when the core reset ends. ``make reset-order-mutants`` builds the fixed copy and each mutant, runs
reset_both and reset_reg on each, and fails unless the copy passes both and every mutant fails at least one. The
second mutant is the one of design review row D1, for reset_reg's commit trials with a register-port reset alone.

Core reset during the FFT read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of the twelve runs puts a core reset inside the FFT's read of the sample buffer. reset_core resets at the first
transfer on each stream after the one before, and a symbol's first tone leaves only after its read has ended. A mutant
whose core reset no longer clears ``fft_active`` in the sample buffer (line 245 of ``rtl/isic_sample_buffer.sv``
emptied) therefore passed all twelve. The testbench is locked, so the test is a bench of the project's own,
``tests/fft_read_reset/isic_fft_read_reset_tb.sv``. The simulator runs it on the RTL with case first
(``make fft-read-reset``), in CI and among the own checks of ``make signoff``.

Every trial starts from a core reset of the minimum length. From the 16th cycle after it the trial offers the case's
sample packet, first-pass packet and tap set without gaps, with ``m_tone_tready`` high, so the block takes the same
course in each trial. A reference trial measures the cycle of the symbol's first tone. The FFT reads the symbol one
sample a cycle, and its first tone leaves a fixed latency after the last sample. Three trials therefore put a core
reset 3,072, 2,048 and 1,024 cycles before that cycle and then offer the packets again. In each, the symbol's 4,096
tones must match the case, with their tuser and tlast, and the first tone must leave in the measured cycle. At the end
TONE_SYMBOLS must read 1 and FLAGS 0. The outcome is judged at the ports. The bench reads the sample buffer's
``fft_active`` and ``read_word`` at each reset only to confirm that the reset meets the read with at least 64 of its
512 words on either side.

In the run of ``make fft-read-reset`` on the commit that added the bench, the first tone left 16,350 cycles after the
packets started, and the three resets met the read at words 133, 261 and 389.

``make fft-read-reset-mutant`` applies the mutant (``tests/mutants/fft_read_reset_active_kept.patch``) to a copy of
the RTL. The reference trial must pass there and each of the three trials must fail. With the mutant the read goes on
after the reset, and the next FFT takes what it fetched first. In the same run, all 4,096 tones of each trial differed
from the case, and the first tone left 16 cycles early.

Mutant draws
~~~~~~~~~~~~

Sign-off's mutants check draws 30 mutants over all modules, of which 26 must be caught, and 20 in control logic, of
which 14 must be caught. The sign-off draw and four more (``--seed 1``, ``2``, ``3`` and ``4``) were run, and every
survivor was taken up, with a test where some sequence at the ports shows it and with an argument below where none does.
The figures are those of run r10, with the present testbench.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Draw
     - All, of 30 (bar 26)
     - Control, of 20 (bar 14)
     - Survivors and how each was settled
   * - default
     - 26
     - 20
     - 9, 17, 24, 29: argued equivalent below.
   * - seed 1
     - 26 (25 before)
     - 20 (20 before)
     - 1, 13, 16, 29: argued equivalent below. 8 (bit 1 of the next index of sample slot 0 cleared) is now caught by
       the deadline run (lost first-pass packet in slot 0).
   * - seed 2
     - 26 (25 before)
     - 16 (14 before)
     - 6, 15, 16, 29 and 97, 102, 103, 105: argued equivalent below. 20 is now caught by the reset_reg run (the
       port's opening edge), 90 by the reset_reg run (the commit across a register-port reset) and 106 by the errors
       run (later-beat tuser).
   * - seed 3
     - 27 (26 before)
     - 19 (19 before)
     - 11, 19, 29 and 109: argued equivalent below. 31 is now caught by the deadline run (lost first-pass packet).
   * - seed 4
     - 27 (26 before)
     - 20 (17 before)
     - 8, 22, 25: argued equivalent below. 29 (the engine clock inverted at its gate) is now caught by the loop run
       (exact loop length), 94 (the FFT-started flag of sample slot 1 inverted) by the loop run (exact loop length
       of uncorrected symbols), 105 by the deadline run (lost first-pass packet) and 107 by the backpressure run
       (first-pass packets taken while tones are held).

On the patched copy of release 1.1 (level ``isic_reset_eco``) the same five draws were run, each with its own output
folder, on the RTL and testbench of commit c42560e (run r11):

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Draw
     - All, of 30 (bar 26)
     - Control, of 20 (bar 14)
     - Survivors and how each was settled
   * - default
     - 26
     - 20
     - 9, 17, 24, 29, the same mutants as in the draw above, argued equivalent below.
   * - seed 1
     - 26
     - 20
     - 1, 13, 16, 29, as above.
   * - seed 2
     - 26
     - 16
     - 6, 15, 16, 29, 97, 102, 103, 105, as above.
   * - seed 3
     - 27
     - 19
     - 11, 19, 29, 109, as above.
   * - seed 4
     - 27
     - 20
     - 8, 22, 25, as above.

Each draw picked the same survivors as on the released RTL. No draw
placed a mutant in the new logic (``core_busy``, ``u_busy_sync`` or the idle test), so none survived there. Of the 13
mutants that the draws placed elsewhere in ``isic_reg_port``, 12 are caught, by reset_reg or reset_both, and sign-off
itself finds the last equivalent (seed 3, 15, the reset value of ``access_we`` inverted). The new logic is covered by
the hand-made mutants of the reset_reg sweep above instead: the busy term removed, the acknowledge tested in its
place, the busy level never set, never cleared or without a reset. Each fails reset_reg, and the last two also fail
other runs.

The 900 MHz grade (level ``isic_900``) takes release 1.1's patched copy unchanged, with the corrected open-edge step
of the reset_reg run. The same five draws were run on it in run r15: the default draw by ``make signoff``, and seeds 1
to 4 each with its own output folder, on the RTL and testbench of commit 134a2e8:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Draw
     - All, of 30 (bar 26)
     - Control, of 20 (bar 14)
     - Survivors and how each was settled
   * - default
     - 26
     - 20
     - 9, 17, 24, 29, the same mutants as in the first table, argued equivalent below.
   * - seed 1
     - 26
     - 20
     - 1, 13, 16, 29, as above.
   * - seed 2
     - 26
     - 16
     - 6, 15, 16, 29, 97, 102, 103, 105, as above.
   * - seed 3
     - 27
     - 19
     - 11, 19, 29, 109, as above.
   * - seed 4
     - 27
     - 20
     - 8, 22, 25, as above.

The RTL is release 1.1's, and each of seeds 1 to 4 drew the same mutants with the same verdicts as on release 1.1's
patched copy in run r14 (their mutant lists compared line by line, with only the testbench run that caught a mutant
differing). No draw is below the bar, and no new survivor needs an argument.

The default draw and the draws of seeds 1 and 2 reach the bar over all modules with no margin, because four of the
survivors of each are argued equivalent below; no further test can catch them. Mutant 94 of seed 4 makes the flag toggle
in every cycle in which nothing sets it, so the FFT of a symbol in sample slot 1 can start one cycle late. A corrected
symbol hides that, since its FFT waits for the head correction, so the loop run also times uncorrected symbols, with the
final packet offered at both parities of the cycles since the symbol began.

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each of these we find no sequence at the ports that tells the mutant apart from the design. The draw and the
mutant's number in it are given in parentheses.

* ``bank_read_done`` in the delay line of stage 2 without its reset (default 9). The flag is recomputed in every cycle
  from the tick and its parity, so it differs only in the first cycle of a reset, where it can load the held word once
  more with data read at the reset edge. That word is popped at ticks 2 and 3 after the reset (counting from 0), which
  at stage 2 carry positions 514 and 515 of the frame before frame 0 (frame 0 leaves the stage from tick 3584 on). The
  held word from before the reset is just as arbitrary, so no frame sees the difference.
* The tone FIFO's entry write with ``push`` stuck at 1 (default 17, seed 4 22), so that the entry at the write pointer
  is written in every cycle. The tone port's registers load only from the FIFO head on a pop, and a pop needs a count
  of at least 1, where the read pointer differs from the write pointer, so the extra writes reach no port, in valid or
  invalid cycles, unless the FIFO holds all 48 entries. The feed takes a beat whose tone enters the FIFO only while the
  count is at most 16, and the tone enters 25 cycles after its beat, so at most 26 tones are on their way when the
  count passes 16, and the count never exceeds 42.
* ``rd_en_gated`` stuck at 1 in the register file of stage 4 (default 24), which reads the macro in every cycle. The
  read data register loads only in the cycle after a tick, from that tick's read, so with ``scan_en`` low the extra
  reads are never used. With ``scan_en`` high the design's own read data is undefined, and so are the tones
  (interface specification, section "Test ports").
* The engine clock gate's test pin stuck at 0 (default 29, seed 3 29), or its enable or its test pin stuck at 1 (seed 2
  29, seed 1 29). Every flop
  behind the gate either loads only in cycles that keep the gate open (a valid bit in the engine, an output valid, or a
  twiddle write) or is a pipeline register whose content no valid bit carries on, so an open gate changes no result,
  and a gate that ignores ``test_mode`` gives the results of ``test_mode`` low. The interface specification states this
  for ``test_mode``, and the gate_freeze run checks it. The test pin shows only in scan shift, where the chains pass
  through the flops behind the gate, and the scan shift simulation of the stitched netlist runs with ``test_mode``
  high.
* Bit 4 of the rounded value cleared in the low saturation test of the stage 5 W16 multiplier (seed 2 6). The test
  compares x = ``(value + 8192) >>> 14`` with -32768, and the mutant lowers x by 16 where bit 4 is set. Below -32768
  the test stays true. At or above -32768 a value with bit 4 set is at least -32752, because -32768 is a multiple of
  32, so the lowered value is at least -32768 and the test stays false. The negated form gives the same range.
* Bit 3 of x flipped in the low saturation test of the stage 8 butterfly (seed 4 8), with x = ``(value + 1) >>> 1``.
  Stage 8 has no input conjugation and the sum of two 16-bit parts is at least -65536, so x is at least -32768 and the
  test is never true. Values from -32768 to -32761 move up by 8, and those from -32760 to -32753 move down to -32768 at
  the lowest, so the mutated test is never true either.
* ``frame_tag`` loaded at input 2047 of each engine frame as well as, or instead of, input 4095 (``in_count[11]``
  inverted in the compare, seed 2 15, and bit 3 of ``in_count + 1`` stuck at 1, seed 4 25, which makes the count meet
  0xfff at every 2048th input). The feed holds one tag over all 4096 inputs of a frame, and ``frame_tag`` is read only
  while ``out_count`` is 0, at the output of input 4095, which comes a fixed latency after input 4095 entered with no
  later input 2047 in between. A tag loaded early is seen only by the stage 11 conjugation of a sample that no valid
  bit carries on.
* ``exponent_valid`` of the twiddle table reset to 1 (seed 2 16). The extra 1 can start a macro read only if the read
  control then asks for a table entry, and during a reset of at least the minimum length the position is held at 256,
  so the read control marks exponent 0 from the third reset edge on and no read starts. After a reset pulse shorter
  than the minimum, one spurious read can delay a twiddle commit that arrives in exactly that cycle by one core cycle,
  and the interface does not time that acknowledge.
* The engine input register loaded in every cycle (``take`` stuck at 1, seed 2 102). ``in_valid`` is still ``take``
  registered, so in every cycle with ``in_valid`` high the register holds the beat taken the cycle before, as in the
  design. In other cycles its content reaches only the stage 0 output register, which no valid bit carries on.
* ``out_tag`` loaded whenever ``out_count`` is 0, not only at the tick there (seed 2 103). Before input 4095 of a frame
  enters, ``frame_tag`` holds the tag that ``out_tag`` already holds, and after it enters both load the new tag by the
  tick. The conjugation uses ``out_tag`` only while ``out_count`` is not 0, and the tail pick-off and tone output only
  with ``out_valid``.
* ``out_started`` stuck at 1 (seed 3 19). ``out_valid`` then rises for the outputs of the first 4095 inputs after a
  reset, which carry the reset tag, kind 0 (flush). The tail pick-off takes only first-pass and final kinds and the tone
  output only the FFT kind, so nothing is written. The clock gate may stay open one cycle longer, which changes no
  result.
* The FFT grant of sample-buffer macro 1 inverted in its chip enable (seed 2 97). Macro 1 holds words 256 to 511 of
  slot 0, which only the FFT reads. The mutant reads it in every cycle without a grant, at ``read_word``, which moves
  only on a grant, and not in the cycle of the grant. From word 16 on each grant follows a cycle without one, because
  the FFT word registers stay full and a word drains in eight cycles while a fetch takes three, so the read one cycle
  before the grant fetches the same word, and no write reaches the macro in between. Every tone is the same.
* Bit 7 of the sample buffer's ``sample_count`` stuck at 1 (seed 2 105). The count only forms ``fft_last``, which
  clears ``fft_busy``, which only blocks ``fft_start``. The mutant clears it at the 2048th sample of the frame, but a
  new FFT is planned only while the engine feed is idle, and the feed is busy until it takes the 4096th sample.
* ``combine_stage2`` of the tail buffer reset to 1 (seed 3 11). The second cycle after a core reset then writes a stale
  word to a stale tail address and sets its written bit. Every region is cleared by the first IFFT of the pair that
  uses it, which starts only after a sample has been accepted, and the convolver reads only words written after that
  clear, so the stale word is never read.
* ``rec_correct[pair_slot]`` stuck at 1 in ``last_ifft`` (seed 3 109). ``last_ifft`` matters only at the execute of a
  planned IFFT, and an IFFT is planned only when ``rec_correct`` of its slot is 1. It can fall before the execute only
  through a lost packet on the stream that is not planned, and in that case (the first IFFT of a pair) ``last_ifft``
  is 0 in both designs.
* Bit 11 of the sample buffer's ``sample_count`` reset to 1 (seed 1 1). The count changes only on a drain of an FFT word
  register, or is cleared when an FFT starts. After a reset the word registers are empty and no fetch is in flight,
  and they fill only from reads that an active FFT is granted, so the first drain comes after the first FFT start,
  which has cleared the count. The reset value is never read.
* The write enable of the stage 5 delay line's register file stuck at 1 (seed 1 13), so that the line writes in every
  cycle with ``scan_en`` low, not only at a tick. Between ticks the write address and the held sample do not change,
  and both are those that the next tick writes, so the extra writes put the same word at the same address one or more
  cycles early. That address was last read before the write address reached it, since the read address runs three
  ahead of the write address, and reads happen only at ticks, so no read sees an early write. After a reset the held
  sample is the one that the first tick writes in the design too.
* The slot test inverted in ``slot_complete`` of the head correction (seed 1 16), so that a slot counts as incomplete
  while corrections of the other slot are staged, and as complete while only its own are staged and no read-modify-write
  is running. The FFT reads ``slot_complete`` only for a head word that is not yet written back. The first difference
  needs corrections of the other slot while this slot's FFT reads head words, but the other slot's convolution starts
  only with a frame after this FFT, whose head words are read in its first frame. The second difference lasts one cycle:
  the idle cycle after a read-modify-write, with the last correction already staged and ``corr_done`` seen. That
  write-back is of the word before the last, and the FFT, which cannot pass a word before its write-back, is granted
  that word in the same cycle, so it never waits at the last word in that cycle. A probe of the RTL (not kept) found no
  cycle of the second difference in the twelve runs; in the deadline run with a tap set of 113 or 121 taps it found two,
  each with the FFT at the word before the last, and the mutant passed the deadline run with sets of 97 to 101, 121 and
  122 taps.
