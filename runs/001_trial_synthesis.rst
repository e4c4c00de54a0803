Run 001: trial synthesis and the choice of LANES
================================================

The first synthesis of the full RTL (commit b00a547, ``make synth`` with
LANES = 4) mapped the block to 50,269 ASAP7 cells and 19,685 um2, macros
included. Cells are counted per unit from the synthesis run with hierarchy
kept, before scan insertion and before any repair.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan estimate
   * - gram_engine (4 lanes, conversion, window)
     - 19,137
     - 14,000
   * - band_extractor
     - 11,835
     - 10,000
   * - solver
     - 10,512
     - 9,000
   * - register_file, ahb_slave, sequencer
     - 3,281
     - 4,000 with the crossings
   * - capture_front, capture_writer, both cdc_fifo
     - 3,233
     - 3,000
   * - coef_stream, core_control, memory_router
     - 2,164
     - 4,000 for memory muxing
   * - clock controllers, reset synchronizers, macros
     - 104
     - 1,000
   * - total
     - 50,269
     - 45,000

A lane costs about 4,200 cells, so LANES = 5 would give about 54,500 cells
and LANES = 6 about 58,700. LANES = 4 is the setting within 4 to 6 that comes
nearest 50,000 cells, and it stays at 4. The bench measures 137,351 core
cycles per update at this setting, against the bar of 160,000.

The planned size is corrected from about 45,000 to about 50,000 cells. The
Gram lanes are the largest departure: each lane holds its own Booth tree, two
40-bit accumulators and 80 holding flops, and the 20-way operand selection is
registered in the lane.

Not checked here: timing, which is judged at placement (later records).
