=====================================================
Run r9: the routed tree balanced by Vt in the ECO
=====================================================

Run r9 asks whether the ECO stage can bring core_clk's midpoint range at SS
under its 35 ps target on the routed, extracted database, where runs r7 and
r8 ended at 57.2 and 55.5 ps and ``make signoff`` failed on
``scripts/check_clock.sh``. The ECO's repair session now balances the tree
first (``flow/clock_balance.tcl``, commit cebf741): it steps clock buffers
and clock gates one Vt flavour at a time, to SLVT on the paths to late flops
and to RVT on the paths to early ones, into a 30 ps window
(``CLOCK_BALANCE_RANGE_PS``). A cell's flavours share footprint and pins,
so nothing moves and no clock wire is routed again.

The run is one ``make route`` from an empty ``build/`` in a clean clone of
commit 0af3072, started at 06:17 on 2026-12-27 with the Makefile's thread
counts (4 threads to placement, 8 from the tree on, 12 in detailed
routing), then, in the same clone brought to commit cebf741, one ``make
signoff SIGNOFF_ARGS=--record`` from 09:00. Commit cebf741 changes only the
ECO stage's inputs (``flow/eco.tcl``, the new ``flow/clock_balance.tcl``
and the new setting, which is part of the ECO stage's stamp alone), so the
stages before the ECO stand for that commit too.

Before the trial on the routed database, the balance was tried on r9's tree
database (``4_1_cts.odb``) in a scratch session. With placement estimates
made in the session, the rounds took the range from 27.3 to 93.9 ps, and the
timing did not come back when every change was undone. With the same
estimates written to a SPEF and read back for both corners, a 20 ps window
took the range to 19.2 ps in one round (8 cells), and a 12 ps window to
13.1 ps in seven rounds (64 cells, two rounds undone). The ECO reads
extracted parasitics from a SPEF, as the second case does.

Stages to detailed routing
==========================

Synthesis, placement (06:57), the tree (07:14), its repair (07:23) and
global routing (07:38) repeat r8's: the tree's estimate reads a range of
27.3 ps and a mean of 389.2 ps at SS, and global routing ends at +13.3 ps of
setup. Detailed routing took 75.5 minutes with a peak of 40.3 GB, and its
violations by iteration were r8's (56,463, 12,023, 10,581, 433, 51, 42, 15,
9, 9, 0).

The ECO
=======

Before the balance the flow's report read setup +18.1 ps at SS and
hold +1.2 ps at FF, as r8's did. The balance, from its log:

=======  ==============  ===========  ==========================  ========
Round    Flops outside   Cells        Flops at SS (ps)            Range
         the window      stepped
=======  ==============  ===========  ==========================  ========
before                                352.5 to 407.4, mean 372.0  54.9
1        2,157           2            352.3 to 401.3, mean 369.4  49.0
2        1,395           2            352.7 to 392.7, mean 369.0  40.0
3        472             2            352.4 to 383.7, mean 367.0  31.3
4        26              3, undone    (sum outside 68 ps against 11)
5        26              3, undone    (sum outside 15 ps against 11)
6        26              3            352.0 to 380.4, mean 366.9  28.4
7        16              1            352.7 to 380.4, mean 366.9  27.7
=======  ==============  ===========  ==========================  ========

The window was 352.5 to 382.5 ps. Eight cells changed flavour, all from
LVT: to SLVT the gate tree's first buffer (``clkbuf_0_core_clk``), the
first buffers below jacobian legs 0 and 1's gates, one BUFx8 of the
register tree (``clkbuf_3_6_0_core_clk_regs``), one leaf and the delay
buffer ahead of it (``clkbuf_leaf_3_core_clk``, ``delaybuf_20_core_clk``);
to RVT a BUFx8 below jacobian leg 1's gate and the pad ahead of one early
clock gate (``padbuf_2224160``). Extraction and the whole repair session,
the balance included, ran from 09:00 to 09:04.

On the balanced clock the flow's report read setup +24.8 ps at SS and hold
+0.8 ps at FF. The repair then found 10 slew violations and inserted 9
buffers, moved two scan inputs behind them
(u_core.u_jacobian.entry_value[1754]/SI and [855]/SI, as in r8), found 4
hold endpoints and inserted 4 hold cells (r8: 6), and left setup +24.8 ps
and hold +7.4 ps before routing. 26 nets changed and 13 cells were added.
The routing session ended with no violation and routed 119 of the 124,837
kept nets again; DRT-1231 did not come. The ECO ended at 09:30.

The final stage and the own checks
==================================

The final stage's report on the extracted database reads setup +24.9 ps at
SS and hold +7.4 ps at FF, and a design area of 21,486 um2.

=======================================  ===========  ===========  ==========
Figure                                   Run r8       Run r9       Target
=======================================  ===========  ===========  ==========
core_clk midpoint range at SS            55.5 ps      27.7 ps      35 ps
core_clk midpoints at SS                 not kept     352.7 to     -
                                                      380.4 ps
core_clk midpoint range at FF            39.6 ps      30.2 ps      reported
Mean insertion delay at SS               372.1 ps     367.0 ps     375.8 ps
Hold cells, tree to ECO (instances)      1,969        1,967        2,200
Setup slack at SS (flow's report)        +18.1 ps     +24.9 ps     >= 0
Hold slack at FF (flow's report)         +6.3 ps      +7.4 ps      +5 ps
=======================================  ===========  ===========  ==========

``scripts/check_clock.sh`` passed all three of its targets. At FF the
jacobian's gated branches are now the late end (up to 234.8 ps against a
mean of 217.8 ps): the balance works at SS alone, and the FF range is a
reported figure with no target. ``scripts/check_physical.sh`` passed
(utilization 60.6%, SLVT 5.9% of cells and 4.9% of area, every port
register within 30 ps of its clock's mean, 24 accumulator loops with a
worst setup slack of 78.0 ps). Placed cells by kind on the final database:
logic 119,346, clock 3,076, hold 1,967, slew 1,022 and 6 macros.

``make views`` passed every read-back, and the scan, latency and four-state
reset checks passed, so ``make signoff`` went on to the sign-off run.

The sign-off run
================

``signoff run signoff/tse_engine.toml --record`` on r9's final database,
both modes at SS, TT and FF, from 09:57, ended ``SIGNOFF PASS tse_engine:
27 passed`` (lock, frozen, antenna, rebuilt, levels, faults and record not
applicable; the lock is not found from the clone's folder, and ``signoff
run --only lock`` in the project's own checkout passed it), and ``make
signoff`` ended with ``failed: none``. Its goals passed: hold at least 5 ps,
setup at least 0, power at most 41.2 mW. The figures that ``--record``
wrote stay in the clone; the committed ``runs/signoff.csv`` is still
release 1.1's record. Figures (``runs/r9-excerpts.txt``):

==============================  ==============================================
Figure                          Sign-off, run r9 (r8 in brackets)
==============================  ==============================================
Setup slack                     +24.9 ps at SS (u_core.u_evaluator.
                                read_select[4] to u_core.u_evaluator.
                                u_buffer.entry[250]/D; r8 +18.1), +255.3 ps
                                at TT, +350.3 ps at FF; shift +45.0 ps at SS
Hold slack, both modes          +7.4 ps at FF (cfg_y[29] to cfg_y[349]/SI;
                                r8 +6.3), +14.8 ps at TT, +25.8 ps at SS
Worst slew, capacitance         266.2 ps at SS, 14.58 fF at FF; no pin over
Power at TT, workload           41.19 mW (r8 41.18): clock group 10.13,
                                sequential 10.07, combinational 2.02, macros
                                18.97; leakage 0.96
Static IR drop                  VDD 0.60% (4.18 mV), VSS 0.48% (3.33 mV)
Routing                         0 opens, shorts and rule violations;
                                917,117 um of wire
Mutants                         30 of 30 caught (3 others equivalent), 20 of
                                20 in control
Gate-level runs                 every bench run on both netlists from three
                                seeds and from all ones (1,830 s)
==============================  ==============================================

Where run r9 stands
===================

=======================================  ===========  ===========  ==========
Target of release 1.2                    Run r8       Run r9       Met
=======================================  ===========  ===========  ==========
core_clk midpoint range at SS            55.5 ps      27.7 ps      yes (35 ps)
Mean insertion delay at SS               372.1 ps     367.0 ps     yes
Hold cells, tree to ECO                  1,969        1,967        yes
                                                                   (2,200)
Hold slack at FF, both modes             +6.3 ps      +7.4 ps      yes (+5)
Setup slack, every corner                +18.1 ps     +24.9 ps     yes
Power at TT, workload                    41.18 mW     41.19 mW     yes
                                                                   (41.2)
Views read back                          pass         pass         yes
=======================================  ===========  ===========  ==========

``make signoff`` passes from an empty ``build/`` on r9's flow. No ``signoff
run --release`` was made from this run.
