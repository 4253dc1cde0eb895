===================================================
r6: the clock tree and the hold cells, diagnosed
===================================================

Run r5's database was lost with its machine, so the diagnosis starts from a
rebuild. A clean clone of commit 2d5c036 (the flow of release 1.1) was built
from an empty ``build/`` through placement (``make place``) and then through
global routing (trial t0 below). Every figure of t0 that run r4 also
recorded came out the same (the tree's trim and padding lines, setup
-244.3 ps before the tree's repair, 4,863 hold endpoints there, -97.5 ps
and -13.2 ps before the global-route repair, 127 slew and 53 fanout
violations, +1.4 ps and +15.0 ps after it), so t0 stands for r4's and r5's
stages up to global routing. The trials t1 to t6 start from t0's placement
or tree; each changes one thing, and t3 and t4 share one scan order. The
figures come from the scripts named in each table, run on the stage's
database.

The extracted figures of release 1.1 (run r5) are those of its record: a
midpoint range of 68.4 ps at SS and 48.2 ps at FF, a mean insertion delay
of 375.8 ps at SS. No routed database of this tree was available in this
diagnosis, so the split of those figures by level stands open until run
r6, which builds the new flow from the same empty ``build/``, is routed
and extracted.

The tree by level
=================

``scripts/clock_levels.sh`` walks core_clk's tree from its pin and times
every clock cell. A flop's latency is the midpoint of its early and late
rising arrival (as in ``scripts/check_physical.sh``), with func.sdc.

The tree has two parts that part at the clock pin: the gate tree, whose
sinks are the 32 clock gates (through their pads) and the SRAM clock gates,
and the register tree (``core_clk_regs``), which starts with three of the
tree builder's delay buffers to wait for the gated branches, then runs
through levels of BUFx8 and BUFx12 down to 1,456 leaf drivers with about ten
flops each. A flop sits 9 to 12 clock cells below the pin. The
1,285 ``clkload`` cells are the tree builder's dummy loads.

=========================================  ============  ============  ===========
core_clk flops, SS (t0)                    Tree          Global route  Extracted
                                           estimate      estimate      (run r5)
=========================================  ============  ============  ===========
Midpoint range                             27.3 ps       38.0 ps       68.4 ps
Mean insertion delay                       389.2 ps      409.6 ps      375.8 ps
Range of the arrival at the leaf inputs    25.0 ps       34.1 ps       not kept
Range of the leaf buffers' own delay       8.1 ps        11.2 ps       not kept
Leaf wire, mean and largest                0.3, 5.1 ps   0.9, 5.9 ps   not kept
Midpoint range at FF                       20.7 ps       30.9 ps       48.2 ps
=========================================  ============  ============  ===========

Nearly all of the range lies above the leaves: the leaf wires add under
6 ps. At global route the latest flops are those of the jacobian's three
gated branches (u_core.u_jacobian.g_leg[0] to [2], 640 flops each, leaves
at x 124 to 166 um, y 110 to 153 um, up to 430.9 ps), which the tree's
estimate had put 3 to 5 ps below the mean after padding; the earliest are
register-tree leaves in the south-east (x 140 to 210 um, y 30 to 67 um, from
392.8 ps). The branches that carry much gated-tree wire move late against
the register tree once the wires are estimated from the global route.

The clock wire model
--------------------

The tree is built and repaired with ``set_wire_rc -clock -layer M5``
(platform values, 19.3 ohm/um and 0.172 fF/um). ``scripts/clock_wires.tcl``
writes the estimated parasitics of both stages as SPEF, and
``scripts/clock_wires.py`` compares the 1,766 clock nets:

=======================================  ===============  ===============
core_clk's clock nets (t0)               Placement        Global route
=======================================  ===============  ===============
Total wire capacitance                   5,655.6 fF       7,028.1 fF
Total wire resistance                    1,282.6 kohm     2,414.3 kohm
Capacitance against placement, median    1                1.28 (10th to
of the nets with up to 16 sinks                           90th percentile
                                                          1.14 to 1.53)
=======================================  ===============  ===============

The global router gives the clock nets guides on every layer: by guide
length M1 15.3%, M2 38.4%, M3 22.8%, M4 13.8%, M5 9.3%, M6 0.4%, although
the flow asks for clock layers M4 to M7. Much of the M1 and M2 share is pin
access in the gcells of the sinks, which the guide lengths do not separate
from wire. The global-route estimate is thus 24% higher in capacitance and
1.9 times higher in resistance than the model that the tree was balanced
with, and extraction in run r5 read a lower mean than either estimate. Trial
t5 builds the tree with a clock wire of 36.3 ohm/um and 0.213 fF/um, the
ratios above applied to the M5 model (a trial edit of
``flow/clock_wire.tcl``, ``set_wire_rc -clock -resistance 0.0363
-capacitance 0.213``, not kept). Its tree has up to 13 clock cells above a
flop. On its own wire model it reads a range of 55.4 ps and a mean of
448.7 ps at SS, and setup stayed at -18.0 ps after the tree's repair; on the
flow's M5 estimate the same tree reads 50.6 ps and 404.2 ps, against t0's
27.3 ps and 389.2 ps. The heavier model makes the tree longer and less even,
and extraction points the other way (run r5's extracted mean lies below
both estimates), so t5 was stopped after the tree's repair, before global
routing.

Hold repair
===========

``scripts/hold_breakdown.sh`` counts the cells named ``hold*`` (the
resizer's names) by the pins that their chains end at and by what drives
the chain, and lists each hold endpoint under a margin with the leaf
drivers of its launching and capturing register.

The resizer's own count understates the cells. In t0 the tree's repair
reported 4,283 hold buffers and left 7,717 ``hold*`` cells, and the
global-route repair reported 39 and 5 and left 11,990 in all; its area
column (+1.4% at global route) agrees with the cells, not with the count.
The 4,328 hold buffers of release 1.1's notes are these reported counts.

What the repair works on
------------------------

Hold endpoints with negative slack at FF after the tree, before its repair
(func.sdc, placement estimate). The script's first version meant to list
the endpoints under 10 ps but passed the margin to ``find_timing_paths``
in ns, where it reads ps, and so listed those under 0.01 ps; the columns
below are those counts, and the script is fixed:

=====================================  ======  ======  ======
Kind, launching leaf                   t0      t1      t4
=====================================  ======  ======  ======
Scan input, other leaf                 2,056   620     331
Scan input, from a port                11      11      11
Flop data input, from a port           323     323     323
SRAM input                             91      91      89
All                                    2,481   1,045   754
=====================================  ======  ======  ======

No endpoint with negative slack has its launching register on the same
leaf driver: with a common clock path down to the leaf, reconvergence
pessimism removal takes the 5% derates off the shared part and the scan
path from QN (31 ps at FF) keeps its margin. Across the two parts of the
tree the common path is only the clock pin, and the derates then cost
about 23 ps at FF (5% either way of an insertion delay of about 226 ps). The scan chains were
stitched by location before the tree existed, and 7,465 of the 15,270
neighbour pairs in the core_clk chains hang on different leaves.

* t1 regroups each chain by leaf after the tree, the groups in the order of
  their mean position: 1,790 pairs on different leaves.
* t4 orders the groups by a walk of the tree that takes each node's children
  by the mean position of their flops, so that neighbouring groups part as
  deep in the tree as they can: 1,799 pairs, and 331 scan inputs with
  negative slack where t1 had 620. This is ``flow/scan_reorder.tcl``.

Each chain keeps its flops, its length, its first and its last unit, and
every synchronizer stays together and in order. The placed wire length
grows by 0.9% (legalized HPWL after the tree's repair 757,267 um against
750,788 um in t0; t1's order gave 768,766 um).

The 323 data inputs from ports are the port budgets: the inputs have a
minimum delay of 0 against the mean clock arrival, so each path needs the
skew, the hold time and the 10 ps uncertainty in delay. In shift mode
OpenSTA passes no edge through a clock gate whose test enable is held at 1
(``signoff help closing``), so the gated registers are untimed there and
the func.sdc view is the one that shows the scan paths; the flow repairs
with scan_en free (flow.sdc), which covers both.

Which cell the repair inserts
-----------------------------

The resizer inserts the one buffer with the most delay per area among the
cells it may use. The platform's ``*xp*`` dont-use pattern bars the kit's
delay cells (HB1xp67 to HB4xp67), so it took BUFx2 (R).

============================  =======  =======  =======  =======
Hold cells after the tree's   t0       t2       t4       t6
repair (instances)
============================  =======  =======  =======  =======
All                           7,717    4,102    3,351    1,864
Ending at scan inputs         5,393    1,830    1,074    834
Ending at logic inputs        1,363    1,430    1,453    670
Ending at flop data inputs    569      569      569      259
Ending at SRAM inputs         201      230      233      89
Ending at several kinds       188      40       19       10
Chains driven from ports      1,466    1,466    1,466    593
Cell                          BUFx2 R  BUFx2 R  BUFx2 R  HB4xp67 R
============================  =======  =======  =======  =======

* t2 is t1's order with the L delay cells freed just before hold repair; t3
  is t4's order with the L delay cells freed at the start of the session.
  Both still took BUFx2 (R) alone (t3: 1,950 reported, as t4): by the
  resizer's measure, delay per area, BUFx2 (R) comes before every L delay
  cell.
* t6 is t4's order with the R and L delay cells freed at the start of the
  session: the repair took HB4xp67 (R) for 1,862 cells and BUFx2 for 2, and
  no other repair used a delay cell. The chains from the ports need a third
  of the cells, as one delay cell gives the delay of several buffers.

The flow now frees the four R delay cells for the sessions that repair hold
(``flow/hold_cells.tcl``).

The checks of this diagnosis
============================

``scripts/check_clock.sh`` compares the midpoint range and the mean at SS
and the hold cells with the targets (35 ps, 375.8 ps, 2,200). On t0's
database after the tree's repair (placement estimate) its first version
printed two FAIL lines and still ended ``RESULT PASS``, because the
verdicts were set inside a pipeline; the fixed version ends ``RESULT
FAIL`` there.

Run r6: the new flow from the same empty build
==============================================

Run r6 is the clean clone of t0. After ``make place`` (15:02 to 15:41) and
t0's stages, the clone took commit 169961c (scan order, delay cells,
latency reports, the ECO's scan-input move and its 6 ps hold margin), and
``make signoff SIGNOFF_ARGS=--record`` started at 17:06; make redid the
stages from the tree on, the first whose inputs had changed. During global
routing the clone took commits d10dd7c to cbe4cda, which fix the ECO's
reading of hold slack and change no file of a stage that had run.

=======================================  ============  ============
Stage (flow's own figures)               t0            r6
=======================================  ============  ============
Tree's repair: setup WNS at SS           +19.1 ps      +19.1 ps
Tree's repair: hold WNS at FF            +9.9 ps       +10.0 ps
Hold endpoints found by the repair       4,863         1,592
Hold cells after the tree (instances)    7,717         1,864
Design area after the tree               21,763 um2    21,391 um2
Global route before repair: setup, hold  -97.5, -13.2  -87.5, +1.7
Hold endpoints under 15 ps found there   4,236         2,186
Global route repaired: setup WNS at SS   +1.4 ps       +13.3 ps
Global route repaired: hold WNS at FF    +15.0 ps      +9.4 ps
Hold cells after global route            11,990        4,044
Design area after global route           22,155 um2    21,697 um2
core_clk range and mean at SS, global    38.0, 409.6   41.4, 409.5
route estimate
=======================================  ============  ============

At global route one endpoint (u_core.u_jacobian.entry_value[907]/SI) stayed
at +9.4 ps: the second hold round found 30 endpoints under the 15 ps
margin, resized one cell and inserted none (RSZ-0064); every other endpoint
read +15.0 ps or more. With the delay cells the repair inserts a whole
HB4xp67 or nothing, so a path whose setup slack is smaller than that cell's
delay keeps its miss. The global-route repair doubled the hold cells, from
1,864 to 4,044; 996 of the scan inputs that it buffered take their data
from a flop on the same leaf driver, which the tree's repair, at its 10 ps
margin, had left alone (``scripts/hold_breakdown.sh`` on r6's global-route
database, cells by the pins they end at: scan inputs 2,856, logic inputs
796, flop data inputs 259, SRAM inputs 88).

Detailed routing and extraction
-------------------------------

Detailed routing went from 56,631 violations after the first iteration to
0 after the seventh (12,576 after the second), in 79 minutes on 12 threads
with a 40.9 GB peak. The ECO's extraction (``5_2_route.spef``) then gave the
routed tree, before the ECO, by ``scripts/clock_levels.sh``:

=========================================  ============  ============  ===========
core_clk flops, SS (run r6)                Tree          Global route  Extracted,
                                           estimate      estimate      routed
=========================================  ============  ============  ===========
Midpoint range                             27.3 ps       41.4 ps       54.9 ps
Mean insertion delay                       389.2 ps      409.5 ps      371.8 ps
Range of the arrival at the leaf inputs    25.0 ps       not kept      45.8 ps
Leaf wire, mean and largest                0.3, 5.1 ps   not kept      0.7, 6.3 ps
Ungated flops' mean                        389.6 ps      not kept      367.5 ps
Jacobian gated branches' means             384 to 386    not kept      390 to 394
Midpoint range at FF                       20.7 ps       not kept      39.4 ps
=========================================  ============  ============  ===========

From the tree's estimate to extraction the register tree comes 22 ps
earlier on average while the jacobian's three gated branches come 4 to 8 ps
later, so those branches (leaves at x 156 to 176 um, y 107 to 154 um, up to
407.7 ps) are now the late tail and register-tree leaves in the south-east
(x 134 to 158 um, y 27 to 66 um, from 352.8 ps) the early end. The clock
nets' parasitics say why (``scripts/clock_wires.py``, placement and
global-route files of t0, whose clock nets are r6's, and r6's extraction):

==========================================  ===============  ===============
Clock nets' capacitance against the         Global route     Extracted
placement estimate, median (10th to 90th)
==========================================  ===============  ===============
1,682 nets of up to 16 sinks, default rule  1.28 (1.14 to    1.03 (0.85 to
                                            1.52)            1.16)
14 nets of more sinks, default rule         1.19 (1.15 to    0.96 (0.82 to
                                            1.77)            1.07)
70 nets with the non-default rule           1.17 (1.10 to    0.77 (0.68 to
                                            1.82)            0.85)
All clock nets, total capacitance           7,028.1 fF       5,693.0 fF
                                            (5,655.6 est.)
All clock nets, total resistance            2,414.3 kohm     1,946.4 kohm
                                            (1,282.6 est.)
==========================================  ===============  ===============

The 70 nets that carry the tree builder's non-default rule (double
spacing: 52 of them in the gated trees, 8 in the register tree, 10 at the
root and its delay buffers) extract at about three quarters of the
estimated capacitance, the other clock nets within a few percent of it, and
resistance comes out 1.5 times the estimate. By part of the tree (medians
of extracted against estimated capacitance and resistance, with a one-off
run of the same parser):

========================  =====  ==========  ==========
Nets                      Nets   Cap ratio   Res ratio
========================  =====  ==========  ==========
Jacobian gated trees      234    1.09        1.63
Other gated trees         482    1.06        1.51
Register tree             964    0.99        1.79
Root and delay buffers    86     0.67        0.88
========================  =====  ==========  ==========

The jacobian's gated trees, in the dense register file, extract 9% above
their estimated capacitance and the register tree 1% below it, which agrees
with those branches moving late against the register tree. Why the whole
tree reads about 20 ps faster extracted than estimated, with about the same
total capacitance and more resistance, is not explained by these figures:
each level's cell delay reads 1 to 4 ps lower on extraction (level tables in
``reports/clock_levels_*.txt``), and the split between slew and load was not
examined. The global-route estimate is heavier than extraction on every
kind of net, so it is no better a model for the tree, which fits trial t5's
result.

Hold from global route to extraction
------------------------------------

``scripts/hold_loss.py`` compares each endpoint's hold slack at FF on r6's
global-route estimate (the stage's database routed globally again) with the
routed extraction, for the 25,988 endpoints under 60 ps in both:

=====================  =========  ======  ======  ======  =======
Kind                   Endpoints  Median  90th    99th    Largest
                                  loss    pctile  pctile
=====================  =========  ======  ======  ======  =======
Scan input             14,744     0.5     1.6     4.7     14.9
Flop data input        10,774     1.2     3.2     13.7    23.9
SRAM input             237        10.4    20.2    22.3    23.4
Output port            233        2.8     5.2     6.4     7.5
=====================  =========  ======  ======  ======  =======

With the scan order by leaf, the scan inputs lose under 5 ps in 99 cases of
100, so the 15 ps margin of the global-route repair, derived from runs r2
and r3 where scan neighbours hung on different leaves, buys little there
and costs most of the 2,180 cells that the global-route repair added. The
routed database before the ECO read hold +2.5 ps at FF
(u_core.u_jacobian.entry_value[535]/D, 19.9 ps at global route) with 5
endpoints under 10 ps, and setup +22.0 ps at SS.

The ECO on r6's routed database
-------------------------------

The ECO's repair found 15 slew violations (15 buffers on 16 nets), moved no
scan input (none was left under the hold margin on a driver's side), and
with its 6 ps margin found 1 hold endpoint and inserted 1 hold cell; its
estimate then read setup +22.0 ps and hold +7.0 ps, with 39 nets to route.
The routing session stopped with DRT-1231 at
u_core.u_jacobian.entry_value[1908]/SI, a flop at (182.95, 141.21) um in
orientation MX whose SI net (_008903_) kept its wires: the ECO did not
change that net, and no cell that the ECO added lies within 4 um. The pin
has one access point stored in both the routed database and the ECO's
placed one, so the router's own pin access in the ECO session finds none
where the full route found one. ``flow/eco_route.sh`` started a second
session that routes that net again.
The second session routed the 39 nets and that pin's net with no violation
left (17 after the fourth iteration, 0 after the fifth); the router routed
133 of the 126,916 kept nets again.

What lies over the DRT-1231 pin
-------------------------------

``scripts/pin_access.tcl`` on r6's routed and ECO-placed databases, and
``scripts/def_window.py`` on both written as DEF, around the pin:

* The cell is SDFHx1 (L) in orientation MX at (182.952, 141.210) um. Its SI
  pin has three M1 shapes and one M2 shape inside the cell (183.419 to
  183.542 um in x, 141.354 to 141.372 in y), joined by a V1 of the cell.
  Pin access gave it one preferred access point, on M1 at
  (183.465, 141.327) um. Both databases read the same; the 27 instances
  within 1.5 um and one row are the same in both, none of them added by
  the ECO.
* The full route did not use that access point: net _008903_ comes down
  from M4 at x 183.501 um through a VIA34 and a VIA23 onto the pin's own
  M2 shape at (183.501, 141.363) um.
* Other nets cross the pin on M3, the layer above its M2 shape: net17659
  runs vertically at x 183.465 um from 141.129 to 141.903 um, straight over
  the access point, and _109805_ at x 183.429 um, so that of the M3 tracks
  over the pin's M2 shape (183.429, 183.465 and 183.501 um) only the net's
  own is free. On M2, net18526 runs at y 141.255 um, 72 nm south of the
  access point, and _017962_ ends at (183.357, 141.363) um, 62 nm west of
  the M2 shape.
* The ECO session stopped 40% into the first iteration, with 230 markers
  in the design, when a worker took up the kept net _008903_. The one
  access point lies under another net's M3 wire and between other nets'
  M2 ends, so a worker that must reach the pin through that point, with
  its neighbours kept, may find no legal via there; why the router, which
  found the access point in its pin-access step, reports none in the
  worker was not traced in its source. The second session, with the
  net's wires removed first, routed it.

The final stage
---------------

The final stage's own report on the extracted database reads setup
+20.6 ps at SS and hold +3.7 ps at FF, at u_core.u_jacobian.entry_value[855]/SI
(then [1288]/SI at +4.9 ps and [1754]/SI at +5.7 ps). The routed database
before the ECO had no scan input under 7 ps. Each of the three SI nets
(_000692_, _007276_, _007945_, the last the same net as in run r5) is a QN
net that the ECO's slew repair split, and each scan input stayed on the
driver's side: the move behind the split takes only scan inputs under the
10 ps hold margin at the time of the repair, when the split nets have no
wires yet, and these read more than that then. So the move did not serve
its purpose on this database; moving every scan input off a split's
driver side, whatever its slack then, is the change it points to (the
scan input is timed for shift only, at 5 ns). Design area 21,700 um2.

core_clk on the final database (reports/clock_levels_final.txt, drawn in
doc/pictures/clock_tree.png): midpoints
352.9 to 409.1 ps at SS, a range of 56.2 ps and a mean of 372.1 ps; at FF
204.8 to 245.0 ps, a range of 40.1 ps and a mean of 219.4 ps. Hold cells:
4,044 from the tree and global route and 1 from the ECO.

Where run r6 stands
===================

``make signoff`` went on from the final stage into the own checks.
``scripts/check_physical.sh`` passed (utilization 61.2%, SLVT 5.8% of cells,
every port register within 30 ps of its clock's mean, 24 accumulator loops
with a worst setup slack of 76.1 ps). ``scripts/check_clock.sh`` failed, as
it should on these figures: range 56.2 ps against 35 (FAIL), mean 372.1 ps
against 375.8 (PASS), 4,045 hold cells against 2,200 (FAIL); placed cells
by kind logic 119,355, clock 3,076, hold 4,045, slew 1,028 and 6 macros,
127,510 without fill, taps and end caps. The views, the scan, latency and
reset checks and the sign-off run had not finished when this record was
written, and their verdicts are not part of it. Against the
targets of release 1.2, on the flow's own figures:

=======================================  ===========  ===========  ==========
Figure                                   Run r5       Run r6       Target
=======================================  ===========  ===========  ==========
core_clk midpoint range at SS            68.4 ps      56.2 ps      35 ps
core_clk midpoint range at FF            48.2 ps      40.1 ps      reported
Mean insertion delay at SS               375.8 ps     372.1 ps     375.8 ps
Hold cells, tree to ECO (instances)      about        4,045        2,200
                                         12,000 (t0:
                                         11,990 to
                                         global
                                         route)
Hold slack at FF (flow's report)         +3.7 ps      +3.7 ps      +5 ps
Setup slack at SS (flow's report)        +23.5 ps     +20.6 ps     >= 0
=======================================  ===========  ===========  ==========

Open after run r6, each with the evidence above: the tree's range (the
jacobian's gated trees against the register tree), the global-route hold
margin (the scan inputs' loss is under 5 ps in 99 of 100 cases), the
ECO's scan inputs on split nets, the DRT-1231 stop, and the sign-off run
itself with power and the views. Release 1.2 is not signed off.
