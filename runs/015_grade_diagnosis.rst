Run 015: release 1.1's layout at the 1.2 GHz grade, and the grade at placement and the tree stage
===================================================================================================

What ran
--------

Two parts, both in build folders of their own.

* Diagnosis. ``flow/checks/setup_diagnosis.tcl`` (as of 10a2743, before the
  reset synchronizers got a unit of their own) read run 014's final
  database and its extraction (``6_final.odb``, ``6_final.spef`` of the clone
  at a1a00ce) with the constraints of 9bf0351, which time core_clk at
  833.333 ps and are otherwise those of release 1.1. One session in func
  mode and one in capture mode, extraction read ahead of the SDC. ``make
  setup-diagnosis DIAGNOSIS_ODB=... DIAGNOSIS_SPEF=...`` runs the same script.
* The grade itself. The flow at 9bf0351 (synthesis target 833 ps) ran
  ``make place`` in an empty folder, and the tree stage of f99b8e1 with
  ``BACKEND_THREADS=6`` on that placement. The tree stage is that of the
  rules in runs/016.

Release 1.1's layout at 833.333 ps
----------------------------------

At SS with OCV and uncertainty, 991 of 25,760 endpoints are under zero in
func mode (total -33.4 ns) and 979 in capture mode (-33.2 ns). The worst is
-76.2 ps in both. The classes within 50 ps of failing, func mode (capture
mode gives the same rows within a few endpoints):

.. list-table::
   :header-rows: 1

   * - launch -> capture
     - endpoints
     - worst (ps)
     - TNS (ns)
     - under -50 ps
   * - solver FMA -> solver FMA
     - 115
     - -76.2
     - -4.16
     - 34
   * - solver control -> solver FMA
     - 158
     - -75.3
     - -6.81
     - 66
   * - extractor NCO -> extractor mixer
     - 67
     - -68.2
     - -1.58
     - 17
   * - gram lanes -> gram lanes
     - 291
     - -67.8
     - -6.86
     - 43
   * - solver control -> solver control
     - 225
     - -65.5
     - -6.50
     - 25
   * - gram control -> gram control
     - 36
     - -63.5
     - -0.37
     - 3
   * - extractor decimator -> extractor decimator
     - 67
     - -63.0
     - -1.08
     - 8
   * - core control -> extractor mixer, gram control
     - 66
     - -57.7
     - -1.34
     - 4
   * - extractor NCO, mixer, decimator, control (other pairs)
     - 167
     - -66.6
     - -2.73
     - 6
   * - port (coef_ready) -> coefficient stream
     - 65
     - -42.4
     - -1.68
     - 0
   * - reset synchronizers -> gram control
     - 21
     - -33.0
     - -0.25
     - 0
   * - gram control, FP convert
     - 44
     - -25.9
     - -0.06
     - 0

No SRAM read or write, no crossing between clocks, and no path of the
capture writer, the sequencer or the FIFOs comes within 50 ps of failing.
The report's "other" row is the reset synchronizers (the only flops outside
the named units); the script names them since.

The worst 20 paths all end in the solver's FMA save one (the NCO to the
mixer). Read stage by stage:

.. list-table::
   :header-rows: 1

   * - paths
     - slack (ps)
     - cells on the path
     - of them placement buffers
     - SLVT / LVT / RVT
     - largest fanout
     - routed length (um)
   * - FMA alignment to result (``s2_shift[1]`` to ``result[*]``), 7
     - -72.3 to -68.0
     - 19 to 21
     - 3 to 4
     - 6-10 / 2-3 / 8-10
     - 36 (``s2_shift[1]``)
     - 137 to 172
   * - operands into the FMA's adder (``op_b[30]``, ``op_chain`` to ``add_x``, ``add_y``), 10
     - -75.3 to -67.8
     - 20 to 23
     - 3 to 8
     - 7-17 / 1-7 / 4-11
     - 8 to 28
     - 114 to 242
   * - FMA adder to alignment (``add_y`` to ``s2_shift``), 2
     - -76.2, -68.0
     - 20, 21
     - 4, 5
     - 3-6 / 6-7 / 8-11
     - 5, 6
     - 160, 170
   * - NCO to mixer (``cosine_two[0]`` to ``product_sum_q[49]``), 1
     - -68.2
     - 15
     - 1
     - 0 / 2 / 13
     - 30
     - 92

None starts at a macro. The late clock arrival at the launching flops is
299.6 to 318.1 ps and the early one at the capturing flops 256.8 to 266.1 ps,
both at SS and before pessimism removal.

Vt swaps alone
--------------

The eco stage's Vt step of 7fcc89d (``ECO_STEP=vt``, func mode, 20 passes
to 10 ps past zero) ran on run 014's routed database and extraction with
the same constraints. It made 2,510 swaps and left::

   slow   setup  core_clk        -52.9      -1269.6       56

against -76.2 ps and 991 failing endpoints before, with 76 paths still under
10 ps after its last four passes (which kept 9 to 11 swaps each). Vt takes
most of the failing endpoints back, but not the worst. Which classes the 56
endpoints left belong to was not read.

Causes and fixes
----------------

* Vt. Every worst path carries 4 to 13 RVT cells, and the NCO to mixer path
  has no SLVT cell at all, with SLVT at 9.9% of the cells against the 35%
  allowed. Release 1.1 was synthesized and repaired for 941 ps, so its
  repairs stopped once that period was met.
* Logic depth. The FMA's stages hold 19 to 23 cells. That is the netlist
  synthesized for 941 ps; resynthesis for the grade's period comes first,
  and a further FMA stage in the RTL only if the grade still misses after
  the tree stage.
* Fanout and placement. The alignment's shift amount drives 36 pins and the
  paths cross 114 to 242 um of wire with up to eight placement buffers. The
  solver and its FMA sit together, so no macro or floorplan change is
  called for by these paths.
* The coefficient stream's ready input keeps the specification's 420 ps of
  input delay, so its internal budget shrinks from 521 to 413 ps at the
  grade. It is 42 ps short on release 1.1's layout, which resynthesis and
  the repairs must cover.
* Clock. No useful skew is used. With the grade met after the tree stage
  (below), none was tried.

The grade at placement and the tree stage
-----------------------------------------

Synthesis for 833 ps and the placement repair (to 30 ps past zero) gave,
at SS on placement estimates with ideal clocks::

   clock          wns_ps       tns_ps  failing
   core_clk        -26.1      -1565.6      184

with 10.9% SLVT among the placed cells (6.2% for release 1.1's placement).
The repair ended with RSZ-0062 after 5,036 resizes, 4,790 of them Vt swaps.
The worst paths at placement are in the FMA (``s2_shift[0]`` to
``result[4]``, -26.1 ps), the solver's control (``phase[0]`` to
``current[10]``, -24.2 ps) and a gram lane (-23.8 ps).

The tree stage, with the trees built, scan flops, clock gates, OCV and
uncertainty in, repaired setup to::

   slow   setup  core_clk          6.9          0.0        0

and inserted 1,225 hold buffers (run 014's tree stage 1,172). core_clk's
latest sink arrives at 341.6 ps and its skew is 40.1 ps at SS on placement
estimates (run 014's tree stage 341.2 and 37.5 ps). The grade is within 5%
of the period before routing, so it goes on to the full flow (runs/017).

Not run
-------

No useful-skew trial and no RTL change were made. The diagnosis read the
slow corner only, as it concerns setup.
