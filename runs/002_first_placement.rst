Run 002: first placement of the full design
===========================================

``make ci`` from a clean clone of commit 6cbfa4c (THREADS = 8) placed the
full design on the L floorplan, and ``make place place-report`` from a clean
clone of commit 38e94ba placed it again after one RTL change. Both runs keep
the outline that 52% of the L gives: a bounding box of 264.870 x 176.580 um
with the notch above x = 158.922 um and y = 97.200 um, 38,360.6 um2 of L.

The outline is under 180 um tall, so one pair of observation RAMs stands in
the east arm, as the floorplan rule for short outlines says. Scan stitched
7,405 flops into 16 chains of 462 and 463, with two lockup latches.

Cause and fix
-------------

At 6cbfa4c every failing core_clk path ran from the lane's clear stage
through the 80-bit clear mux into the 40-bit accumulate:

::

   Startpoint: u_gram_engine.lanes[1].u_lane.clear_stage[2]
   Endpoint: u_gram_engine.lanes[1].u_lane.sum_real[39]
     4   11.83  154.91  118.16  118.16 ^ ...clear_stage[2]/QN (SDFHx1_ASAP7_75t_L)
    35   29.65   64.26   57.71  279.71 v place7183/Y (BUFx5_ASAP7_75t_L)

The clear's fan-out tree took about 260 ps before the carry tree started.
Commit 38e94ba moves the clear behind the adder, so it selects the product
instead of zeroing the sum, with the same results (Gram unit runs at LANES 2
to 6 and the top-level bench pass). The worst paths then moved into the
solver and the FMA's second stage, each within 12 ps.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ideal clocks)
     - 6cbfa4c
     - 38e94ba
   * - core_clk WNS / TNS
     - -35.3 ps / -93.9 ps, 16 endpoints
     - -11.5 ps / -39.3 ps, 12 endpoints
   * - smp_clk WNS
     - +236 ps
     - +300 ps
   * - hclk WNS
     - +684 ps
     - +725 ps
   * - crossing bounds (set_max_delay)
     - +58 ps
     - +80 ps
   * - utilization of the L, floorplan / placed
     - 52.0% / 54.4%
     - 52.0% / 54.4%

Worst paths at 38e94ba::

   u_solver.diagonal_next -> u_solver._3433_ (gating check)   -11.5 ps
   u_solver.diagonal_next -> u_solver.port_queue[183]          -8.7 ps
   u_solver.u_fma.add_x[20] -> u_solver.u_fma.s2_shift[0]      -7.6 ps

Coefficient ports (DR10)
------------------------

From ``build/oeq/4_place_report.txt`` at 38e94ba, slow corner, ideal clocks:
the worst coef output (coef_data[29]) has +196.6 ps against the 470 ps
budget, and coef_ready reaches the stream's queue with +44.9 ps against its
420 ps budget. The clock tree was not built yet, so the mean-arrival
reference of the budgets is not exercised here.

Elbow density (DR13)
--------------------

The same report gives the standard-cell density per 15 um bin. The elbow
(x below 0.6 W, y below 0.5 H) holds 40.6% of its free site area, under the
55% bound, with no bin above 59%. The Gram lanes spread north out of the
elbow into the north arm, next to the extractor::

      y |  density per 15 um bin, west to east (percent, '-' no free sites)
    135 |    0    -    8    -   25   47   33    6    0    0    0    -  ...
    105 |   49    -   60    -   44   52   51   49   59   56   36    -  ...
     60 |   39    -   41    -   55   57   59   56   48   44    -   53 ...
     15 |    2    -   38    -   42   58   57   58   56   21    -   42 ...

Not checked here: hold, clock tree insertion and skew, routing. Those begin
at run 003.
