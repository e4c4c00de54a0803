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
