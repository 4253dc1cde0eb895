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
