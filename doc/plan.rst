Bekasi-OEQ block plan
=====================

Bekasi-OEQ (level ``oeq``) estimates the observation-path equalizer of one
transmit chain of a radio unit. A trigger captures 4,096 wideband feedback
samples and 1,024 reference samples for each of two carrier bands. The block
then extracts each band, builds a 20-element widely linear Gram system per
band, solves it in FP32 by Cholesky factorization, and streams 2 x 20 complex
coefficients to the DPD actuator. The front-end chip carries four copies, one
per transmit chain.

The block is one flat level in ASAP7, timed at 1.0625 GHz at the slow corner.
What the ports and registers show is specified in the interface notes
(Bekasi-OEQ interface, all sections). This note gives the function, the
arithmetic that the reference model and the RTL share bit for bit, the
clocking, the floorplan and the budgets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - registers
   * - core_clk
     - 941.176 ps (1.0625 GHz)
     - 28 / 8 ps
     - engines, capture writer, SRAMs, FIFO read side
   * - smp_clk
     - 1017.25 ps (983.04 MHz)
     - 30 / 8 ps
     - input registers, trigger, FIFO write side
   * - hclk
     - 4.0 ns
     - 120 / 8 ps
     - AHB slave, register file, sequencer
   * - scan_clk
     - 10.0 ns
     - 300 / 8 ps
     - every scan flop in shift, hclk flops in capture

The three functional clocks are asynchronous to each other. The SDC creates
exactly these four clocks, each on its port. There are no generated clocks,
because each clock controller is a clock gate and a clock mux.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - core_clk flops
     - smp_clk flops
     - hclk flops
   * - func
     - 0
     - 0
     - core_clk
     - smp_clk
     - hclk
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - core_clk pulse pair
     - smp_clk pulse pair
     - scan_clk

Clock controllers
~~~~~~~~~~~~~~~~~

core_clk and smp_clk each have a ``clock_controller`` at the root of their
tree. It holds a clock gate followed by a clock mux. The mux passes scan_clk
while scan_en is 1 and the gated functional clock otherwise. The gate's own
test enable is tied low. Its enable is 1 whenever test_mode is 0. In test mode
it is 1 only inside the pulse window, so the mux always switches between two
low clocks.

In capture mode the controller selected by ``test_domain`` (bit 0 core, bit 1
smp) synchronizes scan_en into its functional clock with two flops. When the
synchronized scan_en has fallen, it opens the gate for exactly two functional
cycles and then keeps it closed until scan_en has been high again. The value
2'b11 selects neither controller, so the two domains never pulse in one
window. The controllers' own flops are clocked by the free-running functional
clock and are not on the scan chains.

The hclk tree has a plain ``clock_mux`` that takes scan_clk whenever test_mode
is 1. The tester must change scan_en only while scan_clk is low, and must
change test_mode only while all three resets are asserted.

Resets
~~~~~~

Each domain has its own active-low reset (core_rst_n, smp_rst_n, hresetn). It
is asserted asynchronously and released through a two-flop ``reset_sync`` of
the domain's clock. Every other flop uses a synchronous reset from that
synchronizer, or none, because no ASAP7 scan flop has an asynchronous reset.
In test mode the synchronizer is bypassed and the reset port drives the
domain directly.

Each domain also carries a synchronized copy of the other two domains'
resets. A copy asserts asynchronously, so where it is read rather than used
as a unit's reset, one flop of the receiving domain takes it and every user
reads that flop. On hclk the sequencer's flop serves the sequencer and the
register file's window. On core_clk the core control has one flop for each
copy. The FIFO sides and the coefficient stream take the copies as their
reset. A reset of one domain alone therefore aborts all work that crosses
into it:

* core_rst_n alone: the core engines stop, coef_valid falls, both FIFOs are
  flushed on both sides, and the sequencer ends the update with
  ``STATUS.ABORTED`` and the error interrupt.
* smp_rst_n alone: the capture stops, both FIFOs are flushed on both sides,
  and the sequencer ends the update the same way. In the stream step it stops
  the stream as an ABORT does (Step handshake).
* hresetn alone: every step request falls, so the core aborts the step in
  progress (coef_valid falls within the stream) and the sample side disarms.
  All registers return to their reset values.

Every reset must be held asserted for at least 8 hclk periods (32 ns) while
all three functional clocks run. The slowest clock that any crossing involves
is hclk, and 8 of its cycles cover the two-flop synchronizers on every side,
the abort of a step and the flush of both FIFOs. Reset lengths are measured
from the last edge of the reset port.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - capture_front
     - smp_clk
     - registers the inputs, arms, starts at the trigger, counts samples, packs FIFO words
   * - cdc_fifo (two)
     - smp_clk / core_clk
     - two-clock FIFO on a fakeregfile_64x64, Gray pointers, overflow flag
   * - capture_writer
     - core_clk
     - drains both FIFOs into the four observation and two reference SRAMs
   * - band_extractor
     - core_clk
     - NCO mix, fractional delay, decimate by 4, writes the band buffer
   * - gram_engine
     - core_clk
     - regressor window, LANES gram_lane instances, FP32 conversion, writes the solve SRAM
   * - solver
     - core_clk
     - one pipelined FP32 fused multiply-add, reciprocal square-root seed table, Cholesky and substitution in place
   * - coef_stream
     - core_clk
     - 40 beats of coefficients per valid update
   * - core_control
     - core_clk
     - core side of the step handshakes, AHB window reads, foreign resets
   * - memory_router
     - core_clk
     - joins the engines' SRAM ports
   * - ahb_slave, register_file
     - hclk
     - 32-bit AHB-Lite slave, configuration, status, interrupt, readback
   * - sequencer
     - hclk
     - runs the update, shadow configuration, step handshakes

An update runs these steps: capture, extract band 0, extract band 1, Gram band
0, Gram band 1 with solve band 0 beside it, solve band 1, stream. A disabled
band skips its extract, Gram and solve steps. Gram for either band needs both
band buffers, because each regressor holds four conjugate taps of the other
band, unless the other band is disabled.

Configuration
~~~~~~~~~~~~~

When software writes ``CONTROL.START``, the sequencer copies every
configuration register into hclk shadow registers. The arm command and every
step of that update take their configuration from this copy only. A register
write during an update therefore changes nothing in it and takes effect at the
next update.

Step handshake
~~~~~~~~~~~~~~

The sequencer issues each step by a four-phase request/acknowledge handshake.
There are three channels: the engine channel to core_clk (capture, extract,
Gram, stream), the solve channel to core_clk, and the arm channel to smp_clk.
Request and acknowledge both reset to 0. The step code, band and configuration
are held stable by the sequencer while the request is high. The receiver
synchronizes the request with two flops, and accepts a rising request only
after it has seen the request low since its own reset. At acceptance it copies
the code and the configuration into its own registers. It raises the
acknowledge when the step is complete, with its result held stable beside it,
and lowers it once the request has fallen. A request that falls before the
acknowledge aborts the step, and no acknowledge follows. The sequencer raises
the arm request 4 hclk cycles after the capture request, so the capture writer
is draining before the first sample can reach a FIFO.

The stream step is stopped in another way, because only core_clk knows
whether the actuator has taken the beat with coef_last. On an ABORT or an
smp_rst_n in that step the sequencer keeps the request high and raises a stop
request (eng_stop), which the core synchronizes like the others. The core
cuts the stream, waits three cycles for a beat that left in the cycle of the
cut, and then acknowledges with eng_ack_cut held beside the acknowledge, high
for a cut set and low for a whole one. A set that completes before the cut
is acknowledged as whole. The update ends with DONE or ABORTED on that
acknowledge, so BUSY stays 1 for the few hclk cycles that it takes.

Capture
~~~~~~~

The arm command carries the coarse delay S (``DELAY_COARSE``, 0 to 4,095
observation samples). capture_front counts every observation sample
(obs_valid) since smp_rst_n was released, in a 32-bit wrapping counter. Once
armed, it samples trigger in every smp_clk cycle, so a trigger held high
across the arm starts the capture. A trigger that falls before the arm is
ignored, and so is a second trigger. Capture starts at the first ref_valid at or after the trigger
cycle, so reference sample k always meets the same observation samples,
whichever ref_valid phase the trigger falls on.

From that cycle on, the reference capture takes 1,024 ref_valid samples. The
observation capture skips S observation samples, counted from the first
obs_valid at or after the start cycle, and then takes 4,096. The counter value
of the first captured observation sample is G0, which is returned with the arm
acknowledge and is readable as ``CAPTURE_INDEX``. The NCO phase reference
counts from it.

A FIFO word holds two observation samples (the earlier one in bits 31:0) or
one reference pair as it arrives on ref_data. A write into a full FIFO is
dropped and sets the overflow flag, which the arm acknowledge returns. The
update then ends with ``STATUS.OVERFLOW`` and the error interrupt.

capture_writer stores observation sample i (0 to 4,095) in obs RAM i/1024,
word (i mod 1024)/4, lane i mod 4, and reference sample k of band b in ref RAM
b, word k/4, lane k mod 4. Lane l of a 128-bit word is bits 32l+31 to 32l, each
sample being {Q[31:16], I[15:0]}.

Band extraction
~~~~~~~~~~~~~~~

For band b the extractor reads the captured samples c(i), i = 0 to 4,095, in
order, one per core cycle. The band's settings are its frequency word
F = ``BANDb_FREQ`` + ``BANDb_OFFSET`` (mod 2^32), its fine integer delay
e (0 to 15 observation samples) and its fractional delay mu (0 to 15, in
sixteenths of an observation sample). All arithmetic is integer, and ``>>>``
is an arithmetic shift that rounds toward minus infinity.

* Phase: p(i) = F x (G0 + i) mod 2^32. The extractor forms p(0) by a serial
  multiply at the start of the step and then adds F per sample.
* Sine table: k = p(i)[31:22], quadrant = k[9:8], j = k[7:0], and
  Q(x) = round(32767 x sin(pi x / 512)) for x = 0 to 256. The pair (C, S) is
  (Q(256-j), Q(j)), (-Q(j), Q(256-j)), (-Q(256-j), -Q(j)) or (Q(j), -Q(256-j))
  for quadrants 0 to 3. The table module is generated, with its generator in
  the model folder.
* Mix: vI = sat16((cI x C + cQ x S + 2^14) >>> 15) and
  vQ = sat16((cQ x C - cI x S + 2^14) >>> 15), where sat16 clamps to
  -32,768 to 32,767.
* Fractional delay, for i from 1: w(i) = v(i) + ((mu x (v(i-1) - v(i)) + 8) >>> 4),
  on I and Q alike. The result lies between v(i-1) and v(i), so it needs no
  clamp.
* Decimation: y(n) = sat16((sum over t = 0 to 15 of h(t) x w(4n + e + 16 - t) + 2^14) >>> 15),
  on I and Q alike, with the symmetric Q15 taps
  h = -42, -177, -406, -352, 669, 2961, 5846, 7885, 7885, 5846, 2961, 669,
  -352, -406, -177, -42 (sum 32,768).
* Validity: band sample n (0 to 1,023) is valid when 4n + e + 16 <= 4,095.
  An invalid sample is written as 0. No read address leaves the capture, and
  an assertion in the RTL checks it.

Sample n goes to band RAM b, word n/4, lane n mod 4. The band sample n then
stands for observation time 4n + S + e + 8.5 - mu/16, counted from the start
observation sample, against reference sample n. The total programmable delay
is S + e + mu/16 observation samples.

Gram window and delay range
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Gram sums run over n = 7 to 1,016, which is 1,010 band samples. At e = 15
the last valid band sample is 1,016, and the regressor reaches back 7 samples
of its own band and 3 of the other. The window is therefore the same for every
setting, and every tap and the reference lie inside the capture for every
delay in range (S from 0 to 4,095, e from 0 to 15, mu from 0 to 15).

Regressor and Gram sums
~~~~~~~~~~~~~~~~~~~~~~~

Every band and reference component is rounded to 12 bits at the lane
operands: q(x) = (x + 8) >>> 4, clamped to -2,047 to 2,047. This keeps a
full-scale peak of 32,760 from wrapping to -2,048. For band b at sample n, with
o the other band, the regressor is:

* u(k) = q(y_b(n - k)) for k = 0 to 7,
* u(8 + k) = conj(q(y_b(n - k))) for k = 0 to 7,
* u(16 + k) = conj(q(y_o(n - k))) for k = 0 to 3.

The reference is r(n) = q(ref_b(n)). The sums are exact integers in 40-bit
accumulators:

* R(p, q) = sum over the window of conj(u(p)) x u(q), for 0 <= q <= p <= 19
  (210 entries),
* c(p) = sum over the window of conj(u(p)) x r(n) (20 entries).

The solution w of R w = c gives the equalizer, r(n) close to the sum over q of
w(q) u(q). Entry j of the solve RAM holds R(p, q) at j = p(p+1)/2 + q, c(p) at
j = 210 + p, and coefficient w(p) at j = 230 + p. A word is {imag FP32 in bits
63:32, real FP32 in bits 31:0}.

Lane passes
~~~~~~~~~~~

Entries j = 0 to 229 are taken LANES at a time. Pass k gives lane l entry
j = k x LANES + l, and a lane whose j exceeds 229 idles. Each lane forms one
complex product per cycle, in two multiply stages, and accumulates it in its
own 40-bit real and imaginary accumulators. The accumulate stage is a
single-cycle loop (40-bit add and clear mux). At the end of a pass the sums
move to holding registers, so the next pass starts at once while they are
converted and written.

Conversion to FP32
~~~~~~~~~~~~~~~~~~

Each 40-bit sum becomes an FP32 value by round to nearest even. On a diagonal
entry R(p, p) of an active row, the unsigned 32-bit ``DIAG_LOAD`` is added to
the real part before the conversion, exactly. The imaginary part of a
diagonal entry is exactly 0.

When the other band is disabled, rows 16 to 19 are not active. Their entries
R(p, q) with p >= 16 are written as 1.0 where p = q and 0.0 elsewhere, and
c(16) to c(19) as 0.0, with no diagonal load. Those four coefficients then
solve to exactly 0.

FP32 arithmetic
~~~~~~~~~~~~~~~

The solver has one FP32 fused multiply-add, FMA(a, b, c) = a x b + c with a
single rounding, pipelined with a latency of 3 core cycles and one issue per
cycle. It follows IEEE 754 binary32 with these rules:

* round to nearest, ties to even;
* a subnormal input is taken as zero with its sign;
* a result is rounded to 24 significant bits with an unbounded exponent,
  and if that rounded magnitude is below 2^-126 it is flushed to +0;
* every zero result is +0, whatever the signs of the operands;
* an overflow gives infinity with the result's sign;
* infinity times zero, infinity minus infinity and any NaN input give the
  quiet NaN 0x7FC00000.

Negating an operand flips its sign bit and is exact.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For a positive normal d with biased exponent eb and fraction f, the seed is
the FP32 value with sign 0, exponent field (380 - eb) >> 1 and fraction
T(idx) << 15, where idx = {eb[0], f[22:20]} and T is this table:

.. list-table::
   :header-rows: 1

   * - idx
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - T
     - 95
     - 76
     - 60
     - 46
     - 34
     - 23
     - 13
     - 4
   * - idx
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - T
     - 241
     - 214
     - 191
     - 171
     - 154
     - 138
     - 124
     - 112

T(idx) is round(256 x (2v - 1)), where v is m^-1/2 for an odd eb, (2m)^-1/2
for an even eb, and m = 1 + (f[22:20] + 0.5)/8. The seed of +0, -0 or a
subnormal is +infinity (0x7F800000), of a negative normal or -infinity the NaN
0x7FC00000, of +infinity +0, and of a NaN the NaN 0x7FC00000.

rsqrt(d) starts from y = seed(d) and h = FMA(d, 0.5, +0), then runs three
Newton steps, each of t = FMA(y, y, +0), s = FMA(-h, t, 1.5),
y = FMA(y, s, +0).

These steps give rsqrt(d) within 2 ulp of the exact value for d from 2^-125
up to 2^125. Outside that range h or y x y falls below 2^-126 and is flushed,
and the result is wrong. Software must keep ``PIVOT_THRESHOLD`` at 2^-125
or above. A pivot that passes its test then lies inside the range, because it
is above the threshold times a trace of at least 1, and every diagonal stays
below 2^34 even with the largest ``DIAG_LOAD``.

Cholesky factorization and substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver works in place on the solve RAM of band b. The factor is
R = L L^H, and the diagonal of L is kept as its reciprocal r(k) = 1/L(k, k),
stored as {+0, r(k)}. Rows 0 to 15 are always active. Rows 16 to 19 are
active when the other band is enabled.

1. Trace: t = +0, then t = FMA(R(p, p).re, 1.0, t) for each active p in
   increasing order. The limit is lim = FMA(``PIVOT_THRESHOLD``, t, +0).
2. For k = 0 to 19:

   a. The pivot is d = A(k, k).re, the diagonal after all earlier updates. If
      row k is active and d is not finite or not above lim (d > lim false, NaN
      included), the band fails and the solve stops. An inactive row is not
      tested, and its pivot is exactly 1.0.
   b. r(k) = rsqrt(d) is written to A(k, k).
   c. For i = k+1 to 19: L(i, k) = {FMA(A.re, r(k), +0), FMA(A.im, r(k), +0)}.
   d. For j = k+1 to 19 and i = j to 19, with a = L(i, k) and b = L(j, k):
      re = FMA(-a.re, b.re, A.re), re = FMA(-a.im, b.im, re),
      im = FMA(-a.im, b.re, A.im), im = FMA(a.re, b.im, im).
      On the diagonal (i = j) only the real part is updated, and the
      imaginary part stays +0.

3. Forward substitution, L y = c, on entries 210 to 229. For k = 0 to 19:
   y(k) = {FMA(c.re, r(k), +0), FMA(c.im, r(k), +0)}, then for i = k+1 to 19
   with a = L(i, k): re = FMA(-a.re, y.re, c.re), re = FMA(a.im, y.im, re),
   im = FMA(-a.re, y.im, c.im), im = FMA(-a.im, y.re, im).
4. Back substitution, L^H x = y. For k = 19 down to 0:
   x(k) = {FMA(y.re, r(k), +0), FMA(y.im, r(k), +0)} goes to entry 230 + k,
   then for i = k-1 down to 0 with a = L(k, i): re = FMA(-a.re, x.re, y.re),
   re = FMA(-a.im, x.im, re), im = FMA(-a.re, x.im, y.im),
   im = FMA(a.im, x.re, im), written over y(i).

Each entry receives its operations in the order above, and the operations on
different entries within one step of k do not depend on each other. The result
therefore does not depend on the schedule, which is free as long as no entry
is read before its earlier write has landed. One element update reads the
word, runs two chained FMAs for each of its real and imaginary parts, and
writes it back. With the FMA latency of 3 this fits in the 9-cycle read to
write-back bound, and the schedule interleaves independent elements to keep
the FMA busy. An assertion in the solver checks that no word is read while its
write is still pending.

Coefficient stream
~~~~~~~~~~~~~~~~~~

A valid update sends 40 beats: band 0 then band 1, coefficient 0 to 19, each
beat {imag FP32, real FP32} on coef_data. Beat 0 has coef_first, beat 39 has
coef_last. The beats of a disabled band carry zeros with coef_enable low. If
either enabled band failed its pivot test, nothing is streamed. An aborted set
is never resumed, and the next set starts again at beat 0 with coef_first.

Throughput and size
-------------------

.. list-table::
   :header-rows: 1

   * - step (LANES = 4)
     - core cycles
   * - extract, 2 bands x 4,096 samples at one per cycle
     - about 8,400
   * - Gram, 2 bands x 58 passes x about 1,030
     - about 119,500
   * - solve band 1 (band 0 runs under Gram band 1)
     - about 12,000
   * - handshakes and 40 stream beats
     - about 300
   * - total, capture complete to the last beat accepted
     - about 140,000 of 160,000

LANES is the sizing parameter. It is accepted from 2 to 6, and below 4 the
cycle bar of 160,000 is missed. The trial synthesis sets it within 4 to 6.
The size estimate before that synthesis was about 45,000 cells: 14,000 for
four lanes, 10,000 for the extractor, 9,000 for the solver, 4,000 for memory
muxing, 4,000 for the AHB slave, sequencer and crossings, 3,000 for capture
and 1,000 for the rest. The trial synthesis at LANES = 4 counted 50,269 cells:
19,137 for the Gram engine, 11,835 for the extractor, 10,512 for the solver
and 8,785 for the rest. The planned size is therefore about 50,000 cells,
and LANES stays at 4, the accepted setting nearest that figure.

The cell limit of the sign-off configuration is 100,000, twice the planned
size. It is a ceiling and not a second estimate, because synthesis settings
alone move the count by up to half, and the size check allows 1.5 times it.

Floorplan
---------

The outline is an L in a 3:2 bounding box of W x H. The actuator's notch is
the north-east corner, x above 0.6 W and y above 0.55 H, and it carries no
rows, cells, wires or power straps of ours on any layer. The outline is sized
for 52% utilization of the L. At the trial synthesis this gives a bounding box of
264.870 x 176.580 um on the placement grid, with the notch above x = 158.922
um and y = 97.200 um. The outline is under 180 um tall, so one pair of
observation RAMs stands in the east arm.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - west strip
     - x below about 18 um, full height
     - smp_clk input registers, capture_front, both FIFO macros facing east, smp_clk controller
   * - capture bank
     - north-west, above 0.5 H
     - obs RAMs as two mirrored pairs, each pair facing a shared pin channel
   * - extractor
     - north arm, east of the capture bank
     - band_extractor
   * - elbow
     - x below 0.6 W, y below 0.5 H
     - ref and band RAMs, pins facing the lane region in the middle
   * - east arm
     - x above 0.6 W, y below 0.55 H
     - FP32 conversion, solver, solve RAMs, coef_stream at the notch's inner corner
   * - south strip
     - along the south edge
     - AHB slave, register file, sequencer, core_clk and hclk roots

Signals route on M1 to M7. M8 and M9 carry power only, and the block's supply
pins are on M9.

The global router's gcells (0.57 um from the origin) do not fall on the notch's
edges, so a row of gcells along the lower edge and a column along the west
edge lie partly in the notch. In runs 008 and 009 the global router ran M6
guides along that row, and the detailed router left one M5 spacing marker
against the notch's edge that 64 iterations and a full DRC round did not
clear. The route stage therefore obstructs the in-die part of those gcells
(0.300 um along the lower edge, 0.462 um along the west edge) over both
edges' whole length, and checks after global routing that the router's gcell
grid is the one the strips assume. On run 009's tree the guides on M4 to M7
in those gcells fell from 476 to 88, and those that run along an edge from 14
to 2. M2 and M3 stay free there, for the cells under the strips. Run 009's
strips covered M4 to M7 with a window through every layer at each port, 0.05
um wider than the port on each side, and left 136 spacing markers after 22
iterations of detailed routing, 74 on M5, 61 on M4 and 1 on M3: about two
for each port on its own layer (37 ports on M5 along the lower edge, 32 on
M4 along the west edge), a reading of the counts by layer, since the run was
stopped before it wrote the markers' places (runs/009). Each edge now leaves its ports'
own layer free, M5 along the lower edge and M4 along the west edge: that
layer runs across the edge, and the three other layers, which keep the strips
and the windows, still leave no upper layer that runs along either edge. In
run 010 the detailed route then ended with no marker after 11 iterations.
The finish takes the strips out before the final views (213 obstructions in
run 010), since they only steer the routers. Markers left after the detailed router's 64 iterations go to
sign-off as they are: a DRC round starts the router again over the whole die,
about an hour, and moved no such marker.

Power grid
----------

Every row has VDD and VSS rails on M1 and on M2 above them. Vertical M5 straps
(0.12 um at a 5.4 um pitch) join the rails, and horizontal M6 (0.288 um at
5.4 um), vertical M7 (0.544 um at 10.8 um), and M8 and M9 (1.6 um at 21.6 um)
carry the current down from the supply pins. Over each macro a finer M5 grid
(2.7 um pitch) crosses the macro's M4 supply stripes and joins the core grid
on M6. The M2 rails were added after the first routed layout, whose worst
drop lay on the M1 rails at the ends of the row pieces beside the macros.

The stacked vias that join the rails to an M5 strap put an M4 pad on each
rail's track under the strap. The first VDD strap spans x = 0.24 to 0.36 um,
so the west ports on M4 are 0.192 um long and end one track pitch short of
it, to keep the kit's 40 nm M4 end-to-end spacing (M4.S.2) where a port lies
on a rail's track. Ports on the other edges are 0.24 um long. Sign-off's
deck reads a sample of the die's 10 um windows, so the project's metal gap
check (``make check-metal-gaps``) measures the end-to-end gaps on M4 to M7
over the whole final GDS. It merges drawn and pin shapes and closes each
layer along its direction, so that it finds every empty run under 40 nm
whatever the length of the facing edges. Gaps across a layer, corner
spacing and the macros' own shapes, which the GDS does not hold, are not
measured.

Power
-----

``make power-report`` gives the routed layout's power in functional mode at
TT and at SS, one session a corner with only that corner's Liberty loaded.
The activity comes from the bench's sustained workload run (``workload``) on
the final netlist with the bench's clock periods, recorded for every net
(Verification, Workload activity). Parasitics are the flow's extraction. The
report sums each instance into one group: each clock domain's tree and the
logic that it launches, scan_clk's tree, the crossings, the rest, and the
macros. The macros have one typical view, read at both corners, and the
specification adds a fixed power to each instance of a macro (8 x 4.0 mW,
2 x 2.5 mW and 2 x 1.5 mW, 40.0 mW in all), which the report adds as
sign-off does. The macros' figures are therefore estimates.

.. list-table:: Power of run 022's layout in milliwatts (estimates)
   :header-rows: 1

   * - group
     - TT
     - SS
   * - core_clk
     - 20.10
     - 17.72
   * - smp_clk
     - 1.01
     - 0.89
   * - hclk
     - 0.25
     - 0.27
   * - scan_clk, crossings and the rest
     - 0.00
     - 0.02
   * - macros, from their views
     - 41.19
     - 41.18
   * - macros, the specification's figure
     - 40.00
     - 40.00
   * - total
     - 102.54
     - 100.08

``make power-report`` ran on run 022's final database, in the clone of that
run. Sign-off's power check read 102.6 mW at TT on the same layout
(runs/021). Leakage is 0.12 mW of core_clk's 20.1 mW at TT and 0.85 mW of
its 17.7 mW at SS.

Clock trees
-----------

Each functional clock port drives an SLVT BUFx24 beside the pin, and that
buffer drives the domain's controller (core_clk, smp_clk) or the hclk mux.
The tree stage places the three buffers, the two controllers and the hclk
mux beside their pins. In run 010 the hclk mux stood 74 um from its port and
its hclk input read 78.7 ps at SS with only the SDC's driving cell (BUFx4)
on that wire. The controller's gate and mux are SLVT cells, and an SLVT BUFx24 after the mux
drives the tree. core_clk enters on
the south edge at x = 121.5 um, below the centroid of its 6,500 register and
12 SRAM clock pins, and its controller and root buffer are placed beside the
pin by script.

The core_clk tree is laid out by script rather than by the tree builder. The
root buffer drives four trunk repeaters (the groups of region drivers are
halved until each holds at most a third of them), each halfway to its group.
A unit more than 70 um from its trunk repeater is fed through a second
repeater halfway to such units: on run 006's tree, units 121 um and 75 um
from their repeater had 84.3 and 75.9 ps of slew at SS once routed. The
trunk drives eleven region drivers (SLVT BUFx24) and nine large clock gates
(ICGx5), each placed at the centroid of about an eighth of the sinks. Below
these, branch buffers (BUFx16f) serve at most six leaf buffers, and a small
clock gate takes a branch buffer's place at the centroid of its leaves; a
gate over three to four leaves is an ICGx5, and over five or six an ICGx8DC,
since an ICGx5 over five leaves gave 84.2 ps routed. Leaf buffers serve at
most 30 flops within 45 um, and each SRAM has a leaf of its own (DR11).
Every sink, gated or not, is four stages below the root buffer, and five
behind a second trunk repeater. Small delay buffers (BUFx4f) hold the groups
within 10 ps of each other at the slow corner; each stands halfway between the
driver of its input's net and that input, since in run 008, where they stood
at their inputs, eleven of them on one region net spread over 73 x 63 um and
read up to 99.4 ps of slew at global route. No leaf or branch groups pins
that lie on opposite sides of a macro and level with it: in run 006 a leaf
west of ``u_obs_ram2`` drove three solver flops east of it, and a branch east
of it fed two leaves west of it round its south end, with up to 109 ps of
slew (runs/007, where those pins were moved by name). A small clock gate
whose leaves lie across a macro is cloned, one gate for each side on the
same enable, since in run 017 one such gate's net read 81.7 ps at its far
leaf. The trunk and region nets carry a rule of double
spacing at the default width. At double width, detailed routing left
rect-only markers on M4 and M5 that it did not clear (run 005, first
detailed route). Each root buffer's output net and each net from a
functional clock port to its controller carry the clock type, since the
global router keeps only such nets to the clock layers (M4 to M7): in run 019
the core_clk root net, left with the signal type, lay on M2 and M3 and read
77.2 ps at a trunk repeater's input at FF.
The smp_clk, hclk and scan_clk trees are built by the tree builder with SLVT
BUFx12f and BUFx16f and leaf clusters of 30 flops within 45 um.

Every leaf of every tree is then checked on placement estimates. A leaf whose
sinks lie across a macro is parted until each group is clear of it, and a
leaf whose worst sink slew at SS is over 61 ps is halved, each part on a
buffer of the leaf's cell fed from the leaf's input. The bar follows from the
spread between the tree stage's estimate and the extraction on run 014: on
the 43 sinks estimated over 30 ps, the extraction read up to 1.061 times the
estimate at SS and 0.877 times it at TT, so 75 ps at SS and 60 ps at TT allow
70.7 and 68.4 ps, and the bar keeps a tenth of the lower in hand, since those
sinks hung on one leaf. That leaf, ``clkbuf_leaf_4_smp_clock_regs`` with both
FIFOs' write sides and their macro clocks, read 75.2 ps at SS and 62.0 ps at
TT at its far end in run 013's first pass, and was split on the routed
database by name until this rule replaced that fix.

The trees are built to a clock-path slew of 75 ps at the slow corner, which
the SDC sets. That limit keeps the register clock pins under 60 ps at the
typical corner. OpenSTA in this OpenROAD does not apply the SDC's
``-clock_path`` limit in its slew checks: on run 008's global route,
``u_core_clock_pad_131/A``, a clock-network pin at 99.4 ps, gave no violation
in ``report_check_types -max_slew`` and a count of 0, and the only limit
reported was the library's 320 ps (runs/009). The repairs after the tree
therefore do not hold the tree to 75 ps; the tree's layout does, and the
project's target check (``make check-targets``) reads every clock-tree pin
against the SDC's limit at each corner.

Insertion is measured from the clock pin through the controller to every
register and macro clock pin, at the slow corner, and must not exceed 350 ps
on core_clk and smp_clk. Skew within each domain must not exceed 80 ps at the
slow and fast corners.

Hold repair
-----------

Hold is repaired five times: by the tree stage in func mode, by the shift
stage, and by the route stage on its global route in func, shift and capture
mode. Each repair times its new nets on placement parasitics and works to
10 ps past zero at the fast corner, with the delay cells HB1xp67 to HB4xp67
allowed for hold alone. The route stage's repairs are the last, so their
margin covers the step from that estimate to the extraction. On run 010's
7,487 scan links the extraction read hold more than 7.5 ps below the
estimate on 1% of them and more than 10 ps below on 22 (runs/011). The eco
stage then takes a cell of each path under 10 ps on the extraction to a
slower Vt where setup allows. A Vt swap keeps the cell's layout, so the eco
routes nothing and times on the route stage's own extraction.

The port budgets count from the register nearest the mean clock arrival,
which the SDC picks when it is read. Every session of the route and eco
stages reads its parasitics first (the extraction where there is one, else
the global route), as sign-off does. In run 013's first pass, with the SDC
read ahead of them, scan_in[3]'s link read +1.1 ps at global route and
-2.9 ps at sign-off, and took a delay cell placed by name on the routed
database.

The scan flops' SI hold arc has no condition in the Liberty, so a mode with
scan_en held at 0 still times the scan links. The func repairs therefore set
a hold false path to every SI pin for their own session, after checking that
case analysis holds each SE pin at 0 (the flow stops if one is not). The
links are repaired in shift mode on the same trees. The sign-off constraints
carry no such exception, and sign-off times the links in every mode. Capture
mode keeps the links in its own repair, since its scan_in input delays count
from the hclk registers on scan_clk: left out, the link from scan_in[15] to
its first flop read -18.8 ps at global route (runs/013, first attempt).

The chains are stitched by location at placement, before the tree exists.
Once the tree is built, each run of a chain within one domain is put in leaf
order, nearest flop first, keeping its first and last flop, so that most
links join two flops of one leaf. Within a leaf the derates open about 27 ps
between launch and capture at FF, and pessimism removal gives almost all of
it back; on run 010, no link within a leaf had less than 14.1 ps of hold
without buffers, while 449 links across leaves were below zero (runs/011).
On run 010's placement the order left 709 of 7,505 links across leaves,
against 4,596 (runs/012).

RTL freeze
----------

The RTL is frozen as of commit 3eb841e, the last change to ``rtl/``. The bench
covers 99.1% of the RTL's lines (2,269 of 2,290) and 98.6% of its branches
(1,010 of 1,024) with no exclusions, and catches 26 of 30 mutants and 16 of
20 control mutants (sign-off of runs/020). An RTL change needs a reason from
a report, a review or a failing test, and the change is recorded with that
reason.

The outline at freeze is the L of this plan at 52% utilization, with a
bounding box of 264.870 x 176.580 um (46,770.7 um2) on the placement grid and
the notch above x = 158.922 um and y = 97.200 um. The L itself covers
38,360.6 um2. Later syntheses keep this box, so the floorplan's utilization
follows the netlist (52.1% for the netlist of runs/020).
