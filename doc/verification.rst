Bekasi-OEQ verification
=======================

Reference model
---------------

The reference model in ``model/`` computes one update of ``oeq`` bit for bit
from the stimulus that the testbench drives. It follows the arithmetic of the
block plan (Bekasi-OEQ block plan, sections Capture to Coefficient stream) and
covers:

* the capture start, G0 and the captured samples, from the trigger cycle and
  the ref_valid phase of the stream,
* band extraction with the NCO, the sine table, the mix, the fractional delay,
  the decimation and the validity rule,
* the 12-bit operands, the exact Gram sums over n = 7 to 1,016, and their
  conversion to FP32 with diagonal load and band enables,
* the FP32 FMA, rsqrt and the solver in the operation order of the plan, the
  solve RAM contents, STATUS and the 40 stream beats.

It does not model timing, FIFO overflow, aborts, resets or the AHB slave. The
FP32 operations work on bit patterns with exact integer arithmetic. The
integer steps run on numpy int64 and the solver is plain Python, so one case
takes well under a second. ``model/gen_sine_table.py`` writes
``rtl/sine_table.sv`` from the same table function that the model uses.

Self-test
~~~~~~~~~

``python3 model/test_model.py`` runs the checks below and ends with a line
``N passed, N failed``. ``python3 -m pytest -q model`` runs the same tests
where pytest is installed.

.. list-table::
   :header-rows: 1

   * - check
     - reference
     - bound
     - measured
   * - FMA
     - exact rational arithmetic, about 6,000 edge and random triples
     - bit exact
     - bit exact
   * - integer to FP32
     - exact rational rounding, ties from 2^24 to 2^59, 40-bit values
     - bit exact
     - bit exact
   * - rsqrt
     - exact 1/sqrt(d), d from 2^-125 up to 2^125
     - 2 ulp
     - 1.69 ulp (every significand of [1, 4), run once outside the suite)
   * - solver
     - numpy complex128 solve of the same FP32 Gram system
     - 4 x cond(R) x 2^-24, relative
     - 9.1e-7 (workload), 4.3e-5 (full_scale)
   * - band extractor
     - floating-point steps with exact sine and cosine of the table angle
     - 2 LSB
     - 1.0 LSB
   * - trigger_later against phase0
     - relative change of each band's 20 coefficients
     - 1e-3
     - 7.9e-5

Each check is also run once on a deliberately wrong input and must fail there:
ties rounded away from zero, a truncating conversion, two Newton steps
instead of three, a Gram block with conjugated off-diagonal entries, a
fractional delay one step off, and a changed observation sample. The case
property checks of the generator are exercised the same way.

Test cases
~~~~~~~~~~

``python3 model/make_cases.py`` writes every case into
``tests/cases/<case>/`` and asserts the properties listed below. The
signals are synthetic and periodic over 4,096 reference samples:

* Each reference is a multicarrier signal at baseband that fills 80% of the
  reference Nyquist band, rounded to 16 bits.
* Each band's transmit path applies three direct taps and two conjugate taps.
  The result is interpolated by 4 to the observation rate with a path delay
  that matches the programmed delay to within 0.37 observation samples, so
  band sample n meets reference sample n + 2.
* Each band is mixed to ``BANDb_FREQ`` + ``BANDb_OFFSET`` with the phase of the
  absolute sample count. The band centers are +0.2 and -0.2 of the sample rate
  with opposite offsets, so the IQ image of each band lands on the other.
* The observation receiver adds a gain, an IQ image 30 dB below the signal
  and white noise of 12 LSB rms, then rounds and clips to 16 bits.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus and settings
     - expected
   * - workload
     - S = 37, e/mu = 3/5 and 9/12, ref_phase 1, trigger at cycle 64
     - DONE
   * - delay_zero
     - S = 0, e = mu = 0, ref_phase 0
     - DONE
   * - delay_max
     - S = 4,095, e = mu = 15, ref_phase 3
     - DONE
   * - phase0 to phase3
     - S = 2, e/mu = 1/3 and 2/9, ref_phase 2, trigger at cycle 66 to 63
     - DONE, identical files apart from the trigger cycle
   * - trigger_later
     - as phase0, trigger at cycle 70
     - DONE, CAPTURE_INDEX 4 higher, coefficients within 1e-3 of phase0
   * - band1_disabled, band0_disabled
     - as phase0 with ``BAND_ENABLE`` = 1 or 2
     - DONE, 20 zero beats for the disabled band
   * - band1_silent
     - band 1 reference zero, no receiver image and no noise, so band 1
       rounds to zero at the lane operands
     - FAIL0 and FAIL1, no beats
   * - band1_silent_loaded
     - as band1_silent with ``DIAG_LOAD`` = 0x00100000
     - DONE, band 1 coefficients all zero
   * - zero_capture
     - all inputs zero
     - FAIL0 and FAIL1, no beats
   * - near_singular
     - band 0 a single tone, no receiver image, noise of 32 LSB rms
     - FAIL0 alone, no beats
   * - full_scale
     - each band carries a tone clipped at full scale in one half of the
       capture, and the receiver gain clips the observation
     - DONE, operands reach the 12-bit clamp

In near_singular the smallest pivot of band 0 is about 0.35 of its limit and
that of band 1 about 2.8 times its own. Band 1 is near the edge because its
rows 16 to 19 hold the same tone, so a change to that case must keep FAIL1
clear. In full_scale both band buffers and both references reach 32,760 and
-32,761 inside the Gram window.

Case files
~~~~~~~~~~

Every file starts with the line ``// generated by model/make_cases.py`` and
holds one hexadecimal value per line. The testbench configures the registers,
writes ``CONTROL.START``, waits at least 200 smp_clk cycles after the write
completes, and then starts the stream at stream cycle 0. Observation sample g
is driven in cycle g, reference pair k in cycle 4k + ref_phase, and trigger
in the trigger cycle alone.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - config.hex
     - 32 words, listed below
   * - obs.hex
     - N_obs samples {Q, I}, 8 digits
   * - ref.hex
     - N_ref pairs {band 1 Q, band 1 I, band 0 Q, band 0 I}, 16 digits
   * - coef.hex
     - the 40 expected beats {imag, real}, all zero when nothing is streamed
   * - solve0.hex, solve1.hex
     - the 256 words of each solve RAM after the update

.. list-table::
   :header-rows: 1

   * - config word
     - contents
   * - 0 to 9
     - ``BAND_ENABLE``, ``DELAY_COARSE``, ``BAND0_FREQ``, ``BAND1_FREQ``,
       ``BAND0_OFFSET``, ``BAND1_OFFSET``, ``BAND0_DELAY``, ``BAND1_DELAY``,
       ``DIAG_LOAD``, ``PIVOT_THRESHOLD``
   * - 10 to 13
     - trigger cycle, ref_phase, N_obs, N_ref
   * - 14 to 16
     - expected ``CAPTURE_INDEX``, STATUS (all 9 bits) and number of beats
       (40 or 0)
   * - 17
     - observation samples sent since the last smp_rst_n before this stream
   * - 18 to 31
     - zero

A solve file is compared only for a band that solved, and then in entries
0 to 249. A failed band stops part way, and the entries it reached depend on
the schedule, while its coefficient entries 230 to 249 are never written in
that update. A disabled band's RAM is not touched. Entries that the update
does not write are 0 in the file.

Testbench
---------

The top-level testbench ``tb/oeq_tb.sv`` drives ``oeq`` at its ports only
and checks what the interface notes (Bekasi-OEQ interface) specify. Three
helper modules sit beside it: ``ahb_master`` issues single AHB-Lite
transfers, ``sample_source`` plays a case's observation and reference
streams from ``tests/cases/``, and ``coef_sink`` drives coef_ready and checks
every beat. A run is chosen by ``+test=NAME`` and ``+seed=N`` (default 1,
which seeds the random delays, the back-pressure and the idle bus). It ends
with ``BENCH PASS``, or with ``BENCH FAIL`` and the number of errors. A run
stops after 20 errors, and a watchdog stops it after 2 ms of simulated time.

Stimulus
~~~~~~~~

The three functional clocks run at their nominal periods from unrelated
start phases. Outside the run ``test_modes``, scan_clk is held low and
test_mode, scan_en and test_domain are held at 0. scan_in is always 0. Every
input changes at the falling edge of its clock and every output is sampled
there, so the bench never races the block.

Between its transfers the AHB master drives IDLE with random hsel, haddr,
hwrite and hsize, and hwdata is random outside the data phase of a write. A
slave that takes an address or write data where AHB leaves them undefined
therefore fails the register checks.

Where a run asks for it, core_clk runs at 100 MHz from reference pair 1,010
to 1,025 of a capture. Both FIFOs then fill by 10 to 30 of their 64 words,
and the last reference words reach the capture writer in consecutive core
cycles.

Each run starts with all three resets asserted together for 32.5 ns, about
the minimum length. They fall before the first clock edge, so that no flop
is clocked before the reset has acted. An update then follows the timing of the case files
(section Case files above). Before the START the bench writes config words
0 to 9 into the registers, sets ``IRQ_ENABLE`` to 3 and clears
``IRQ_STATUS``. When the observation counter does not stand at the case's
config word 17, the bench asserts smp_rst_n alone for 32 ns while the block
is idle and then pads with observation samples outside any capture.

Checks
~~~~~~

The following are checked in every run:

* Every beat taken is compared with ``coef.hex``. coef_first must be high on
  beat 0 only, coef_last on beat 39 only, coef_enable must equal
  ``BAND_ENABLE`` of the beat's band, and a disabled band's data must be 0.
* coef_valid must stay low whenever no set is expected, so a stale or
  repeated set fails the run. While coef_valid is high and coef_ready low,
  the beat must hold, except in the drop window of an abort. From the third
  core_clk cycle of core_rst_n on, coef_valid must be low.
* After every update, STATUS must equal config word 15, and
  ``IRQ_STATUS``, irq, ``UPDATE_COUNT`` and ``CAPTURE_INDEX`` must equal the
  bench's own model of them. ``CAPTURE_INDEX`` is the number of samples
  sent since the last smp_rst_n before the stream, plus the start cycle and
  ``DELAY_COARSE``. For each band that solved, solve RAM entries 230 to 249
  are read through the window, and entries 0 to 249 where a run asks for
  full readback.
* During an update STATUS.STEP never goes back and irq stays low.
* Every ERROR response takes two cycles, hreadyout is high on an idle bus,
  and while hresetn is asserted hreadyout is high, hresp OKAY, hrdata 0 and
  irq low.

The interface notes leave some numbers open. The bench reads them as
follows, and a different reading changes only the bound named here.

.. list-table::
   :header-rows: 1

   * - item
     - bench rule
   * - coef_valid falls after core_rst_n
     - within 3 core_clk cycles of the falling edge of the port
   * - coef_valid falls after hresetn
     - within 20 core_clk cycles of the falling edge of hresetn, which
       covers one hclk cycle, a two-flop synchronizer and the 3-cycle drop
   * - coef_valid falls after an ABORT
     - by the fourth rising edge of core_clk after the hclk edge that
       completes the write to ``CONTROL``
   * - coef_valid falls after smp_rst_n
     - by the thirteenth rising edge of core_clk after the falling edge of
       the port, since twelve core cycles are shorter than two hclk cycles
       and four core cycles
   * - STATUS after ABORT outside the stream step
     - ``ABORTED`` and not BUSY in the next transfer, two hclk cycles later
   * - STATUS after ABORT or smp_rst_n in the stream step
     - read in every hclk cycle from the edge that completes the write, or
       from the first hclk edge after smp_rst_n falls. It reads 0x00B until
       the update ends, which must come within 8 hclk cycles of the write's
       last edge or of the fall of the reset. The end is DONE when the sink
       has taken beat 39 and ABORTED otherwise, and a second ABORT written
       meanwhile changes nothing.
   * - update with no band enabled
     - DONE within 8 hclk cycles of the START
   * - reserved register bits
     - read as 0
   * - core_rst_n or smp_rst_n while idle
     - change no register
   * - ``CAPTURE_INDEX`` after an overflow or an abort after the capture
     - holds G0 of that capture
   * - window read in capture mode with test_domain 01
     - answered within 400 windows, the master's limit of wait states
   * - window read in capture mode with test_domain 10, 11 or 00
     - still unanswered after 24 windows

Runs
~~~~

The update of one band takes about 75 us of simulated time and that of two
bands about 135 us. Verilator runs the RTL at 15 to 35 us per second on
one thread, idle or busy, so the bench holds few full updates. Where a run
only needs the capture, it reads ``CAPTURE_INDEX`` once the extract step
has begun and then aborts the update. Where a run cuts a set with a reset
after beat 13, the coefficients are still checked, because the bench reads
entries 230 to 249 of both solve RAMs through the window after the reset.

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - simulated time
   * - ``workload``
     - workload, a full update with coef_ready high. The run prints
       ``FIGURE update_cycles N`` and gives the activity for power.
     - 136 us
   * - ``delays``
     - delay_zero up to its capture. delay_max is streamed and cut by
       hresetn after beat 13, with a read in the first hclk cycle after it,
       and its coefficients are then read back.
     - 145 us
   * - ``phases``
     - phase0 to phase3 and trigger_later up to their capture. phase0 gets
       extra triggers before the START and right after it, phase2 the slow
       core_clk at the end of its capture, and phase3 a second trigger 5
       cycles after the first. A FIFO overflow follows, with core_clk at
       125 MHz.
     - 29 us
   * - ``bands``
     - band1_silent, a full update
     - 124 us
   * - ``resets_core``
     - full_scale under back-pressure (coef_ready low for 2,000 cycles,
       then random at 40%), with the band0_disabled configuration written
       during it. core_rst_n cuts the set after beat 13, and START follows
       in the first hclk cycle after it. core_rst_n then hits the capture,
       extract and Gram steps of the updates that follow, and the last
       update started runs to its end with coef_ready random at 50%.
     - 231 us
   * - ``resets_smp``
     - resets of minimum length swept over a window read and over the
       START, capture request and arm handshakes. smp_rst_n then hits the
       capture, Gram and extract steps of band1_disabled, in this order.
       The update started right after the reset in the extract step runs
       to its end, with the slow core_clk at the end of its capture, and is
       compared in full.
     - 146 us
   * - ``resets_hclk``
     - hresetn in the capture, extract, Gram and solve steps of
       band0_disabled. Each is followed by a write in the first hclk cycle
       and an update with no band.
     - 85 us
   * - ``ahb``
     - register access with a walking one and a walking zero in every
       writable bit and a distinct value in every register, every response
       of the interface table and the interrupt. band0_disabled runs with
       window reads in every step, START while busy, every configuration
       register rewritten and coef_ready low in the stream step, and ABORT
       cuts it after beat 13.
       The next update runs up to its capture with the rewritten
       ``DELAY_COARSE``. ABORT in the capture step and core_rst_n and
       hresetn while idle follow. Then delay_zero and phase1 run in full
       with both bands. The sink holds beat 39 back and takes it in the
       hclk cycle before the address phase of an ABORT, about 5 core cycles
       before the write completes, or about 3 core cycles before smp_rst_n
       of minimum length. A second ABORT follows. Each update must end with
       DONE within 8 hclk cycles, and its set is compared in full.
     - 378 us
   * - ``test_modes``
     - capture mode, entered and left under reset. The registers and an
       update with no band work on scan_clk alone. A window read with
       test_domain 10, 11 and 00 must stay unanswered, and with test_domain
       01 it must return the words read before in functional mode.
     - 7 us

In a reset sweep the reset starts 0 to 40 ns after the write to
``CONTROL`` completes, or 0 to 31 ns after the address phase of a window
read, in steps of 1 ns plus a random quarter, which places it in every
cycle of each clock that the crossing involves. Each sweep is run for
core_rst_n, hresetn and all three together, and the START sweep also for
smp_rst_n. After each reset the bench checks STATUS and ``IRQ_STATUS``, or
that the window still returns the word read before the sweep.

In a reset chain the bench reaches the step by polling STATUS, waits a
random time inside it, and asserts the reset for 32 to 40 ns. In the
capture step the reset falls in mid-capture, 1,000 samples after the
start. After core_rst_n or smp_rst_n the START is written in the first
hclk cycle after the release. While core_rst_n is asserted a window read
must get ERROR. While hresetn is asserted a write of ``DELAY_COARSE`` and a
read of ID must be ignored.

In ``test_modes`` the bench acts as the tester and clocks its AHB master
from scan_clk while test_mode is 1, as the hclk tree does. test_mode rises
40 ns into a reset of all three domains, 12 scan_clk pulses follow, and the
resets are released with scan_clk low. test_domain changes only while the
resets are asserted. scan_clk has a 10 ns period, and a capture window
holds scan_en high for 12 ns and low for 12 ns and then gives one scan_clk
pulse. The bench never pulses scan_clk while scan_en is 1, because the scan
flops of the stitched netlist would shift there. Every window read starts
after four windows.

Throughput
~~~~~~~~~~

``update_cycles`` counts core_clk rising edges from the first edge after
the smp_clk edge that samples the last captured observation sample
(stream cycle start + S + 4,095) up to the edge that takes beat 39, with
coef_ready held high. The bar is 160,000.

Coverage of the design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - runs
   * - DR1
     - ``delays`` (delay_max against the model, delay_zero up to its capture)
   * - DR2
     - ``bands`` (band 1 silent), ``resets_smp`` (band 1 disabled), and
       outside CI ``dr2_cases`` (zero_capture, near_singular) and
       ``cut_sets`` (band1_silent_loaded)
   * - DR3
     - ``resets_core``, ``resets_smp``, ``resets_hclk``
   * - DR4, R3
     - ``resets_core`` (set cut by core_rst_n, a full set from beat 0
       later), ``delays`` (set cut by hresetn), ``ahb`` (set cut by ABORT)
   * - DR6, R4
     - ``phases``; every run checks ``CAPTURE_INDEX``
   * - DR7
     - ``resets_core`` (full_scale against the model)
   * - DR8
     - ``test_modes`` (test_domain 11 and 00 leave the core without pulses)
   * - DR15
     - ``ahb``
   * - R1
     - ``ahb`` and ``resets_core`` (configuration rewritten during an update)
   * - R2, R5
     - ``resets_smp`` (band1_disabled, full solve RAM 0),
       ``resets_core`` and ``ahb`` (band0_disabled)

DR5 and DR9 concern the clock trees in test mode and are covered by the
netlist checks below, which also cover DR8.

What is not covered
~~~~~~~~~~~~~~~~~~~

The runs were cut to what the simulation speed allows. The nine runs
together use 39 to 51 s of processor time in sign-off, against the 40 s
that it aims at for the bench, so the following tests run as ``make
bench-extra`` outside CI (section Runs outside CI below) and not as bench
runs:

* the cases near_singular, zero_capture and band1_silent_loaded, and the
  coefficients of phase2, phase3 and trigger_later,
* core_rst_n and smp_rst_n in the solve step, and smp_rst_n that cuts a
  set,
* ABORT and smp_rst_n at other distances from the last beat than in
  ``ahb``,
* a full set after a set cut by hresetn or ABORT, and full sets under
  back-pressure that are compared with the model,
* each reset at its minimum length, alone and together, from random start
  states and across step changes and FIFO transfers.

Not run anywhere:

* the solve handshakes, the change from solve to stream, the stream's final
  acknowledge and a window read, each under a reset sweep (75 to 135 us of
  simulated time per trial),
* shift mode and scan. A run that pulses scan_clk while scan_en is 1 would
  shift the chains of the stitched netlist, which the RTL lacks, so the
  gate-level runs of the same bench would fail. The controllers' pulse pairs
  are checked only for the core_clk domain, through window reads.

Runs outside CI
~~~~~~~~~~~~~~~

``make bench-extra`` builds the bench with Verilator as sign-off does, with
the project's SRAM models, and runs thirteen runs four at a time from random
start states. Every reset is 32 ns long, the minimum of the interface
notes. After each reset the run checks STATUS, IRQ_STATUS, irq,
UPDATE_COUNT and CAPTURE_INDEX, starts again at once and checks the capture
of that update. Full sets are compared with the model from beat 0 under six
coef_ready patterns (alternating, one cycle in three, 16 low then one high,
beats 0, 1, 19, 20, 38 and 39 held back 37 cycles, random at 10%, and beat 0
held 3,000 cycles).

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - simulated time
   * - ``dr2_cases``
     - zero_capture (FAIL0 and FAIL1, no beats) and near_singular (FAIL0
       only, solve RAM 1 read back in full) against the model
     - 272 us
   * - ``phase_coefs``
     - phase2 and phase3, full sets against the model under back-pressure
     - 273 us
   * - ``late_resets``
     - core_rst_n in the solve step, then delay_zero in full; smp_rst_n in
       the solve step, then trigger_later in full; smp_rst_n in the stream
       after beat 13, then phase1 in full
     - 818 us
   * - ``late_gram``
     - each reset while Gram band 1 and solve band 0 run together, then
       workload in full
     - 352 us
   * - ``cut_sets``
     - a set cut by hresetn after beat 14, then band1_disabled in full; a
       set cut by ABORT after beat 16, then band1_silent_loaded in full
     - 460 us
   * - ``reset_random``, seeds 1 to 3
     - 24 updates each cut at a random time up to 20 us after START by one
       of the seven reset combinations, then band0_disabled in full
     - 410 to 473 us
   * - ``sweep_fifo``
     - the seven reset combinations at 16 offsets of a quarter ns over four
       smp_clk cycles of a running capture, then a full update
     - 890 us
   * - ``sweep_capture_end``, ``sweep_extract``, ``sweep_gram``
     - each reset alone and all three, at 25 to 32 offsets around the step
       changes from capture to extract, from band 0 to band 1 and from
       extract to Gram
     - 1.36 to 1.88 ms
   * - ``sweep_stream_end``
     - band0_disabled 56 times. The sink releases beat 39 at 28 offsets of
       half a ns, from 6 ns ahead of the edge that completes an ABORT to
       8 ns after it, and at the same offsets around the first hclk edge
       after smp_rst_n falls. Each update must end with DONE if the sink
       took beat 39 and with ABORTED otherwise. With seed 1, 16 of the 28
       ABORT updates and 23 of the 28 reset updates end with DONE.
     - 4.2 ms

All thirteen pass, in about 3 minutes on four cores beside a layout run. In
``sweep_stream_end`` with seed 1, each update ends as the sink saw its set.

The step sweeps are placed from one measured run of STATUS reads, so their
timing is known to about 8 ns, and a run fails if a step moves out of its
measured window. The FIFO sweep checks data only through the full update at
its end and the next capture's CAPTURE_INDEX. Each comparison was seen to
fail on a changed expected value, and ``sweep_extract``, ``sweep_fifo`` and
``reset_random`` each catch a mutant of the sign-off draw when run against
it. Against the survivors of an earlier draw the runs caught none, and they
have not been run against the present draw's survivors.

Faulty inputs
~~~~~~~~~~~~~

The bench was run once on faulty inputs, made in copies outside the
repository, and failed each time with the expected message:

* a changed beat of workload and of delay_max, a changed expected STATUS
  (band1_silent) and ``CAPTURE_INDEX`` (phase2), a changed Gram entry of
  band1_disabled and a changed coefficient of full_scale in the solve files;
* port faults between the block and the bench: coef_first held low,
  coef_enable inverted, one data bit of beat 5 flipped, a one-cycle
  coef_valid pulse while idle, hresp held low, irq held low, a STATUS bit
  flipped in hrdata, coef_ready seen high by the block while the bench held
  it low, and the trigger delayed by 3 cycles.

The checks added for the mutation run (section Mutation score below) were
each seen to fail on the mutant that they target.

Mutation score
~~~~~~~~~~~~~~

``signoff run signoff/oeq.toml --only bench,mutants`` draws 30 mutants over
all modules and 20 more in control logic. The nine runs catch 26 of the 30
(87%, bar 85%) and 16 of the 20 (80%, bar 70%). These checks were added for
survivors of the same draw:

.. list-table::
   :header-rows: 1

   * - check
     - run
     - mutant that it catches
   * - random address and data on the idle bus
     - ``ahb``, ``test_modes``
     - a BAND1_OFFSET write that lands only while the bus still holds its
       address after the data phase
   * - window read unanswered while the core_clk controller is closed
     - ``test_modes``
     - a pulse window that keeps opening after its two pulses
   * - core_clk slowed at the end of a capture
     - ``phases``, ``resets_smp``
     - a reference count that misses its last word when two words arrive in
       consecutive cycles, so the capture never ends
   * - the smp_rst_n chain ends in the extract step
     - ``resets_smp``
     - an extract abort that never reaches the extractor, whose reads then
       corrupt the next capture
   * - ABORT and smp_rst_n right after beat 39 is taken
     - ``ahb``
     - a stream stop that the sequencer sends only while the stream request
       is down, so that it ends the update at once with ABORTED

The survivors change nothing that the interface notes define at the ports.

.. list-table::
   :header-rows: 1

   * - survivor
     - reason
   * - solver, read-after-write check on the target address stuck at 0
     - The schedule depends on the number of active rows alone, and both
       schedules, 16 and 20 rows, give exact results without the check.
   * - clock_mux, scan_en select of the smp_clk controller stuck at 0
     - It acts only while scan_clk pulses with scan_en at 1. The stitched
       netlist shifts its chains there, so no run of this bench can check
       functional behaviour in shift mode. The scan shift netlist check
       covers the smp_clk root in shift.
   * - cdc_fifo, reference FIFO storage written during its write reset
     - Such a word goes to the address at which the write pointer is held,
       and the first word after the reset overwrites it before the read side
       can reach it.
   * - rsqrt_seed, NaN test stuck at 0 on fraction bit 1
     - The Gram conversion gives finite values and every NaN that the FMA
       returns is 0x7FC00000, so no NaN with fraction bit 1 alone reaches
       the seed.
   * - core_control, step configuration copied in every cycle (fine delay)
     - The sequencer holds the configuration while the request is high.
       After an abort it changes only with the next START, one hclk cycle
       or more later, when the aborted engine has stopped.
   * - core_control, stream step missing from the solve RAM busy term
     - The stream owns both solve RAMs until its request has fallen, so the
       core sees that fall before any later window request. A stopped
       stream keeps its request up until the core answers, and by then it
       has stopped reading.
   * - sequencer, the smp_rst_n hold on the engine request applied in every
       step
     - smp_rst_n ends the update in every step but the stream step, and in
       the stream step it either ends the update or finds the request
       already up. An update started during the reset begins with the
       capture step, which waits in either case.
   * - solver, start condition of the trace address inverted
     - The trace address is cleared in every idle cycle without start, and
       start never comes in the first idle cycle after a reset, an abort or
       the end of a solve.

Results
~~~~~~~

All nine runs pass on the RTL in the sign-off of runs/020, whose logs give
28.0 s of simulation for them. ``update_cycles`` is 137,351. The nine runs
simulate 1,281 us in all. Coverage is 99.1% of lines and 98.6% of
branches, and the branches of the core control and the sequencer that no
run reaches are a done that arrives during the core's stop count, an engine
acknowledge that comes before the solve or arm channel of its step has
finished, and a window read that the core control's wait state holds for a
fallen request or for a RAM still owned (``rtl/core_control.sv`` lines 375
and 377 in the sign-off's list). In the same sign-off, gatesim passes the nine runs on the
synthesized and on the final netlist, each from three random starts and
from all-ones, the stream-end updates at the end of ``ahb`` among them.

Netlist checks
--------------

Three testbenches in ``tests/netlist/`` simulate gate-level netlists of
``oeq`` in Icarus Verilog (``iverilog -g2012``, four-state). The cells are
the kit's own Verilog models, used where they lie. The kit ships RVT models
only, so the Makefile writes a copy of the netlist into ``build/checks/`` in
which every L and SL cell is renamed to its RVT master of the same function.
Icarus applies neither the path delays nor the timing checks of the specify
blocks by default, so every cell is zero-delay and the notifiers never
change. No defines were needed. The SRAM macros use the four-state models in
``tests/netlist/models/`` and the register file uses the project's model in
``tb/models/``. The kit's own fakeram models are not used, because they OR
the write data into the word and return X while ce_in is low.

.. list-table::
   :header-rows: 1

   * - SRAM model
     - behaviour
   * - read
     - rd_out registered on clk when ce_in is 1, old word on a write
   * - idle
     - rd_out holds while ce_in is 0
   * - unknown control
     - an unknown ce_in, we_in or addr_in gives an unknown rd_out, and a
       write that may happen makes the addressed word, or every word, X

We run the three checks with ``make -C tests/netlist all``, and each of them
once on a faulty netlist with ``make -C tests/netlist fails``. Each
target exits non-zero on failure, and a run passes only with exit status 0
and the testbench's own PASS line.

.. list-table::
   :header-rows: 1

   * - target
     - netlist (make variable)
     - testbench
   * - ``controller``
     - ``build/oeq/1_synth.v`` (SYNTH_NETLIST)
     - ``controller_tb.sv``, ``clock_monitor.sv``
   * - ``xcheck``
     - ``build/oeq/1_synth.v`` (SYNTH_NETLIST)
     - ``xcheck_tb.sv``
   * - ``scan_shift``
     - ``build/oeq/6_final.v`` and ``build/oeq/scan_chains.txt``
       (SCAN_NETLIST, SCAN_CHAINS, as ``make netlist-checks`` sets them)
     - ``scan_chains.py``, ``scan_shift_tb.sv``
   * - ``controller_ss``, ``controller_ff``
     - ``build/oeq/6_final.v`` with an SDF from ``6_final.odb`` and
       ``6_final.spef`` (FINAL_NETLIST, FINAL_ODB, FINAL_SPEF)
     - ``write_sdf.tcl``, ``icarus_sdf.py``, ``controller_tb.sv``,
       ``clock_monitor.sv``
   * - ``activity`` (for the power report, not a pass or fail check of the
       design)
     - ``build/oeq/6_final.v`` (FINAL_NETLIST)
     - the bench's ``workload`` run in Verilator, ``activity_probe.sv``,
       ``activity_probe.py``

Clock controllers
~~~~~~~~~~~~~~~~~

The controller check runs on the full synthesized netlist, not on
``clock_controller`` alone. It watches pin Y of
``u_core_clock_controller.u_mux.u_cell``, ``u_smp_clock_controller.u_mux.u_cell``
and ``u_hclk_mux.u_cell`` by hierarchical name and sorts every pulse by its
high phase:

* a functional pulse lies within 5% of half the domain's period,
* a scan pulse lies within 5% of half the scan_clk period,
* anything else, a low phase shorter than 95% of half the domain's period,
  or an X or Z on the root is an error,
* the low phase between two functional pulses must also lie within 5% of
  half the period.

The testbench acts as the tester. scan_clk is held low between its pulses,
so scan_en and test_domain change only while it is low. The three
functional clocks run throughout with unrelated start offsets. The
sequence is:

1. Power-up in shift mode under reset, which also clears the window flops.
2. Eight test_mode changes under reset. test_mode falls at k/8 of an hclk
   period and rises again 8 hclk periods later at (7 - k)/8, for k = 0 to 7.
   Every root must give full functional pulses in between.
3. Sixteen capture windows with test_domain 01 and 10, scan_en falling at
   each eighth of the selected clock's period. The selected root must give
   exactly two functional pulses, the other root none, and the hclk root
   the one scan_clk pulse that the window contains.
4. Sixteen windows with test_domain 11 and 00, four phases each for each
   clock. Neither root may pulse.

Before every window four shift cycles must give exactly four scan pulses and
no functional pulse on each root. The log ends with one pass or fail line
for each of steps 2 to 4.

Clock controllers with the layout's delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``controller_ss`` and ``controller_ff`` run the same testbench on the final
routed netlist with delays from the layout. ``write_sdf.tcl`` writes an SDF
with OpenROAD from ``6_final.odb`` and ``6_final.spef``, one session a corner
with only that corner's Liberty loaded: SS for ``controller_ss``, whose run
takes the maximum of each triple, and FF for ``controller_ff``, which takes
the minimum. The kit's extraction rules hold one RC corner, so one SPEF
serves both. No mode's case analysis is read, so the arcs of every mode are
written. The kit's models give a timescale of 1ns/10ps, which would round
every delay to 10 ps, so the run uses copies with 1ps/1fs.

Icarus finds every SDF entry by a search of the whole flat top, which makes
a full annotation slow (about 80 minutes at SS). ``icarus_sdf.py`` therefore
keeps only the cells and interconnects in the fan-in of the three clock
roots (pin Y of the two controllers' muxes and of the hclk mux), 63 cells
on the layout of runs/020. Nothing outside that fan-in can change a root, so
the pulse checks see the delays that matter to them. The converter also
renames the flat instances (Icarus splits SDF paths at every dot), merges
conditional paths into one triple that spans them, and leaves out the
timing checks, since Icarus applies none. Its log states what it annotated
and what it left at zero delay, and an SDF error or warning from Icarus
fails the run. With ``FANIN=`` the whole SDF is annotated; that run is
outside make signoff (``TIMEOUT=7200``).

The cases are those of the zero-delay run: scan_en falling at each eighth of
the selected clock's period (Design review, DR5), test_domain 11 and 00
(DR8), and test_mode changing at eight phases of hclk under reset (DR9). The
log also gives the delay from each clock port to its root in functional
mode.

Reset and unknown state
~~~~~~~~~~~~~~~~~~~~~~~

The X check starts with every flop and memory word unknown. The three
resets are asserted from time 0 and released together 8 hclk periods after
hclk starts, between clock edges, with all three clocks running. From the
release on, coef_valid, coef_first, coef_last and coef_enable are sampled at
every falling edge of core_clk and hreadyout, hresp and irq at every falling
edge of hclk, for 300 hclk cycles (about 1,280 core_clk cycles). None may be
X or Z. In hclk cycle 20 the testbench reads the ID register, prints the
data and fails if it has an unknown bit. The sample ports and coef_ready
carry pseudo-random known values, and the test inputs are held at 0.

Scan shift
~~~~~~~~~~

``scan_chains.py`` traces every chain of the stitched netlist from
scan_out back to scan_in through buffers, inverters and lockup latches. It
fails unless the order of the flops and the lockup latches match
``scan_chains.txt`` and every SDFH flop sits on a chain. The SDFH flops have
only QN, so each flop and each inverter on the path inverts, and the trace
writes each chain's length and overall inversion for the testbench.

The testbench holds shift mode (test_mode and scan_en at 1, test_domain
00, resets released, functional clocks running) and applies a 32-bit LFSR
pattern to all 16 scan_in ports for the longest chain plus 256 scan_clk
cycles. scan_in changes in the middle of the low phase, and scan_out is
sampled 100 ps before the rising edge. From cycle L on, scan_out of a chain
of length L must equal the bit applied L cycles earlier, inverted when the
chain inverts. A lockup latch adds no cycle.

Foreign reset reads
~~~~~~~~~~~~~~~~~~~

``make check-reset-reads`` runs ``tests/netlist/reset_reads.py`` on the RTL,
not on a netlist. Yosys elaborates ``oeq`` (proc, flatten, opt_dff), and the
script finds every ``reset_sync`` and the clock and reset port that it
joins. A copy whose reset port belongs to another clock is traced forward
through combinational cells to the flops that it reaches. The trace stops
at an input of a unit named ``reset`` or ending in ``_reset``, since there
the copy resets that unit. The check fails when more than one flop bit reads
a copy, when a copy reaches a macro pin or an output port of the block, or
when a ``reset_sync`` joins an unknown clock or reset.

``make check-reset-reads-fails`` copies the RTL, connects the register
file's ``core_reset_seen`` to core_reset_in_h, and passes only when the check
reports core_reset_in_h with more than one reader. Both targets run in
``make ci`` and in ``make signoff``.

The check is structural. It does not simulate a split capture, and it takes
the unit reset ports by their names, so a port named as a reset and read as
data would be passed unseen.

Faulty inputs
~~~~~~~~~~~~~

``mutate.py`` writes each faulty netlist from the good one. A demonstration
target passes only when the check fails and reports the expected message.

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - expected report
   * - ``controller-fails``
     - SE of ``u_core_clock_controller.u_gate.u_cell`` on scan_en
       (Design review, DR5)
     - runt high phase on the core root
   * - ``controller_ss-fails``, ``controller_ff-fails``
     - the same fault in the final netlist, with its delays
     - runt high phase on the core root
   * - ``xcheck-fails``
     - the flop behind coef_valid takes its own output as D, so it never
       leaves X
     - coef_valid unknown
   * - ``scan_shift-fails``
     - the second flop of chain 0 is bypassed
     - the trace finds one flop fewer than listed, and scan_out[0]
       mismatches

Workload activity
~~~~~~~~~~~~~~~~~

``make power-report`` runs the bench's ``workload`` case on the final netlist
in Verilator, with the bench's own clock periods, and must see the bench's
pass line. A probe bound into the netlist counts the toggles and the high
time of every net, and ``activity_probe.py`` writes them as a SAIF for every
cell pin. The writer fails when a net of the netlist has no count
(``activity-fails``). Verilator's own SAIF trace stopped on this bench with
an internal error (V3Localize), which is why the probe exists. The power
report itself is described in the plan (Power).

What is not covered
~~~~~~~~~~~~~~~~~~~

* Timing in the zero-delay runs. Neither setup and hold, clock skew nor the
  width of a glitch from unequal clock arrival is seen there, and races are
  decided by event order alone. The controller runs with SDF see the
  layout's delays in the roots' fan-in only, and no timing check is applied
  in them.
* The data captured in a capture window, the flops' SE paths in capture and
  any ATPG pattern. The scan check covers shift only.
* A reset of one domain alone, test mode in the X check, and any update.
  The X check says nothing about values that are known but wrong, apart
  from the printed ID.
* The X check and the scan shift check without delays: neither runs with
  an SDF.

Results
~~~~~~~

The table gives the figures of runs/020, where the checks ran as parts of
``make signoff`` on that run's netlists.

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
   * - controller
     - ``build/oeq/1_synth.v`` of runs/020
     - Pass: two full-width pulses per window from the selected controller
       with scan_en falling at each phase, none in shift, none with
       test_domain 00 or 11, and no runt on the hclk root when test_mode
       changes under reset.
   * - xcheck
     - ``1_synth.v`` of runs/020
     - Pass: 1,277 core_clk and 300 hclk cycles with no unknown control
       output, and ID reads 0x4F455131.
   * - scan_shift
     - ``build/oeq/6_final.v`` of runs/020 and its ``scan_chains.txt``
     - Pass: 16 chains, nine of 470 flops and seven of 469, 7,513 flops in
       all, with two lockup latches.
   * - controller_ss, controller_ff
     - ``6_final.v`` of runs/020 with SDF from its ``6_final.odb`` and
       ``6_final.spef``, the roots' fan-in annotated (63 cells)
     - Pass at both corners, with the same windows as the zero-delay run.
       Port to root in functional mode: core 62.3 ps, smp 64.6 ps, hclk
       48.3 ps at SS; 36.0, 37.1 and 28.2 ps at FF. A run at SS with the
       whole SDF annotated passed on runs/004's layout only (62,837 cells;
       the macros' pins and paths left out, since their models have no
       specify block).
   * - the five demonstrations
     - as above
     - Each check rejects its faulty netlist. The DR5 fault gives 18 errors
       without delays, 14 at SS and 14 at FF (runt high phases on the core
       root). The xcheck fault (coef_valid with no reset) gives 1,278
       errors. The scan_shift fault bypasses the second flop of chain 0,
       following buffers and inverters on the link, and the check rejects
       it (chain 0 traces 469 of 470 flops, 131 mismatches).
