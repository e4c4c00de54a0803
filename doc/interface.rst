Bekasi-OEQ interface
====================

This note specifies what is seen at the ports and registers of ``oeq``,
enough to verify the block from. The arithmetic behind the coefficients is in
the block plan (Bekasi-OEQ block plan, sections Capture to Coefficient
stream).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - smp_clk
     - in
     - 1
     -
     - 983.04 MHz sample clock
   * - smp_rst_n
     - in
     - 1
     - async
     - sample-side reset, active low
   * - obs_data
     - in
     - 32
     - smp_clk
     - observation sample {Q[31:16], I[15:0]}, two's complement
   * - obs_valid
     - in
     - 1
     - smp_clk
     - obs_data holds a sample
   * - ref_data
     - in
     - 64
     - smp_clk
     - reference pair {band 1 Q, band 1 I, band 0 Q, band 0 I}
   * - ref_valid
     - in
     - 1
     - smp_clk
     - ref_data holds a pair
   * - trigger
     - in
     - 1
     - smp_clk
     - capture trigger, sampled while armed
   * - core_clk
     - in
     - 1
     -
     - 1.0625 GHz core clock
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - coef_data
     - out
     - 64
     - core_clk
     - coefficient {imag FP32, real FP32}
   * - coef_valid
     - out
     - 1
     - core_clk
     - a beat is offered
   * - coef_ready
     - in
     - 1
     - core_clk
     - the actuator takes the beat
   * - coef_first
     - out
     - 1
     - core_clk
     - beat 0 of a set
   * - coef_last
     - out
     - 1
     - core_clk
     - beat 39 of a set
   * - coef_enable
     - out
     - 1
     - core_clk
     - the beat belongs to an enabled band
   * - hclk
     - in
     - 1
     -
     - 250 MHz fabric clock
   * - hresetn
     - in
     - 1
     - hclk
     - fabric reset, active low, asserted asynchronously and released synchronously to hclk
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz test clock
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - test mode
   * - test_domain
     - in
     - 2
     - static
     - capture domain (bit 0 core_clk, bit 1 smp_clk, 2'b11 neither)
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan_clk
     - scan chains

All outputs come from flops. In functional operation test_mode, scan_en,
test_domain and scan_in are held at 0.

Sample interface
----------------

A sample is taken in every smp_clk cycle in which its valid is high. The
observation stream runs at up to one sample per cycle and the reference
stream at one pair per four cycles or slower. Samples are ignored while the
block is not capturing, while smp_rst_n or the synchronized copy of another
domain's reset is asserted, and in the first two or three smp_clk cycles
after smp_rst_n rises.

Capture begins at the first ref_valid at or after a trigger that arrives
while the block is armed. trigger is sampled in every smp_clk cycle while the
block is armed, so a trigger held high across the arm starts the capture. A
trigger that falls before the arm, or a second trigger in the same update, is
ignored. The block is armed within 8 hclk cycles after the write to
CONTROL.START completes, or within 10 if that write completes within 2 hclk
cycles after the previous update ends. The reference capture takes 1,024
pairs from that cycle on. The observation capture skips ``DELAY_COARSE``
samples, counted from the first obs_valid at or after the start cycle, and
then takes 4,096. The capture ends when both counts are reached.

The observation samples are numbered from 0 at the first obs_valid that the
block takes after smp_rst_n is released. The number of the first captured
observation sample is read from ``CAPTURE_INDEX``. Each band's NCO phase at
captured sample i is the band's frequency word times (``CAPTURE_INDEX`` + i),
so an unchanged path gives the same coefficients whenever the trigger comes.

Coefficient stream
------------------

The stream follows the usual valid/ready rules. A beat is transferred in a
core_clk cycle in which coef_valid and coef_ready are both high. While
coef_valid is high and coef_ready low, coef_data and the flags hold. The
block never waits for coef_ready before raising coef_valid.

A set is 40 beats: beat 20b + p carries coefficient w(p) of band b. coef_first
is high on beat 0 and coef_last on beat 39. coef_enable is low on the 20 beats
of a disabled band, whose data are zero. The actuator restarts its index at
coef_first, discards a partial set, and applies a set only at coef_last.

An update in which an enabled band fails its pivot test, or that ends with
overflow or with an abort before the stream step, streams nothing. A core
reset or an hresetn during a set drops coef_valid within 3 core cycles,
possibly mid-set. An ABORT drops it within 4 core cycles after the ABORT write
completes, and an smp_rst_n drops it within two hclk cycles and 4 core cycles.
That set is never resumed. coef_ready may be held low for any time, and the
update waits.

AHB-Lite slave
--------------

The slave answers word transfers (hsize = 3'b010) at word-aligned addresses.
Registers answer with no wait state. A register transfer whose address phase
falls in the first two hclk cycles after hresetn rises gets up to two wait
states. A read of the memory window inserts wait states while the word is
fetched from core_clk. Every ERROR response takes the usual two cycles.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - hsize other than 3'b010
     - ERROR, no effect
   * - unmapped register address (0x000 to 0x7FF)
     - OKAY, read data 0, write ignored
   * - write to a read-only register
     - OKAY, ignored
   * - write to the memory window
     - ERROR, no effect
   * - window read of a solve RAM that an engine owns
     - ERROR
   * - window read while core_clk is in reset, or one in progress when
       core_rst_n asserts
     - ERROR, or the stored word when core_rst_n asserts in the read's last
       two hclk cycles
   * - transfer while hresetn is asserted
     - ignored, hreadyout high, hresp OKAY

A solve RAM is owned from the request of a Gram, solve or stream step that
uses it until that step's acknowledge has fallen. The stream step owns both.
A solve RAM stays owned for up to 4 hclk cycles after STATUS first shows the
end of an update, and a window read in that time gets ERROR.
A window read is decided in its address phase, so a read that starts before
a step and a step request that follows wait for each other in that order. The
window read finishes first, and the step request is held until then.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4F455131
     - block identifier
   * - 0x004
     - CONTROL
     - WO
     - 0
     - [0] START, [1] ABORT; reads as 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [3:1] STEP, [4] DONE, [5] FAIL0, [6] FAIL1, [7] OVERFLOW, [8] ABORTED
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, [1] ERROR
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE, [1] ERROR
   * - 0x014
     - BAND_ENABLE
     - RW
     - 0x3
     - [0] band 0, [1] band 1
   * - 0x018
     - DELAY_COARSE
     - RW
     - 0
     - [11:0] S, observation samples skipped at capture
   * - 0x01C
     - BAND0_FREQ
     - RW
     - 0
     - [31:0] band 0 center, phase step per observation sample (2^32 is one cycle)
   * - 0x020
     - BAND1_FREQ
     - RW
     - 0
     - [31:0] band 1 center
   * - 0x024
     - BAND0_OFFSET
     - RW
     - 0
     - [31:0] band 0 frequency offset, added mod 2^32
   * - 0x028
     - BAND1_OFFSET
     - RW
     - 0
     - [31:0] band 1 frequency offset
   * - 0x02C
     - BAND0_DELAY
     - RW
     - 0
     - [3:0] fine integer delay e, [7:4] fractional delay mu in sixteenths
   * - 0x030
     - BAND1_DELAY
     - RW
     - 0
     - as BAND0_DELAY
   * - 0x034
     - DIAG_LOAD
     - RW
     - 0
     - [31:0] unsigned, added to each active Gram diagonal before conversion
   * - 0x038
     - PIVOT_THRESHOLD
     - RW
     - 0x35800000
     - FP32 factor of the trace below which a pivot fails (2^-20)
   * - 0x03C
     - UPDATE_COUNT
     - RO
     - 0
     - [31:0] updates that ended with DONE, wrapping
   * - 0x040
     - CAPTURE_INDEX
     - RO
     - 0
     - [31:0] number of the first captured observation sample of the last completed capture
   * - 0x044
     - WINDOW_BAND
     - RW
     - 0
     - [0] solve RAM shown in the memory window
   * - 0x800 to 0xFFF
     - window
     - RO
     -
     - solve RAM word j: real part at 0x800 + 8j, imaginary part at 0x804 + 8j

Bits outside the listed fields read as 0, and writes to them are ignored.

STATUS.STEP gives the step in progress: 0 idle, 1 capture, 2 extract, 3 Gram,
4 solve (a band solved alone), 5 stream. While Gram band 1 and solve band 0 run
together it shows 3. FAIL0 and FAIL1 are set when their band's solve fails,
and can show while BUSY is still 1.

Update sequence
~~~~~~~~~~~~~~~

Writing 1 to CONTROL.START while STATUS.BUSY is 0 starts an update. The
configuration registers are copied at that write, and STATUS.DONE, FAIL0,
FAIL1, OVERFLOW and ABORTED are cleared. START while BUSY is 1 is ignored.
With both bands disabled the update ends at once with DONE and captures and
streams nothing.

An update ends in exactly one of these ways, after which BUSY is 0:

.. list-table::
   :header-rows: 1

   * - end
     - STATUS
     - IRQ_STATUS
     - stream
   * - streamed
     - DONE
     - DONE
     - 40 beats
   * - a pivot failed
     - FAIL0 and/or FAIL1
     - ERROR
     - none
   * - FIFO overflow
     - OVERFLOW
     - ERROR
     - none
   * - CONTROL.ABORT or smp_rst_n before the set's last beat is taken, or core_rst_n
     - ABORTED
     - ERROR
     - none, cut short, or whole (core_rst_n after the last beat)

A band that fails still lets the other band's Gram and solve run, so both
FAIL bits are known at the end. UPDATE_COUNT counts updates that end with DONE.
irq is high while (IRQ_STATUS and IRQ_ENABLE) is not zero.

In every step but the stream step, CONTROL.ABORT ends the update when its
write completes, and smp_rst_n ends it at the second hclk edge after it is
asserted. In the stream step (STATUS.STEP 5), an ABORT or smp_rst_n cuts the
stream, and the update ends within 8 hclk cycles after the ABORT write
completes or smp_rst_n is asserted. BUSY stays 1 with STEP 5 until then. The
update ends with DONE (IRQ_STATUS.DONE, UPDATE_COUNT + 1) if the actuator had
already taken the beat with coef_last, and with ABORTED otherwise. core_rst_n
ends the update with ABORTED at the second hclk edge after it is asserted, in
every step, even when the actuator has taken the set's last beat. ABORT is
ignored when the block is idle, and a further ABORT is ignored while a stream
step ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - sample side
     - core side
     - AHB side
   * - smp_rst_n
     - disarmed, sample counter to 0
     - FIFOs flushed, capture step aborted
     - update ends as on CONTROL.ABORT
   * - core_rst_n
     - FIFOs flushed, capture aborted
     - all engines idle, coef_valid low
     - update ends with ABORTED, window reads ERROR
   * - hresetn
     - disarmed
     - step in progress aborted, coef_valid low
     - registers to reset values, irq low

Every reset must be held asserted for at least 8 hclk periods (32 ns) with all
three functional clocks running. After a reset ends, the AHB slave accepts a
transfer in the first hclk cycle, and the block accepts START at once. An
update started while core_rst_n or smp_rst_n is asserted, or within 8 hclk
cycles of its end, waits until that domain is out of reset, since the step
request is accepted only then.

While core_rst_n is asserted coef_valid is low, and while hresetn is asserted
hreadyout is high, hresp is OKAY, hrdata is 0 and irq is low.

Test modes
----------

test_mode must change only while all three resets are asserted, and the
resets must then stay asserted for at least 8 more pulses of the hclk tree.
The hclk mux is a plain mux, so the change can cut one hclk phase short, and
those pulses clear any flop that it upset. scan_en must change only while
scan_clk is low. In capture mode the clock controller of the
domain chosen by test_domain passes exactly two functional-frequency pulses
after scan_en falls. test_domain = 2'b11 or 2'b00 passes none. After scan_en
falls, scan_en and scan_clk must stay low for at least 7 ns, in which the
selected controller passes its two pulses, and the resets, test_domain and
the AHB inputs must not change in that time.
test_domain must change only while scan_en is 1 or while all three resets
are asserted.

In capture mode the hclk domain runs on scan_clk, and the AHB slave and the
registers answer as in functional operation, one hclk cycle for each scan_clk
pulse. The core and sample domains advance only by their pulse pairs. A
memory-window read therefore waits as long as the core domain gets no pulse,
and it is never answered while test_domain leaves the core_clk controller
closed. A window read that starts after the core domain has had four pulse
pairs since the resets ended is answered with the stored word, and each
further window moves it on by two core cycles.
