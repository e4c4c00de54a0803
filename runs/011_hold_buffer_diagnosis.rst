Run 011: where release 1.0's hold buffers come from
===================================================

Release 1.0 (run 010) carries 14,366 hold buffers in its final database,
21% of its 67,697 standard cells, against 50,070 cells at synthesis. This
run counts them by stage and endpoint and reads the hold of the scan links
without them, on run 010's own database and extraction. Nothing was rebuilt.

Command, on run 010's build folder (``-o finish`` keeps make from
rebuilding it)::

   make hold-census BUILD_DIR=<run 010>/oeq -o finish THREADS=2

``flow/checks/hold_census.tcl`` assigns each hold buffer to the first stage
database that holds it, follows it through any further hold buffers to the
pins that it serves, and counts it as a scan link's buffer if any of those
is a scan input. It then times every link of ``scan_chains.txt`` in func and
shift mode: extracted as built, estimated by placement as built, and
estimated with the link's hold buffers taken out.

Hold buffers by stage and endpoint
----------------------------------

::

   stage           scan SI functional D  macro input  output port        other    total
   tree              10041          368          858            0         1248    12515
   shift               200          477            1            1          842     1521
   route_func          197            5            1            0           57      260
   route_shift           1            0            0            0           12       13
   route_capture         1            0            0            0           56       57
   all               10440          850          860            1         2215    14366

The tree stage's repair runs in func mode with both corners loaded, and it put
in 87% of all hold buffers; 10,041 of them sit on scan links. The stage
found 9,006 endpoints under its 25 ps margin, while its worst hold before
repair was only -36.6 ps. Of the tree stage's scan link buffers, 2,192 sit
on a flop's QN net ahead of both the next flop's SI and the flop's own
output inverter, so they also delay functional paths.

Scan links without their buffers
--------------------------------

Func mode, slack in ps, worst of both corners (shift mode gives the same
rows within 2.5 ps, plus 16 port links)::

   leaves   buffered   links    extracted min/median   unbuffered min/median     <0    <10    <15
   across   no           487       19.8 / 33.0            25.0 / 31.6             0      0      0
   across   yes         4109       18.8 / 33.4           -20.0 / 12.6           449   1646   2455
   within   no           332       23.2 / 29.4            25.0 / 29.6             0      0      0
   within   yes         2559       22.5 / 32.4            14.1 / 18.6             0      0     52

Of the 7,487 links, 4,596 join flops on different leaves. Without its
buffers, no link within a leaf is below 14.1 ps, and 449 links across
leaves are below zero. As built, every link has at least 18.8 ps once
extracted.

One link within a leaf at the fast corner, buffers taken out
(``u_capture_writer.ref_wdata0[125]`` to ``[126]``, leaf
``u_core_clock_leaf_2``)::

   launch clock at CLK       176.7   (early derate 0.95)
   clock-to-QN               +29.0   data arrival 205.8
   capture clock at CLK      203.5   (late derate 1.05)
   uncertainty                +8.0
   pessimism removal         -26.5   common path to the leaf
   library hold time          +5.5   data required 190.5
   slack                      15.3

The derates open 26.8 ps between the two arrivals of one leaf, and the
pessimism removal gives back 26.5 of it. One link across leaves
(``ref_wdata0[96]`` on ``u_core_clock_leaf_3`` to ``band0_history[95]`` on
``u_core_clock_leaf_18``, behind the gate ``u_capture_writer._1081_``) shares
only the trunk: capture arrives 29.9 ps after launch, pessimism removal gives
back 12.1, and the slack is -1.0 ps.

Candidates
----------

* SI hold arc without a condition. Read in the SS and FF Liberty of
  SDFHx1: the SI pin has hold arcs with ``when : "(D * SE)"`` and
  ``"(!D * SE)"`` and a third with no condition, so case analysis of scan_en
  at 0 does not remove the check. The func repair at the tree stage therefore
  buffered 10,041 scan links that func mode never uses. In. The links must
  still meet hold in shift mode, and sign-off times them in func mode too, on
  the same tree.
* The tree stage's 25 ps margin. Every link within a leaf has 14.1 ps or more
  without buffers, so all 2,559 buffered ones were buffered for the margin
  alone. The route stage repairs hold again in each mode, on placement
  parasitics, after the tree stage. Extracted less estimated hold of the
  links as built: median -0.1 ps, 1% below -7.5 ps, 22 of 7,487 below
  -10 ps, worst -16.1 ps (func) and -39.0 ps (shift, a port link). The eco
  stage's Vt swaps then repair hold misses on the extraction. In.
* Chain order. 4,596 of 7,487 links (61%) cross leaves, and they hold every
  link that is short of zero. In.
* Pessimism removal in the repair's timer. The flow's sessions report
  ``sta::crpr_enabled`` as 1, and the sample above shows the common path
  removed as sign-off removes it. Out.

The fixes and their trial at the tree stage are in runs/012.
