=================================================
Run r8: release 1.2's flow, and trial t8
=================================================

Run r8 is one ``make signoff SIGNOFF_ARGS=--record`` from an empty
``build/`` in a clean clone of commit b7aefdb, started at 12:47 on
2026-12-25 with the Makefile's thread counts (4 threads to placement, 8 from
the tree on, 12 in detailed routing). Against run r7 its flow changes one
thing: the tree's repair removes repeaters that drive no load (commit
702c2c1). While the flow ran, the clone was brought forward to commit
800d5ab, ahead of the views, the own checks and the sign-off run. Those
commits change the testbench's resets run, the interface and specification
texts and the README, and no input of a flow stage, so the stages' stamps
stand for that commit too. The sign-off run therefore used the new resets
run (501 trials).

Run r8, stage by stage
======================

Placement (to 13:20), the tree (13:36) and its repair (13:46) repeat r7's,
with one difference: the repair now prints ``cts_repair: 7 repeaters without
a load removed`` for rebuffer24085, 24086, 24091, 24092, 24096, 24116 and
24117, the seven cells that failed r7's views.

=======================================  ============  ============
Stage (flow's own figures)               r7            r8
=======================================  ============  ============
Tree's repair: setup WNS at SS           +19.1 ps      +19.1 ps
Tree's repair: hold WNS at FF            +10.0 ps      +10.0 ps
Hold cells after the tree (instances)    1,864         1,864
Global route repaired: setup WNS at SS   +13.3 ps      +13.3 ps
Global route repaired: hold WNS at FF    +9.4 ps       +9.4 ps
Hold cells after global route            1,963         1,963
Design area after global route           21,485 um2    21,484 um2
core_clk range and mean at SS, global    41.4, 409.4   41.4, 409.5
route estimate
Detailed route: violations by iteration  57,072, ...   56,463, 12,023,
                                         0 (9th)       10,581, 433, 51,
                                                       42, 15, 9, 9, 0
Detailed route: time and peak memory     77 min,       72 min,
                                         41.1 GB       41.0 GB
Routed, extracted, before the ECO:       +14.9, +3.2   +18.1, +1.2
setup at SS, hold at FF
=======================================  ============  ============

Without the seven buffers the router starts from a different netlist, and
its result differs from r7's from the first iteration on.

The ECO (15:17 to 15:46) found 10 slew violations and inserted 9 buffers; it
moved two scan inputs behind them, u_core.u_jacobian.entry_value[1754]/SI
and [855]/SI (28.5 and 34.6 ps of hold at that time, the same two as in r7).
Its hold repair found 8 endpoints and inserted 6 hold cells; 30 nets were
routed, and the router routed 113 of the 124,835 kept nets again. The
routing session finished in its first attempt with no violation after its
sixth iteration: DRT-1231 did not come this time.

The final stage's report on the extracted database reads setup +18.1 ps at
SS (u_core.u_solver.g_lane[0].u_lane.u_fma.stage1_carry[33]/D, r7's worst
endpoint) and hold +6.3 ps at FF (u_core.u_evaluator.u_buffer.entry[723]/SI).
Design area 21,487 um2.

The own checks and the views
----------------------------

``scripts/check_physical.sh`` passed, with ``PASS unloaded outputs: 0 cell
outputs drive a net with no load``, and the scan, latency and four-state
reset checks passed. ``make views`` passed every read-back (GDS, LEF, netlist
and SPEF, power netlist, both SDC, the SS and FF timing models within their
24 figures each, the loop report). ``scripts/check_clock.sh`` failed on the
range alone:

=======================================  ===========  ===========  ==========
Figure                                   Run r7       Run r8       Target
=======================================  ===========  ===========  ==========
core_clk midpoint range at SS            57.2 ps      55.5 ps      35 ps
core_clk midpoint range at FF            41.2 ps      39.6 ps      reported
Mean insertion delay at SS               372.1 ps     372.1 ps     375.8 ps
Hold cells, tree to ECO (instances)      1,969        1,969        2,200
Hold slack at FF (flow's report)         +5.6 ps      +6.3 ps      +5 ps
Setup slack at SS (flow's report)        +14.3 ps     +18.1 ps     >= 0
=======================================  ===========  ===========  ==========

Placed cells by kind on r8's final database: logic 119,346, clock 3,076,
hold 1,969, slew 1,022 and 6 macros, 125,419 without fill, taps and end
caps.

The sign-off run
----------------

``signoff run signoff/tse_engine.toml --record`` on r8's final database,
both modes at SS, TT and FF, ended ``SIGNOFF PASS tse_engine: 27 passed``
(lock, frozen, antenna, rebuilt, levels, faults and record not applicable;
the lock is not found from the clone's folder, and ``signoff run --only
lock,design,bench,coverage,mutants`` at commit 8001635 in the project's own
checkout passed the lock). Its goals passed: hold at least 5 ps, setup at
least 0, power at most 41.2 mW. The gate-level runs passed every bench run on
both netlists from three seeds and from all ones, the new resets run among
them; the check took 2,474 s against r7's 1,596 s. Figures
(``runs/r8-excerpts.txt``):

==============================  ==============================================
Figure                          Sign-off, run r8
==============================  ==============================================
Setup slack                     +18.1 ps at SS (u_core.u_solver.g_lane[0].
                                u_lane.u_fma.stage1_carry[33]/D), +251.1 ps at
                                TT, +348.4 ps at FF; shift +45.0 ps at SS
Hold slack, both modes          +6.3 ps at FF (u_core.u_evaluator.u_buffer.
                                entry[723]/SI), +7.8 ps at TT, +7.4 ps at SS
                                (cfg_y[939]/SI from scan_in[3])
Worst slew, capacitance         266.2 ps at SS, 14.58 fF at FF; no pin over
Power at TT, workload           41.18 mW: clock group 10.12, sequential
                                10.07, combinational 2.02, macros 18.97;
                                leakage 0.96
Static IR drop                  VDD 0.60% (4.18 mV), VSS 0.48% (3.33 mV)
Routing                         0 opens, shorts and rule violations;
                                917,168 um of wire
Mutants                         30 of 30 caught (3 others equivalent), 20 of
                                20 in control
==============================  ==============================================

Trial t8: clock gates cloned
============================

The late tail of r6 and r7 is the jacobian's three gated branches (640
flops each behind one ICG), and the tree's estimate puts them on the mean.
Trial t8 asks whether the gated trees themselves are the cause. A trial edit
of ``flow/cts.tcl`` (not kept) cloned every clock gate with 200 sinks or
more before the tree was built: the sinks were split into compact groups of
at most 100 by halving along the longer side, each group got its own ICG
with the same enable and test-enable nets, placed at the group's centre,
and the tree builder then built every group's gated net alone. That gave 39
clones, 6 for each jacobian leg (7 groups of 91 or 92 flops) and 7 for each
leg-state gate (8 groups of 96 or 97). The trial ran the tree, its repair
and global routing on 4 threads from a copy of r8's placement, beside r8's
later stages.

=======================================  ============  ============
Figure (flow's own, SS unless marked)    r8            t8
=======================================  ============  ============
Clock cells between the pin and a flop   9 to 12       6 to 8
Pads ahead of early clock gates          40            49
Tree estimate: range, mean               27.3, 389.2   27.4, 328.2
Tree's repair: setup, hold WNS           +19.1, +10.0  -33.6, +10.0
Global-route estimate: range, mean       41.4, 409.5   51.3, 348.4
Global-route estimate at FF: range       29.7          44.5
Global route repaired: setup, hold WNS   +13.3, +9.4   +12.4, +10.0
Design area after global route           21,484 um2    21,451 um2
=======================================  ============  ============

Cloning took 61 ps off the mean insertion delay at both estimates, but the
range at global route grew. The latest branches are still the jacobian's,
now its clones (leg 0's third clone up to 381.4 ps against a mean of
348.4 ps), and the latest cell of the 6 by 6 latency grid is the same one in
both runs, x 154 to 193 um and y 102 to 128 um, 10 ps above the mean in r8
and 20 ps in t8. So the tail follows where the jacobian's flops sit, in the
crowded middle of the core, and not the depth or shape of the gated trees.
The tree's repair also left new misses: setup at the event buffer SRAM's
ce_in (-33.6 ps; not traced) and a 513.7 ps slew at one clone's enable pin,
whose net now spans a whole leg. The global-route repair removed both (no
slew violation left, setup +12.4 ps), but with the range worse t8 was
stopped there. The next step is the clock wires over that area on a
routed database: their layers, detours and extracted resistance against the
register tree's.

Where run r8 stands
===================

=======================================  ===========  ===========  ==========
Target of release 1.2                    Run r7       Run r8       Met
=======================================  ===========  ===========  ==========
core_clk midpoint range at SS            57.2 ps      55.5 ps      no (35 ps)
core_clk midpoint range at FF            41.2 ps      39.6 ps      reported
Mean insertion delay at SS               372.1 ps     372.1 ps     yes
Hold cells, tree to ECO                  1,969        1,969        yes
                                                                   (2,200)
Hold slack at FF, both modes             +5.6 ps      +6.3 ps      yes (+5)
Setup slack, every corner                +14.3 ps     +18.1 ps     yes
Power at TT, workload                    41.18 mW     41.18 mW     yes
Views read back                          fail (7      pass         yes
                                         unloaded)
=======================================  ===========  ===========  ==========

Release 1.2 is not signed off from r8: the clock range misses its target.
