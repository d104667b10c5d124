Parsnip-FDE specification
=========================

Parsnip-FDE is the quad-diversity frequency-domain equalizer of the troposcatter and
line-of-sight modem. Four branches (two antennas, two frequencies) arrive as symbol-spaced
12-bit I/Q samples. The block cuts them into overlap-save windows of 512 samples (384 new),
transforms each branch with a streaming 512-point FFT, estimates the channel from a known
pilot block that starts every 16-block frame, computes per-bin MMSE combining weights,
combines the four branch spectra, transforms the sum back and cleans it with a two-pass
noise-predictive slicer. Output symbols leave on a valid/ready port. Settings, the pilot
reference and status are reached over AXI4-Lite. The modem chip carries two instances, one
per carrier.

The block is implemented flat on ASAP7 at 1.4 GHz as the level ``fde``. Ports and registers
are specified in the interface document (Parsnip-FDE interface). The internal units and
their interfaces are described in Parsnip-FDE units.

Size
----

``LANES`` in the package ``fde_pkg`` sets the number of transform lanes. The RTL accepts 1
to 3, and 1 is the signed-off size. The rated block period is ``2560 / LANES`` cycles
(2560 cycles, 0.15 samples a cycle, at one lane; 1280 at two). At the rated rate every lane
is busy all the time: each block needs four forward transforms and one inverse, 2560 lane
cycles.

The first plan estimated 85,000 placed instances. That figure was an estimate made before
the arithmetic was fixed, and the first synthesis showed it could not hold at any lane
count:

=====  ==========================  ======  ======
lanes  instances after synthesis   flops   macros
=====  ==========================  ======  ======
1      121,013                     21,850  28
2      154,220                     28,071  32
=====  ==========================  ======  ======

Each lane adds about 31,000 instances. The size of the block is therefore the one-lane
design. The units that exceeded their planned share were the weight engine and the
combiner, whose complex products are split into 8 x 8 stages and which were built for one
bin a cycle, the rate two lanes need. At one lane they are now built half as wide (Unit
widths), which the same synthesis counts as follows:

=========================  ===============  =================
one lane                   one bin a cycle  two cycles a bin
=========================  ===============  =================
weight engine, alone       44,455           26,859
combiner, alone            19,135           12,872
block                      119,739          93,789
registers in the block     21,850           18,682
=========================  ===============  =================

The block was 121,013 instances at the first synthesis and 134,485 placed in release 1.0,
and the 119,739 above is the release 1.0 RTL synthesized again with the same scripts. The
sign-off limits give 150,000 cells as the planned size, and the sign-off size check holds
the synthesized netlist to at most 1.5 times that.

Numbers and formats
-------------------

All complex values are pairs of two's-complement integers (I, Q). Rounding is "round half
up": ``rnd(x, s) = (x + 2^(s-1)) >> s`` with an arithmetic shift, and ``rnd(x, 0) = x``.
``sat_w(x)`` clamps to the range of a ``w``-bit signed integer. Every saturation and
rounding below is part of the function; the reference model applies the same operations in
the same order and is bit-exact against the RTL.

Input samples and windows
~~~~~~~~~~~~~~~~~~~~~~~~~

Branch ``b`` carries I in ``br_i[12b+11:12b]`` and Q in ``br_q[12b+11:12b]``. Samples are
counted from the last ``br_sof``. Block ``k`` of a frame holds samples ``384k`` to
``384k+383``; block 0 is the pilot block. The window of a block is the 128 samples before
it followed by its 384 samples, so window position ``n`` (0 to 511) holds sample
``384k - 128 + n``.

The transmitter asserts ``br_sof`` with the 65th symbol of the 384-symbol pilot. The 384
symbols of every transmitted block therefore sit at window positions 64 to 447, which are
the inverse outputs that are kept. This leaves 64 positions of overlap on both sides, so the
equalizer's response may reach 64 samples ahead as well as 64 behind; MMSE weights advance
a branch that arrives late, and an overlap on one side alone would wrap those outputs round
to the oldest samples of the window.

The lane input is 16 bits: ``x = sample * 16`` for I and Q.

The pilot block's four windows are zeroed outside positions 96 to 415 before the transform.
The pilot is a 256-symbol body at positions 128 to 383 between zero guards of 64 symbols, so
with a channel that spans at most 32 samples on either side of its reference tap, the
kept part holds the full linear convolution of the body with the channel and nothing of the
neighbouring data blocks. Software computes the pilot reference from the same zero-padded
512-sample sequence (see Pilot reference).

Transform
~~~~~~~~~

Each lane is a 512-point radix-2\ :sup:`2` single-path delay-feedback FFT, decimation in
frequency, taking one sample a cycle in natural order and delivering one bin a cycle in
bit-reversed order: the ``m``-th output of a frame is bin ``bitrev9(m)``. Frames may follow
each other with no gap.

The computation is defined on a frame ``a[0..511]`` as nine butterfly stages ``s = 1..9``
in four radix-2\ :sup:`2` pairs and a last radix-2 stage. Pair ``p`` (0 to 3) works on
groups of ``L = 512 / 4^p`` elements. Within each group (offset ``g``), with
``h = L/2`` and ``q = L/4``:

1. Stage ``2p+1`` (BF2I), for ``n`` in ``0..h-1``: ``u = a[g+n]``, ``v = a[g+n+h]``;
   ``a[g+n] = sat(rnd(u + v, sh))``, ``a[g+n+h] = sat(rnd(u - v, sh))``.
2. Stage ``2p+2`` (BF2II), for each half ``t`` in {0, 1} (offset ``g + t*h``) and ``n`` in
   ``0..q-1``: ``u = a[o+n]``, ``v = a[o+n+q]``; in the upper half (``t = 1``) ``v`` is first
   multiplied by ``-j``, ``(vi, -vr)``, with ``-vr`` saturated to the stage's input width;
   then ``a[o+n] = sat(rnd(u + v, sh))``, ``a[o+n+q] = sat(rnd(u - v, sh))``.
3. Twiddle: the element at ``g + t*h + t2*q + n3`` (``t``, ``t2`` in {0, 1}, ``n3`` in
   ``0..q-1``) is multiplied by ``w = T(n3 * (t + 2*t2), L)``, where
   ``T(m, L) = (round(16384 cos(2 pi m/L)), round(-16384 sin(2 pi m/L)))``, rounded to the
   nearest integer with ties away from zero. The product is
   ``(sat(rnd(xr*wr - xi*wi, 14)), sat(rnd(xr*wi + xi*wr, 14)))`` at the width of its input.

The last stage (9) is a BF2I on groups of two. The frame then holds the transform in
bit-reversed order.

Widths and scaling:

===========  ======  ======  ======  ==========================
stage        input   shift   output  delay line (words x bits)
===========  ======  ======  ======  ==========================
1 (BF2I)     16      1       16      256, in 128 x 64
2 (BF2II)    16      1       16      128, in 64 x 64
twiddle 1    16              16
3 (BF2I)     16      0       17      64, in 64 x 64
4 (BF2II)    17      0       18      32, in 32 x 46
twiddle 2    18              18
5 (BF2I)     18      0       19      16, flip-flops
6 (BF2II)    19      0       20      8, flip-flops
twiddle 3    20              20
7 (BF2I)     20      0       21      4, flip-flops
8 (BF2II)    21      0       22      2, flip-flops
twiddle 4    22              22
9 (BF2I)     22      0       23      1, flip-flop
===========  ======  ======  ======  ==========================

The lane output is ``sat16(rnd(x, 4))`` of the 23-bit result. A forward transform of input
samples therefore gives ``Y(k) = DFT(sample)(k) / 4`` up to rounding.

With inputs up to half of full scale, the lane's output lies within 1.73 LSB (forward)
and 5.36 LSB (inverse) of a floating-point transform. At full scale the first twiddle
saturates in about 5% of random frames, and the error of such a frame reaches several
hundred LSB, so the input level must leave 6 dB of headroom (Parsnip-FDE verification,
Model figures).

The inverse swaps I and Q at the lane's input and again at its output, so it computes
``sat16(rnd(IDFT(Z) / 4, 4))`` with the unnormalised inverse DFT, that is eight times the
normalised inverse transform.

Pilot reference
~~~~~~~~~~~~~~~

Software writes ``R(k)``, 16-bit I/Q, for each of the 512 bins. For a pilot whose lane
transform at unit channel gain would be ``P(k)``, it writes
``R(k) = sat16(round(2^24 conj(P(k)) / |P(k)|^2))``, so that the channel estimate of a unit
channel is 4096.

Channel estimates
~~~~~~~~~~~~~~~~~

For each branch ``b`` and bin ``k`` of a pilot block, with spectrum ``Y`` and reference
``R``:

``Hn = (sat16(rnd(Yr*Rr - Yi*Ri, 12)), sat16(rnd(Yr*Ri + Yi*Rr, 12)))``

The estimate is ``H = Hn`` for the first pilot after a core reset or after the block is
enabled (see Start-up), and otherwise
``H = sat16(H + rnd(Hn - H, a))`` for each of I and Q, with ``a`` (0 to 7) from the
settings. ``a = 0`` replaces the estimate.

Weights
~~~~~~~

For each bin, ``E = sum over b of (Hr^2 + Hi^2) + sigma2 + 1``, an unsigned integer of at
most 35 bits, with ``sigma2`` the 32-bit setting.

The reciprocal:

1. ``p = floor(log2 E)``, 0 to 34.
2. ``M = E >> (p - 15)`` for ``p >= 15``, else ``E << (15 - p)``; ``2^15 <= M < 2^16``.
3. ``i = M[14:8]``, and the seed ``r0 = 128 * S(i)`` with the table
   ``S(i) = floor(2^24 / (32768 + 256 i + 128) + 1/2)`` (257 to 511).
4. One Newton-Raphson step: ``t = M * r0``, ``e = 2^32 - t`` (signed),
   ``r1 = clamp((r0 * e) >> 31, 0, 2^17 - 1)``. Then ``1/E`` is about ``r1 * 2^(-16-p)``.

The weight of branch ``b`` is ``W = conj(H) * 2^26 / E``, computed as
``c = conj(H) * r1`` (each part a 33-bit signed product) and, with ``d = p - 10``,
``W = sat16(rnd(c, d))`` for ``d >= 0`` and ``W = sat16(c << -d)`` for ``d < 0``, for I and
Q alike.

Combining
~~~~~~~~~

``Z(k) = sat16(rnd(sum over b of W_b(k) Y_b(k), 14))``, with each complex product exact
(32 bits a part) and the sum exact.

Noise predictor and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse output ``s(t)`` for ``t = 64..447`` gives the block's 384 symbols in order.
Constellation points lie at odd multiples of 32 on each axis. For the order setting ``o``
(0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM), ``L = 2^(o+1)`` levels a side and the slicer
gives, for each axis value ``v``, ``slice(v) = 32 * clamp(2*floor(v/64) + 1, -(L-1), L-1)``.

Pass 1: ``e(n) = s(n) - slice(s(n))`` for I and Q.
Pass 2: ``f(n) = rnd(p1 e(n-1) + p2 e(n-2) + p3 e(n-3), 8)`` with the taps ``p1``, ``p2``,
``p3`` as 10-bit signed settings (1.0 is 256) and ``e`` taken as 0 before the block's
first symbol; ``u(n) = sat16(s(n) - f(n))``; ``g(n) = u(n) - slice(u(n))``.

The symbol sent is ``sat12(u(n))`` for I (``sym_data[11:0]``) and Q (``sym_data[23:12]``).
``sym_last`` marks the 384th symbol of a block. The pass-2 error power of a block,
``sum of gI^2 + gQ^2`` saturated to 32 bits, is reported in the status registers.

Block flow
----------

Frames and drops
~~~~~~~~~~~~~~~~

A block is formed when its 384th sample arrives. It is accepted when all of the following
hold, and otherwise dropped whole:

* the block is enabled (setting ``enable`` in the copy taken at the block's start);
* a frame is running (a ``br_sof`` has been seen since the core reset and the frame was not
  lost);
* at least 128 samples arrived between the end of the core reset and the block's first new
  sample, so that its window holds no unwritten word;
* the block completes no sooner than ``2560/LANES`` cycles after the previous accepted
  block, rounded down (853 at three lanes), and at three lanes also no sooner than 2560
  cycles after the third accepted block before it, so that at most three blocks are
  accepted in any 2560 cycles.

A ``br_sof`` that comes at any sample other than exactly 6144 samples (16 blocks) after the
previous one restarts the frame: the partly received block is dropped and the new sample
starts block 0. Where 6144 samples pass with no ``br_sof``, the frame is lost and no block
is formed until the next ``br_sof``. Each such event is counted.

Scheduling
~~~~~~~~~~

The scheduler follows the input. When a block is accepted its four forward transforms
(branch 0 to 3, in that order) are queued, and behind them the inverse of the data block
accepted two blocks earlier. A queued transform goes to the first free lane. Where no
further block is accepted within two rated block periods, the inverses still owed are
queued, so the last blocks are flushed when the input stops. A pilot block has no inverse.

The spectra store keeps two blocks, by the parity of their count of accepted blocks (not
their index in the frame). The weight pass of a pilot starts
eight words behind the first output of its last forward transform and streams in lane
output order. The combine of a data block starts once its four spectra are complete and
the inverse of the block two earlier has read its last word of the combined spectrum.
The inverse of a block reads the combined spectrum in natural bin order.

At the rated rate with two lanes the times, in cycles from the last sample of block b, are:

========================================  =========  ==========
event                                     start      end
========================================  =========  ==========
four forward transforms read the window   0          1280
last forward output                       1280 + p   1792 + p
weight pass (pilot block)                 1288 + p   1800 + p + q
combine (data block)                      1792 + p   2304 + p + q
inverse reads the combined spectrum       3584       4096
inverse output complete                              4608 + p
noise predictor                           4608 + p   5000 + p + q
========================================  =========  ==========

p is the lane pipeline beyond 512 cycles and q that of the weight engine or combiner, each
budgeted at 64; the lane has p = 32. From the last spectra read to the last write, the weight
pass takes q = 30 and the combine 8 at two and three lanes, and 38 and 9 at one lane. At the rated rate pilot to
weights is then at most 1928 cycles at two lanes (limit 2560) and 1672 at three (limit 1706,
so ``p + q < 160`` there). A pilot accepted one cycle after a time-out waits for the owed
inverses: at two lanes its weights are written about 2151 cycles after its last sample,
within the limit. At three lanes a pilot accepted one block period after a data block that
came one cycle after a time-out was estimated at about 1810 cycles, on the assumption that
both owed inverses are queued ahead of its forwards. The time-out queues only the older
inverse there, the other one is queued behind the pilot's forwards, and the run
``timeout_pilot_late`` measures 1636 cycles (limit 1706). Three lanes are outside sign-off.

Unit widths
~~~~~~~~~~~

At two and three lanes the weight engine and the combiner each take one bin a cycle, so a
weight pass or a combine reads its 512 bins in 512 cycles. At one lane the block period of
2560 cycles leaves them idle most of the time, and both are built half as wide. The width is
chosen at elaboration from ``LANES``:

==============  ==========================================  =====================
unit            one lane                                    two and three lanes
==============  ==========================================  =====================
weight engine   two cycles a bin: two estimate updates,     one bin a cycle
                four squares and two weight scalings a
                cycle, one reciprocal every two cycles
combiner        two cycles a bin: two complex products a    one bin a cycle
                cycle
==============  ==========================================  =====================

The arithmetic, its rounding and order, the memories, the register map and the scheduler's
rules are the same at every width, so the output is the same bit for bit. Only pipeline
registers are added. A pass or a combine at one lane reads its bins in 1024 cycles and ends
1024 + q cycles after its start.

Each unit keeps its own multipliers. At two and three lanes the weight pass of a pilot and
the combine of the data block before it can run at the same time (for up to 56 cycles at two
lanes after a time-out, and about 230 at three lanes at the rated rate). At one lane the
schedule below keeps them at least 456 cycles apart, but sharing would put a multiplexer in
front of every multiplier and tie the two schedules together, so the units stay separate.

Schedule at one lane
~~~~~~~~~~~~~~~~~~~~

At one lane the forward transforms run one after another, so the last forward output
(branch 3) runs from 2048 + p to 2560 + p cycles after the block's last sample. The weight
pass reads branch 3's bins in the order the lane writes them, at half its rate, so it never
reads a bin before it is written. The worst case for every figure below is a block accepted
one cycle after a time-out: the two inverses still owed are queued first, and its forward
transforms wait up to 1023 cycles for the lane.

========================================  ==================  ==================  =====================
event, cycles from the block's last       rated input         accepted one cycle  limit
sample                                                        after a time-out
========================================  ==================  ==================  =====================
last forward output                       2048 + p            3071 + p
                                          to 2560 + p         to 3583 + p
weight pass of a pilot ends               3080 + p + q        4103 + p + q        5120 (pilot to
                                                                                  weights)
combine of a data block ends              3584 + p + q        4607 + p + q        5120 and 5632 + p
========================================  ==================  ==================  =====================

Pilot to weights is counted to the last weight word written, so it equals the end of the
pass. The combine has two limits. The next time-out can queue the block's own inverse from
5120 cycles on. The inverse is issued only once the combine has written its last word, so a
late combine would delay the output rather than corrupt it, but the schedule keeps it clear
of that point. The next block of the same parity, which shares the spectra bank, is accepted
2 x 2560 cycles or more after the block, and its first lane write into the bank comes at
least 512 + p cycles after that, at 5632 + p. With p = 32 and q at most 64 the rated figures
are at most 3176 and 3680 cycles, and after a time-out 4199 and 4703, so the combine ends at
least 417 cycles before its inverse can be queued and 961 cycles before the next write of
its bank. The testbench's checkers print the measured figures (Parsnip-FDE verification,
Other lane counts).

The bank rule of the scheduler lets the branch-0 forward of a new block start into a bank
that is still being read once the reader has run for ``HOLD`` cycles, because the lane's
first write of that bank comes ``RD_LAT`` + 512 cycles or more after the forward starts.
With a reader done within ``R`` cycles of its start, ``HOLD = R - RD_LAT - 512 + 1``:
``R`` = 576 (512 bins and 64 cycles of pipeline) gives 61 at two and three lanes, and
``R`` = 1088 (1024 and 64) gives 573 at one lane.

Weight banks
~~~~~~~~~~~~

Weights from pilot P are written to the bank that is not current. They become current at
the start of the first combine of block 2 or later of the pilot's frame, or of any block
of a later frame, whichever comes first, so a dropped block 1 does not delay them. A later
pilot takes over a switch that is still pending. ``sym_valid`` stays low, and the block is
discarded, until the first block combined with a bank written since the last core reset.

Predictor buffers
~~~~~~~~~~~~~~~~~

The inverse output of a block goes to one of two predictor buffers, which take the blocks
in turn. A buffer is busy from its first write until its last symbol has left on
``sym_valid``/``sym_ready``, or until the last symbol of a suppressed block has been read
and dropped. An inverse that finds its buffer busy discards its block whole and counts it,
and the next inverse tries the same buffer.

With ``sym_ready`` high, a buffer is busy for 908 cycles from the first output of its
inverse: 512 cycles of writing, 12 through the predictor and 384 symbols. The inverse two
blocks later comes two block periods after that first output (at least 2560 cycles at two
lanes and 1706 at three) and meets the buffer one cycle after it arrives. With the input at
the rated rate, ``sym_ready`` may therefore be held low for up to 1653 cycles at a time at
two lanes, and 799 at three, with no block lost. At one lane the inverse two
blocks later comes 5120 cycles after the first output, so ``sym_ready`` may be held low for
up to 4213 cycles. When the input stops, the time-out queues the last two inverses together,
and the two inverses that share a buffer then start 3584 cycles apart, which leaves 2677.

Settings and commit
-------------------

Settings are written to AXI-side registers. A write of 1 to the commit bit copies them into
the committed set, which the datapath copies at the first block boundary after the commit.
The copy travels with the block, so every unit processes a block under the settings of that
block's boundary. An AXI reset sets the writable registers and the committed set to their
defaults and drops a commit not yet taken; the datapath keeps the copy it has. After a core
reset the datapath takes the committed set before accepting a block.

Start-up and resets
-------------------

At power-up both resets are asserted. ``enable`` is 0 by default, so no block is accepted
until software has loaded the pilot reference and committed ``enable = 1``. The first pilot
after a core reset, and the first after ``enable`` goes from 0 to 1, selects ``Hn`` outright
(a multiplexer, so that no unwritten macro word reaches the weights).

A core reset (``rst_n``) flushes the datapath, marks the channel estimates and both weight
banks empty, clears the predictor's history and leaves the AXI4-Lite registers and the
committed set as they are. Branch samples that arrive during it are dropped and counted,
``sym_valid`` stays low, and an AXI access to the pilot reference or the channel estimates
completes with SLVERR without touching them.

An AXI reset (``axi_rst_n``) restores the writable settings and the committed set to their
defaults, clears the AXI-side status and drops a pending commit. The datapath runs on.

Clocking
--------

``clk`` runs at 1.4 GHz (0.714 ns). ``axi_clk`` runs at 700 MHz, divided from ``clk`` by the
chip's clock unit, with its rising edges on every other rising edge of ``clk``. The two are
timed together as related clocks; paths between them are ordinary synchronous paths, and a
signal from ``clk`` to ``axi_clk`` is held for at least two ``clk`` cycles. Resets are
asserted asynchronously and released through two-stage synchronizers; every other register
uses a synchronous reset from its domain's synchronizer, and only control and valid
registers have one.

In the ``shift`` mode both clocks run at 10 ns in phase with ``scan_en`` high, and 16 scan
chains of about equal length are shifted.

Floorplan
---------

The block is a rectangle 1.5 times as wide as it is high, sized so that the synthesized
standard cells (with the growth of the scan swap) and the macros fill 63% of the core less
the keep-out. With the core height ``H`` the usable area is ``1.5 H^2 - (H/5)^2 = 1.46 H^2``.
For the RTL frozen again with the narrowed units (12,289 um2 of cells, 1,361 um2 of scan
growth, 24,025 um2 of macros), against the outline of release 1.0:

===============================  ==============================  ==============================
figure                           release 1.1                     release 1.0
===============================  ==============================  ==============================
core (W x H)                     303.750 x 202.500 um            317.142 x 211.410 um
die (core plus 2.16 um a side)   308.070 x 206.820 um,           321.462 x 215.730 um,
                                 63,715 um2                      69,349 um2
keep-out (southwest corner)      40.500 um square                42.282 um square
utilization at the start         62.9%                           63.0%
===============================  ==============================  ==============================

The keep-out holds no cells or macros and no signal wiring on M1 to M3. The macros stand in
columns in data-flow order from west to east (input buffers, the lane's register files, the
spectra store, the weights and estimates with the pilot reference, the combined spectrum and
predictor buffers), in orientation N or FN with their pins towards the logic that uses them.
Branch pins are on the west edge above the keep-out, symbol pins on the east edge, AXI4-Lite,
clocks and resets in the middle of the north edge, and scan pins on the south edge east of
the keep-out. Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps
that join M6 to M8, and M8 and M9 straps that the chip feeds from bumps 50 um apart for each
rail, each bump a 16 um footprint. The sizes and margins are derived in the layout flow's
document (Layout flow of fde, sections Outline, Macros and Power grid).

RTL freeze
----------

The RTL is frozen at one lane with the weight engine and the combiner at half width
(release 1.1). From here an RTL change needs a reason from a report, a review finding or a
failing test, and the outline above is fixed.
