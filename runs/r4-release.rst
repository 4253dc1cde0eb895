=====================================================
r4: release run with the padded tree and GRT repairs
=====================================================

Run r4 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone and an
empty ``build/``, on a new machine (run r3's build was lost with the old
one). The RTL is that of the freeze (commit f23d3ea, unchanged). Against run
r3 it adds the second slew repair and the slew guard at global route (commit
417cabc), the delay pads ahead of early clock gates (commit 5b4fdfe), and,
after a first pass that was stopped, a second hold round at global route
with a 15 ps margin (commit 4bd7c1b).

The first pass started at 19:24 on commit 5b4fdfe. Before its sign-off step
began, the clone took commit cb32f7c, which changes the bench only (the
single-IGBT steps move into the fpcorner run, so that the bench stays at 12
runs); no flow file differs between the two. The pass was stopped in
detailed routing (below), the clone took commit 4bd7c1b, and the same
``make signoff`` call went on from the global-route stage, the first whose
inputs had changed. Every stage up to the tree's repair is therefore that of
the first pass, and every later one that of commit 4bd7c1b.

First pass: the tree and global route
=====================================

The tree padded 40 gates with BUFx12 delay buffers, those of the leg-state,
jacobian and buffer-entry branches and two tables, from 40.2 ps below the
core_clk mean down to 11.0 ps. The tree's repair then read, on placement
parasitics: setup TNS -72,327 ps over 2,063 endpoints before repair, +19.1 ps
and TNS 0 after, with 152 buffers and 2,036 cells resized; hold +9.9 ps at
FF after 4,283 hold buffers on 4,863 endpoints. That is the result that the
padding gave on r2's placement as a script (r3's record).

Global routing had no overflow. Before repair it read -97.5 ps of setup
(TNS -18,480 ps) and -13.2 ps of hold, against -117.6 and -11.2 ps in r3.
The first slew and fanout pass found 127 slew and 53 fanout violations (271
buffers on 170 nets, 11 cells resized), the second pass after the split 61
slew violations (105 buffers on 54 nets, 55 resized); none was left, so the
guard passed. Setup repair worked on 1,581 endpoints and ended with
RSZ-0062. Hold repair found 479 endpoints, inserted one buffer and stopped
with RSZ-0064, "unable to repair all hold checks within margin". After the
reroute the stage read:

==========================================================  ===========
Worst endpoint after global route, first pass               Slack (ps)
==========================================================  ===========
Setup at SS, u_core.u_evaluator.g_accumulator[0]            +1.2
.u_accumulator.aligned[34]/D
Hold at FF, u_core.u_jacobian.entry_value[1683]/SI          +6.8
==========================================================  ===========

Both are under their margins (15 and 10 ps). Run r3 had lost 12.6 ps of hold
at a scan input from global route to the routed database, so this start
would likely have ended with hold misses at FF.

The repair's own iteration figures disagree with the estimate after the
reroute: the setup repair's last row read 14.99 ps and the stage +1.2 ps; the
hold repair started from -13.2 ps and, after one buffer, read +6.8 ps. The
repair works on the incremental estimate, in which the changed nets are not
yet rerouted. On the stage's database, a new global route read setup -4.7
ps and hold +2.7 ps (+14.4 ps at the scan input above), and
``repair_timing -hold`` with the 10 ps margin then inserted 75 buffers on 75
endpoints and reached +10.0 ps, with setup unchanged at -4.7 ps. The
estimate at global route thus moves by several picoseconds between reroutes
of the same placement, and the hold repair does its work only on an estimate
taken after the reroute.

Detailed routing had reached 90% of its first iteration (34,905 violations,
35.6 GB, 16 minutes) when the pass was stopped. Commit 4bd7c1b then repairs
hold at global route a second time after the reroute, on its new estimate,
and keeps 15 ps of hold margin there (the routed hold losses at the worst
endpoint were 14.5 ps in r2 and 12.6 ps in r3; specification, repair
margins).

Second pass: global route
=========================

The stage started from the same tree database, so everything up to the
setup repair repeated the first pass exactly (-97.5 ps and -13.2 ps before
repair, the same slew and fanout counts). With the 15 ps margin, hold repair
found 4,236 endpoints, inserted 39 buffers and again stopped with RSZ-0064.
After the reroute it read +12.4 ps; the second round found 17 endpoints
under the margin, inserted 5 buffers and reached +15.0 ps. Setup stayed at
+1.4 ps, at the same accumulator endpoint
(u_core.u_evaluator.g_accumulator[0].u_accumulator.aligned[34]/D), under its
15 ps margin; no pin was over the slew limit, and design area went from
21,763 um2 after the tree to 22,155 um2 (63% of the core). Routing started
from there: the setup margin is not met, but r3 gained 9.1 ps of setup from
global route to the routed database (+12.1 to +21.2 ps), and no setup
endpoint was negative.

The slew guard of global route (commit 417cabc) passed in both passes, as no
pin was over. To see it fail once, its lines ran on the global-route
database of OpenROAD-flow-scripts' gcd example for ASAP7 with the slew
limit set to 5 ps: it listed the violators and stopped with "grt: 1143 pins
over their slew limit after repair".

Detailed routing and the final stage
====================================

Detailed routing went from 57,230 violations after the first iteration to 0
after the ninth (12,551, 10,374, 511, 50, 5, 4, 4, 0), in 69 minutes on 12
threads with a 42.1 GB peak, for 926,712 um of wire and 1,591,263 vias. The
final stage's own report on the extracted database read setup +23.5 ps at SS
and hold +1.8 ps at FF (u_core.u_jacobian.entry_value[164]/D), TNS 0, and
listed no slew, capacitance or fanout violator.

=============================  ==========  ==========  ==========  ===========
Stage (flow's own figures)     Setup WNS   Setup TNS   Hold WNS    Notes
                               SS (ps)     SS (ps)     FF (ps)
=============================  ==========  ==========  ==========  ===========
Tree, before repair            -244.3      -72,327                 placement RC
Tree, repaired                 +19.1       0           +9.9        4,283 hold
                                                                   buffers
Global route, before repair    -97.5       -18,480     -13.2
Global route, repaired         +1.4        0           +15.0       44 hold
                                                                   buffers
Routed, extracted              +23.5       0           +1.8        no slew
                                                                   violator
=============================  ==========  ==========  ==========  ===========

Hold lost 13.2 ps from the global-route estimate to the routed database at
its worst endpoint, close to the 12.6 and 14.5 ps of r3 and r2 from which the
15 ps margin was set; without that margin and the second round it would
have ended below zero. Setup gained 22.1 ps, more than r3's 9.1 ps.

The clock tree on the final database (``scripts/check_physical.sh``):

=========================================  ============  ============
core_clk flops                             r3            r4
=========================================  ============  ============
Spread at SS (early min to late max)       143.4 ps      121.1 ps
Range of the midpoints at SS               91.9 ps       68.4 ps
Spread at FF                               90.0 ps       77.6 ps
Mean of the midpoints at SS                not kept      375.7 ps
Hold buffers, tree and global route        5,472         4,327
=========================================  ============  ============

The pads work on the tree's own estimate after placement, where they took
the late arrivals' spread from 74.8 to 30.0 ps on r2's placement (r3's
record). Less of that gain is left on the routed database; why was not
analysed.

Sign-off
========

``make signoff`` then ran the own checks (physical, views, scan, latency and
reset_x, all PASS) and ``signoff run signoff/tse_engine.toml -j 6 --record``
(47 minutes)::

    FAIL  electrical   13 of 14 items passed, 587 s
            fail pending/*: nothing fails under the pending row tse_engine:electrical: remove the row
    FAIL  slack        33 of 34 items passed, 590 s
            fail pending/*: nothing fails under the pending row tse_engine:slack: remove the row
    PASS  power        4 of 4 items passed, 1222 s
    PASS  ir           2 of 2 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  mutants      2 of 2 items passed, 1934 s
    SIGNOFF FAIL tse_engine (not signed off): 25 passed; failed: slack, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every item of every check passed; slack and electrical failed only on run
r2's pending rows, under which nothing failed any more. The rows were removed
(commit 03c6fe0). The figures of the run are in ``runs/signoff.csv``.

On commit 03c6fe0 and the same build, ``signoff run
signoff/tse_engine.toml --release -j 8`` (47 minutes) applied the release
bars and compared its figures with that record::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tse_engine: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults

Lock had nothing to compare in the clone, as the specification's lock is
not part of the project; ``signoff lock`` passes in the working checkout.

=====================================  ===============  ===============
Figure (sign-off)                      r2               r4
=====================================  ===============  ===============
Setup WNS at SS                        +9.0 ps          +23.5 ps
Hold WNS at FF, func and shift         -5.1 ps, 16      +1.8 ps
Hold WNS at TT / SS                    not kept         +16.2 / +30.8 ps
Worst slew (SS, TT, FF)                16 pins over     297.3, 291.8,
                                       at FF            301.5 ps
Power, sustained workload at TT        41.0 mW          41.2 mW
Static drop, VDD and VSS at TT         0.59%, 0.38%     0.61%, 0.48%
Accumulator loops, worst setup at SS   +129.8 ps        +105.2 ps
Placed cells                           130,858          135,386
Utilization                            61.5%            62.5%
SLVT share of cells                    7.0%             5.9%
Routed wire                            917,537 um       926,712 um
Mutants caught                         29 of 30         30 of 30
=====================================  ===============  ===============

The worst drop on VDD (4.29 mV) is again under the clock buffer
clkbuf_3_0_0_core_clk_regs at (48.7, 46.2) um, and on VSS (3.33 mV) under
the pad buffer padbuf_1924157 at (34.3, 44.3) um. doc/pictures/ir_vdd.png
is redrawn from this run's voltage file by ``scripts/ir_map_png.py``.

Hand-off views
==============

``make views`` (part of ``make signoff``) wrote every view from the final
database and read each back; all passed. The abstract LEF has the
database's 703 pins and 745 shapes, each on its layer and position. The
timing models were compared with the block's own timing at the same corner,
at the four interfaces (model minus block, in ps):

======================  ============================  ===========  ===========
Interface, port         Figure                        SS           FF
======================  ============================  ===========  ===========
events, evt_in_ready    clock to output, rise / fall  +0.6 / +0.5  +0.3 / +0.3
results,                clock to output, rise / fall  +1.5 / +1.2  +0.7 / +0.7
res_out_data[36]
trace,                  clock to output, rise / fall  +1.1 / +0.9  +0.5 / +0.5
trc_out_data[54]
ring, ring_out_valid    clock to output, rise / fall  +1.4 / +1.2  +0.7 / +0.6
inputs: evt_in_valid,   setup and hold, rise and      0.0          0.0
res_out_ready,          fall
trc_in_data[97],
ring_in_valid
======================  ============================  ===========  ===========

All 24 figures of each corner are within the 2 ps limit. The loop report
(views/loops.txt) has 24 loops, none with an exception; four of its rows::

    loop           startpoint                                     endpoint                                        slack_ps  exception
    acc0 entry0    u_core.u_evaluator.u_buffer.entry[1222]/QN     u_core.u_evaluator.u_buffer.entry[1252]/D          143.2  none
    acc0 entry5    u_core.u_evaluator.u_buffer.entry[896]/QN      u_core.u_evaluator.u_buffer.entry[924]/D           134.4  none
    acc2a entry2   u_core.u_evaluator.u_buffer.entry[1112]/QN     u_core.u_evaluator.u_buffer.entry[1136]/D          105.2  none
    acc2b entry14  u_core.u_evaluator.u_buffer.entry[344]/QN      u_core.u_evaluator.u_buffer.entry[381]/D           216.8  none

The worst loop is acc2a entry2 at +105.2 ps at SS.

Worst paths
===========

- Setup at SS, +23.5 ps: u_core.u_solver.g_lane[0].u_lane.direct_b to the
  FMA's stage1_carry[34], inside the solver lane.
- Hold at FF, +1.8 ps (both modes): u_core.nw_data[100] to
  u_core.u_jacobian.entry_value[164]/D; at TT the worst is a scan input
  (+16.2 ps) and at SS a scan port path (scan_in[3] to cfg_y[939]/SI,
  +30.8 ps).
- Slew, 301.5 ps at FF at _183218_/A1, 18.5 ps under the limit.

The hold at FF is the thinnest margin of the release. A change that moves the
jacobian's write path needs the ECO, whose routing of changed nets does not
yet converge.

Post-route ECO on a small design
================================

The ECO's routing stall of r2's database (3 shorts between new and kept
nets, oscillating) suggested a second pass that releases the nets named in
the router's markers, with their guides restored from the full route. This
was tried on OpenROAD-flow-scripts' gcd example for ASAP7: 20 BUFx2 inserted
on its routed database with every other cell locked, the changed nets
rerouted alone. The first pass ended at 14 markers after 20 iterations
(21 after the first, 4 for a dozen iterations, then 14 end-of-line markers on
M2). Releasing the 8 kept nets named in them, with their saved guides,
left 14 markers after 10 more iterations. The second pass is therefore not in
the flow; r4 needed no ECO.
