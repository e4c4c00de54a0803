Design review
=============

The plan was reviewed against the requirements by readers who had no part in
writing it. They worked concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. A second reading of the plan
added the cases R1 to R5, and the stop of the stream step (Bekasi-OEQ plan,
Step handshake) was reviewed the same way when it was added, with the cases
S1 to S5. S6 extends S1 to the other readers of a foreign reset. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Bench runs
are named as ``+test=NAME`` of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - serious
     - Integer delay of 100 samples: band sample 1,023 needs observation
       index 4,192 or more, past the 4,096 captured, and the first samples
       reach before index 0. A wrapped address pairs old data with the
       reference and biases all 230 sums.
     - Coarse delay applied at capture start, fine and fractional delay in
       the extractor, band samples valid only with every tap inside the
       capture, Gram sums over the fixed window n = 7 to 1,016.
     - bench run ``delays`` (delay 0 and maximum against the model);
       assertion on the extractor's read address
   * - DR2
     - serious
     - Band 1 silent: band 0's rows 16 to 19 are zero, pivot 16 is 0, and
       rsqrt(0) = infinity spreads NaN into all 40 coefficients. A zero
       capture does the same to both bands.
     - Per-band enable with identity image rows, programmable diagonal load,
       pivot test against a threshold times the trace, seed table defined for
       special inputs.
     - bench run ``bands`` (band 1 silent). The cases zero_capture,
       near_singular and band1_silent_loaded are checked by the model only,
       because the bench's time budget leaves them out
   * - DR3
     - serious
     - hresetn alone during Gram band 0: the reset toggle looks like a new
       request, and the core runs a phantom step. core_rst_n alone repeats a
       step. Offsets change under a running extract.
     - Four-phase handshake reset to 0, acceptance only after the request was
       seen low, abort when the request falls early, foreign resets
       synchronized into each side, configuration copied at acceptance.
     - bench runs ``resets_core``, ``resets_smp`` and ``resets_hclk``;
       assertion in core_control that no step starts without a fresh request
   * - DR4
     - serious
     - core_rst_n after 13 of 40 beats: the next set lands at the actuator as
       beats 13 onward.
     - coef_last on beat 39, an aborted set never resumed, coef_first on beat
       0 (see R3).
     - bench run ``resets_core`` (core reset after beat 13, then a full set)
   * - DR5
     - serious
     - Controller gate with its test enable on scan_en: scan_en falling in a
       high phase of core_clk gives a runt edge before the launch pulse.
     - Gate test enable tied low, enable from the pulse window, mux switched
       only between low clocks, scan_en changed only while scan_clk is low.
     - controller netlist simulation, scan_en falling at each phase
   * - DR6
     - moderate
     - ref_valid every fourth cycle: a trigger at phase 1 or phase 0 aligns
       reference k with observation 4k+3 or 4k.
     - Capture starts at the first ref_valid at or after the trigger.
     - bench run ``phases`` (the four trigger phases give the same
       ``CAPTURE_INDEX``; coefficients compared for phase 0 only)
   * - DR7
     - moderate
     - I = 32,760 rounds to 2,048, which wraps to -2,048 in 12 bits.
     - Round and saturate to +/-2,047.
     - bench run ``resets_core`` (full_scale case against the model)
   * - DR8
     - moderate
     - test_domain = 2'b11 pulses both domains in one window.
     - 2'b11 selects neither controller.
     - controller netlist simulation with test_domain = 2'b11; bench run
       ``test_modes`` (no core_clk pulse with 2'b11)
   * - DR9
     - moderate
     - test_mode changing while hclk runs gives a runt pulse through the
       plain hclk mux.
     - test_mode changes only while all three resets are asserted, which
       then stay asserted for 8 more hclk tree pulses (interface notes, Test
       modes). The short phase is not removed but kept inside the reset.
     - controller netlist simulation changes test_mode at eight phases of
       hclk under reset and counts the full pulses before the release
   * - DR10
     - moderate
     - An output flop far from the mean clock arrival, with OCV on the
       latency, misses the 470 ps coef budget.
     - coef_stream output flops at the notch's inner corner, latency near the
       domain mean.
     - placed slow-corner timing of coef_* ports
   * - DR11
     - moderate (estimate)
     - From a south-edge pin to obs RAM clock pins at y = 180 um the tree
       reaches 355 to 385 ps against the 350 ps cap.
     - Capture bank in MX with clock pins facing the elbow, core_clk pin
       under the elbow, trunk on upper layers.
     - insertion and skew per domain at the clock tree and on the routed
       layout (``make check-targets``, runs/021)
   * - DR12
     - moderate
     - At 7,000 um2 of cells the 52% outline is 177 um tall, too short for
       two 84 um RAMs stacked.
     - Outline stays at 52%. Below 180 um one RAM pair moves to the east arm.
     - floorplan check in CI
   * - DR13
     - moderate
     - At LANES = 5 or 6 the lane region between the RAM pairs is 68% or 80%
       dense while the east arm is 20%.
     - Lane region sized from LANES to at most 55% and free to cross into the
       east arm.
     - placement density map of the elbow in the run record
   * - DR14
     - moderate
     - A complex element update is two chained FMAs per part between read
       and write-back, so 9 cycles hold only with an FMA latency of 3.
     - FMA latency fixed at 3 cycles, schedule interleaves independent
       elements.
     - solver assertion on read-after-write distance; solver unit test
       against the model
   * - DR15
     - moderate
     - AHB readback of a solve RAM while the solver uses its single port has
       no defined outcome.
     - A window read of a RAM that an engine owns gets ERROR.
     - bench run ``ahb``
   * - R1
     - serious
     - The configuration was copied at every step, so a delay written during
       the capture of an update moved the extraction of that same update.
     - The whole configuration is copied into hclk shadow registers at
       START, and every step of the update uses that copy.
     - bench run ``ahb`` (configuration write during an update)
   * - R2
     - serious
     - With band 1 disabled, the identity pivots of 1.0 fail a test against
       threshold times trace, so a healthy band 0 never streams.
     - Inactive rows are exempt from the pivot test, and the trace sums the
       active rows only.
     - bench run ``resets_smp`` (band 1 disabled, compared in full)
   * - R3
     - serious
     - After a set is cut short by hresetn, the actuator's index stays
       mid-set and the next set is stored from there.
     - coef_first on beat 0, and the actuator restarts its index there.
     - bench run ``resets_core``
   * - R4
     - serious
     - An NCO starting at phase 0 on the first stored sample rotates the
       extracted band with the trigger time, which direct and conjugate taps
       cannot both absorb.
     - capture_front counts observation samples continuously, and each NCO
       starts at its frequency word times the number of the first captured
       sample (``CAPTURE_INDEX``).
     - bench runs check ``CAPTURE_INDEX``; model test compares triggers one
       reference period apart
   * - R5
     - moderate
     - The stream contents of a disabled band were undefined, so stale or
       random coefficients could be sent as valid.
     - 40 beats always, zeros on the beats of a disabled band, and
       coef_enable low on them.
     - bench runs ``resets_smp`` (band 1 disabled) and ``ahb`` (band 0
       disabled)
   * - S1
     - serious
     - core_rst_n asserts core_reset_in_h asynchronously. Sampled by several
       hclk flops at once, its edge could be taken by core_reset_last and
       missed by the stop logic. In the stream step the core was then reset
       under a request that stayed high and never took it again, so the
       stop request found no running channel and the update stayed BUSY.
     - The sequencer reads each foreign reset through one flop, and the
       edge, the stop and the request raises all use that copy.
     - a simulation with the split forced on the old and new sequencer (not
       kept), since no bench run can produce it
   * - S2
     - moderate
     - The same split on smp_reset_in_h in the stream step left eng_stop low
       and the stream uncut past the 8 hclk cycles, and a set taken later
       ended DONE.
     - As S1.
     - as S1
   * - S3
     - minor
     - With done ahead of a cut in the core's channel, a step whose request
       had fallen in the cycle of its done was acknowledged for one core
       cycle, against the rule that no acknowledge follows a fallen request.
     - Done wins only while the request is up. The stream stop keeps its
       request up, so a set that completes before the cut is still
       acknowledged as whole.
     - unit bench ``core_control_unit``
   * - S4
     - minor
     - An ABORT's eng_stop meeting the first core edge inside its setup
       window drops coef_valid at the fourth core edge after the write, not
       within 3 core cycles.
     - The interface gives 4 core cycles after the write, and two hclk
       cycles and 4 core cycles after smp_rst_n.
     - bench limits ``DROP_ABORT`` and ``DROP_SMP_RESET``
   * - S5
     - minor
     - core_rst_n after the actuator has taken the last beat, before the
       acknowledge reaches hclk, ends the update ABORTED with the set
       applied, which the stream-step rule did not say.
     - The interface states that core_rst_n ends the update ABORTED in
       every step, even after the last beat.
     - no run, since it needs core_rst_n within a few hclk cycles after the
       last beat
   * - S6
     - serious
     - The register file read core_reset_in_h directly. With core_rst_n
       falling just before the hclk edge of a window read's address phase,
       window_pending's flop took the assertion and the AHB slave's response
       flops did not, so the slave waited one cycle and then ended the read
       OKAY with the register at the next address on the bus. The core
       control read h_reset_in_core and smp_reset_in_core the same way.
     - The register file reads the sequencer's registered copy, and the core
       control takes each copy through one flop of its own.
     - ``make check-reset-reads`` and its demonstration
       ``check-reset-reads-fails``
