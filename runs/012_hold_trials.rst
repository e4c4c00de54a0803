Run 012: hold repair trials at the tree stage
=============================================

Two trials of the fixes from runs/011, each from run 010's own placement
(``4_place.odb`` and its ``scan_chains.txt``, copied into a scratch build
folder as ``scan_chains_placed.txt``), through the tree and shift stages::

   make shift BUILD_DIR=<trial>/oeq PLACE_ODB=<trial>/oeq/4_place.odb CTS_AFTER= BACKEND_THREADS=6   # trial A
   make shift BUILD_DIR=<trial>/oeq PLACE_ODB=<trial>/oeq/4_place.odb CTS_AFTER= BACKEND_THREADS=8   # trial B

Both trials carry the same three changes:

* The func repair at the tree stage (and the route stage's func and capture
  repairs; runs/013 gives why capture was taken back out) leaves the scan
  inputs to the shift mode. Before the repair,
  the flow checks that case analysis holds every SDFH's SE at 0 and stops if
  one is not, then sets a hold false path to the 7,503 SI pins in that
  session only. The sign-off constraints are unchanged, so sign-off still
  times every link in every mode.
* Once the tree is built, each domain's run of a chain is ordered leaf by
  leaf (``order_chains_by_leaf`` in ``flow/chains.tcl``). The first and last
  flop of each run stay, so the lockup latches, ports and chain lengths do
  not change, and a synchronizer's first stage still shifts into its second.
  6,647 scan inputs were joined again, and the links across leaves fell from
  4,596 to 709.
* The tree and shift stages repair hold to 10 ps instead of 25.

Trial A used the resizer's usual hold buffers. Trial B also frees the delay
cells HB1xp67 to HB4xp67 for hold repair alone (``repair_hold`` in
``flow/platform.tcl``). The pattern ``*xp*`` bars them with the platform's
weak cells. A separate probe on trial A's shift database, with them freed,
inserted HB4xp67 RVT only: 655 cells for 723 endpoints at a 14 ps margin.

Results
-------

Hold buffers by the pins that they serve, counted on each trial's shift
database with the census of runs/011 (run 010's figures are from its final
database, by the stage that inserted them)::

                              run 010   trial A   trial B
   tree stage   scan SI         10041         0         0
                functional D      368       229        47
                macro input       858       695        73
                other            1248      2038      1052
                total           12515      2962      1172
   shift stage  total            1521      1206       586
   tree and shift                14036      4168      1758

Tree stage, func mode after repair (placement parasitics)::

                              run 010   trial A   trial B
   setup, SS, core_clk       +30.4 ps  +30.0 ps  +30.0 ps
   hold endpoints repaired       9006      1337      1337
   worst hold after repair,
     in the repair's view    +17.3 ps  +10.0 ps  +10.1 ps
   design area                  22164     21469     21372 um2
   clock-path slew, worst     72.9 ps   72.9 ps   72.9 ps

With the exception lifted again, each trial's func report at the fast
corner shows 93 endpoints under zero (worst -19.7 ps, hclk), and the worst
paths in its ``5_cts_paths_fast.rpt`` all end on SI pins: the links that the
func repair now leaves to the shift stage. The shift stage then brings every shift-mode
endpoint to +9.2 ps or more at FF in both trials. Shift-mode setup at SS is
+30.7 ps (run 010: +160.5 ps); the shift stage's setup repair took it there
from below its 30 ps margin. In the trials, "other" is mostly the input of a
flop's output inverter (1,156 in trial A): with the scan input apart, a
buffer ahead of a QN net now serves only the functional path behind the
inverter.

The core_clk and smp_clk trees are those of run 010, since the changes come
after the tree. The hclk mux and its port buffer now stand beside the hclk
port, and hclk's mean arrival at SS rose from 209.2 ps to 219.4 ps, with a
skew of 42.8 ps against 43.8 ps.

Decision
--------

Trial B's changes go into the rebuild of runs/013, with the route stage's
margin also at 10 ps. The trials ran on 6 and 8 threads, the rebuild runs on
14, so its figures will differ a little. Not run in the trials: the route
stage, the eco and sign-off.
