=========================================
Run r7: release 1.2's run and trial t7
=========================================

Run r7 is one ``make signoff SIGNOFF_ARGS=--record`` from an empty
``build/`` in a clean clone of commit b1c6c1d, started at 21:55 on
2026-12-24 with the Makefile's thread counts (4 threads to placement, 8 from
the tree on, 12 in detailed routing). Against run r6 it changes two things,
both from r6's record:

* The ECO moves every scan input that a slew split leaves on its driver's
  side behind the new buffer, whatever its slack at the time of the repair
  (``flow/eco.tcl``). In r6 the move took only scan inputs under 10 ps, and
  three others ended at +3.7 to +5.7 ps of hold at FF once the split nets
  were routed.
* The hold margin of the global-route repair is 10 ps instead of 15 ps
  (``flow/config.mk``, specification, repair margins). From the
  global-route estimate to extraction, r6's scan inputs lost 4.7 ps at the
  99th percentile, and ``scripts/hold_loss.py`` on r6's two slack files
  counts the endpoints that each margin would have left under 5 ps after
  routing:

  ============  ==================================
  Margin        Endpoints under 5 ps after routing
  ============  ==================================
  15 ps         1 (a data input)
  12 ps         1
  10 ps         1
  8 ps          1
  6 ps          67 (63 scan inputs, 4 data inputs)
  ============  ==================================

  The estimate takes each endpoint at or under 15 ps as sitting at the
  margin and losing what it lost in r6; it does not see that fewer buffers
  change the neighbours' parasitics.

The clock tree is release 1.1's, as in r6.

Trial t7: the pads judged again on the global-route estimate
=============================================================

In r6 the jacobian's three gated branches moved 25 to 29 ps late against
the ungated flops from the tree's estimate to extraction, and already 12
to 16 ps at global route. Trial t7 (a trial edit of ``flow/cts.tcl``, not
kept) routed the placed tree globally inside the tree stage, once the pads
were in, and ran the stage's delay-buffer trim again on global-route
parasitics, over the pads (``padbuf_*``) as well as the tree builder's delay
buffers, with the reroute kept incremental around each removal. It started
from r6's placement (the same stages as r7's) on 4 threads beside r7.

On the global-route estimate before the trim, core_clk's flops read a range
of 42.7 ps and a mean of 409.7 ps at SS, with the jacobian's branches at
means of 425.9, 420.5 and 418.1 ps against 407.2 ps for the ungated flops.
The trim removed two pads, padbuf_1324151 and padbuf_1424152 ahead of the
evaluator buffer's entry gates 15 and 5 (64 flops each, 14.9 and 13.5 ps above
the mean), and none ahead of the jacobian's gates; the range stayed at
42.7 ps and the mean went to 409.5 ps. A one-off session on t7's tree database, routed globally again,
printed the trim's figures for each pad (late arrivals at SS): the pads
ahead of the jacobian's gates have delays of 28.8 ps, their branches sit
7.9, 10.5 and 21.3 ps above the mean, and the trim removes a pad only where
the excess is over half its delay and no sink would fall below the earliest.
Two branches are under half a pad; the third, with its pad removed, would
have its earliest flop 0.0 ps from the design's earliest and was refused.
One pad is too coarse a step for offsets of 8 to 16 ps, so balancing on the
global-route estimate with whole pads does not move the late tail, and t7
was stopped after the tree stage. A finer step (a pad cell of about half
the delay, or sizing of the gates and first buffers of the jacobian's gated
trees) is not tried.

Run r7, stage by stage
======================

Placement (21:55 to 22:33) and the tree (to 22:52) repeat run r6's: the
tree report after the tree stage is the same file, line for line, and the
tree's repair gave the same 1,864 hold cells. The flow's own figures:

=======================================  ============  ============
Stage (flow's own figures)               r6            r7
=======================================  ============  ============
Tree's repair: setup WNS at SS           +19.1 ps      +19.1 ps
Tree's repair: hold WNS at FF            +10.0 ps      +10.0 ps
Hold cells after the tree (instances)    1,864         1,864
Global route repaired: setup WNS at SS   +13.3 ps      +13.3 ps
Global route repaired: hold WNS at FF    +9.4 ps       +9.4 ps
Hold cells after global route            4,044         1,963
Design area after global route           21,697 um2    21,485 um2
core_clk range and mean at SS, global    41.4, 409.5   41.4, 409.4
route estimate
Detailed route: violations by iteration  56,631 ...    57,072, 12,017,
                                         0 (7th)       10,567, 639, 54,
                                                       23, 18, 18, 0
Detailed route: time and peak memory     79 min,       77 min,
                                         40.9 GB       41.1 GB
Routed, extracted, before the ECO:       +22.0, +2.5   +14.9, +3.2
setup at SS, hold at FF
=======================================  ============  ============

At global route the repair at 10 ps added 99 hold cells where r6's at
15 ps added 2,180. Both runs end the global-route repair at +9.4 ps on
u_core.u_jacobian.entry_value[907]/SI, the endpoint where a whole HB4xp67
breaks setup (RSZ-0064). Before the ECO the worst hold at FF was again
u_core.u_jacobian.entry_value[535]/D (+3.2 ps; +2.5 ps in r6).

The ECO
-------

The ECO's repair found 19 slew violations and inserted 17 buffers; it moved
two scan inputs behind them, u_core.u_jacobian.entry_value[1754]/SI and
[855]/SI, with 29.6 and 36.1 ps of hold at that time (r6's threshold of
10 ps would have left both, and [855] was r6's worst endpoint at the
end). Its hold repair at 6 ps found 8 endpoints and inserted 6 hold cells;
53 nets were routed. The routing session stopped again with DRT-1231 at
u_core.u_jacobian.entry_value[1908]/SI, the pin of run r6's stop (its
geometry and what lies over it are in run r6's record), 50% into the first
iteration with 291 markers; the second session routed the changed nets and
that pin's net with no violation left after its fifth iteration, and the
router routed 164 of the 124,828 kept nets again.

The final database
------------------

The final stage's own report on the extracted database reads setup
+14.3 ps at SS (u_core.u_solver.g_lane[0].u_lane.u_fma.stage1_carry[33]/D)
and hold +5.6 ps at FF (u_core.u_solver.recip_stage[3][4]/SI, then
u_core.u_jacobian.entry_value[653]/SI at +5.9 ps). Setup is 9.2 ps below
release 1.1's +23.5 ps and 6.3 ps below r6's +20.6 ps on the same FMA
carry register; the global-route repair reached +13.3 ps in both runs, and
r7's routed database read +14.9 ps before the ECO against r6's +22.0 ps, so
the difference comes with the routing of a netlist with 2,081 fewer hold
cells, and its cause on that path was not traced. Design area 21,489 um2.

``scripts/check_clock.sh`` (``reports/clock_check``):

=======================================  ===========  ===========  ==========
Figure                                   Run r6       Run r7       Target
=======================================  ===========  ===========  ==========
core_clk midpoint range at SS            56.2 ps      57.2 ps      35 ps
core_clk midpoint range at FF            40.1 ps      41.2 ps      reported
Mean insertion delay at SS               372.1 ps     372.1 ps     375.8 ps
Hold cells, tree to ECO (instances)      4,045        1,969        2,200
Hold slack at FF (flow's report)         +3.7 ps      +5.6 ps      +5 ps
Setup slack at SS (flow's report)        +20.6 ps     +14.3 ps     >= 0
=======================================  ===========  ===========  ==========

Placed cells by kind on r7's final database: logic 119,355, clock 3,076,
hold 1,969, slew 1,030 and 6 macros, 125,436 without fill, taps and end
caps (r6: 127,510). The 1,969 hold cells (1,960 HB4xp67, 5 HB1xp67, 4
buffers) end at scan inputs (907, all from flops on other leaves), logic
inputs (703; the func view leaves their 772 buffered pins untimed), flop
data inputs (259; 257 of their pins take data from a port), SRAM inputs
(88) and scan enables (2), 10 at several kinds; by what drives the chain, 596 start at an
input port, 1,306 at a flop and 67 at other logic. No hold endpoint is
under 5 ps at FF or SS in the func view on the extracted database.

The clock tree is unchanged, and its range is 57.2 ps: the late tail is
still the jacobian's three gated branches (means 391.4 to 395.6 ps, up to
409.3 ps) and the early end the register tree's leaves in the south-east
(from 352.1 ps), as in r6. The mean insertion delay, 372.1 ps, is set by the
tree's depth: 9 to 12 clock cells between the clock pin and a flop, of 24 to
39 ps each at SS (``reports/clock_levels_final.txt``), the gate branches'
gate and pads ahead of their gated trees, and the three delay buffers ahead
of the register tree that match them.

The own checks
--------------

``scripts/check_physical.sh`` passed in ``make signoff`` (its version of
commit b1c6c1d), the scan, latency and reset checks passed, and
``scripts/check_clock.sh`` failed on the range alone. ``make views`` failed:
its netlist and SPEF read-back found 7 drivers unannotated in both SPEF
corners, rebuffer24085, 24086, 24091, 24092, 24096, 24116 and 24117. Each is a
BUFx2 whose output net has no load. They come from the tree's repair: the
same seven cells are in r6's and r7's ``4_cts.odb`` and in every later
database of both runs (r6's views check had not run). The tree's repair now
removes repeaters without a load (commit 702c2c1; on r7's ``4_cts.odb`` it
removes exactly these seven), and ``scripts/check_physical.sh`` now fails on
any cell output that drives no load: on r7's final database it reads ``FAIL
unloaded outputs: 7 cell outputs drive a net with no load``. The change
reruns the flow from the tree's repair. Check x8 ran that stage alone at
commit 702c2c1 on a copy of r7's databases up to the tree (make took the
earlier stages' stamps as matching): it removed the seven buffers, left no
unloaded repeater, and read the same setup (+19.1 ps), hold (+10.0 ps),
1,864 hold cells and the same latency report after the tree's repair as
r7. The later stages were not run on it.

The sign-off run
----------------

``signoff run signoff/tse_engine.toml --record`` on r7's final database, both
modes at SS, TT and FF, ended ``SIGNOFF PASS tse_engine: 27 passed`` (lock,
frozen, antenna, rebuilt, levels, faults and record not applicable; the
lock was not compared because the clone stood where the specification's
lock is not found, and ``signoff run --only lock`` on commit 702c2c1 in the
project's own checkout passed). Its goals passed: hold at least 5 ps,
setup at least 0, power at most 41.2 mW. Figures (``runs/r7-excerpts.txt``):

==============================  ==============================================
Figure                          Sign-off, run r7
==============================  ==============================================
Setup slack                     +14.3 ps at SS (u_core.u_solver.g_lane[0].
                                u_lane.u_fma.stage1_carry[33]/D), +249.7 ps at
                                TT, +345.6 ps at FF; shift +48.0 ps at SS
Hold slack, both modes          +5.6 ps at FF (u_core.u_solver.recip_stage
                                [3][4]/SI), +8.1 ps at TT, +6.8 ps at SS
                                (cfg_y[939]/SI from scan_in[3])
Worst slew, capacitance         261.8 ps at SS, 14.75 fF at FF; no pin over
Power at TT, workload           41.18 mW: clock group 10.12, sequential
                                10.07, combinational 2.02, macros 18.97;
                                leakage 0.96
Static IR drop                  VDD 0.60% (4.19 mV), VSS 0.48% (3.33 mV)
Routing                         0 opens, shorts and rule violations;
                                917,391 um of wire
==============================  ==============================================

Against release 1.1 (run r5) hold at TT and SS is smaller (+8.1 and +6.8 ps
against +13.3 and +22.2 ps), with 1,969 hold cells where r5 had about
12,000: the repairs work at FF with their margins, and the slower corners
keep what that leaves (an inference from the counts, not traced path by
path); the clock group takes 10.12 mW
where r5's took 9.9 mW, with the same tree, and the total is 41.18 mW
against 41.24 mW.

Where run r7 stands
===================

=======================================  ===========  ===========  ==========
Target of release 1.2                    Run r5       Run r7       Met
=======================================  ===========  ===========  ==========
core_clk midpoint range at SS            68.4 ps      57.2 ps      no (35 ps)
core_clk midpoint range at FF            48.2 ps      41.2 ps      reported
Mean insertion delay at SS               375.8 ps     372.1 ps     yes
Hold cells, tree to ECO                  about        1,969        yes
                                         12,000                    (2,200)
Hold slack at FF, both modes             +3.7 ps      +5.6 ps      yes (+5)
Setup slack, every corner                +23.5 ps     +14.3 ps     yes
Power at TT, workload                    41.2 mW      41.18 mW     yes
Placed cells by kind                     135,400      125,436      reported
=======================================  ===========  ===========  ==========

Release 1.2 is not signed off from r7: the clock range misses its target,
``make views`` fails on the seven unloaded repair buffers, and the flow
that removes them (commit 702c2c1) has not been run from an empty build.
The tree's late tail (the jacobian's gated branches, which global routing
and extraction make 25 to 29 ps later than the tree's estimate) is open;
trial t7 shows that whole pads are too coarse to correct it. DRT-1231 came
back at the same pin as in r6, and the stage's second session routed it.
