=====================================================
r5: post-route ECO on run r4's routed database
=====================================================

Run r5 runs the post-route ECO stage (``make eco``) on run r4's routed
database and takes its result through the final stage, the own checks, the
views and the full sign-off (``make signoff SIGNOFF_ARGS=--record``). The
RTL is that of the freeze (commit f23d3ea, unchanged). Every stage up to
detailed routing is run r4's: r4's build was copied into ``build/``, and
the stamps of all those stages matched the files of commit 61cbd18, so make
ran only the ECO and what follows it. The flow is that of commit 61cbd18.

Why the ECO stage did not converge before
=========================================

Run r2's ECO kept the guides of the changed nets only, so that the router
would not assign tracks to the whole design again (r2's record). Its
markers then stood between new cells and kept wires to the last pass
(268 markers from the sixth iteration on). A trial on ORFS's small gcd
example for ASAP7 (20 BUFx2 inserted on nets with four or more pins, 40
nets changed, every other cell locked) compared the two ways in the same
script, runs/r5-gcd-trial.tcl:

==========================================  =================  ==================
Router violations after each iteration      Guides of changed  Guides of every
                                            nets only          net kept
==========================================  =================  ==================
0, 1, 2 (optimization: new nets only)       21, 4, 4           21, 4, 4
3 (guides tiles)                            4                  0
4 to 20                                     4 to the 16th,     not needed
                                            14 from the 17th
==========================================  =================  ==================

The router reads every net that still has wires as routed. Its first three
iterations route only the nets without wires; from the fourth on it may rip
up a kept net next to a marker, but only a net with guides can be routed
again. Track assignment of all 1.33 million guides of this block took 23
seconds in r5, so keeping them costs nothing measurable. The stage now
keeps every net's guides (commit 61cbd18).

Attempts on r4's database
=========================

The repair (below) changed 28 nets. Three attempts routed them:

1. Every net's guides kept, one session. The router stopped at half of its
   first iteration with::

       [ERROR DRT-1231] Pin u_core.u_evaluator.slope_delay\[3\]\[7\]/SE does not have access point

   That scan enable belongs to net1559, which the ECO did not touch; no new
   cell lies within 2 um of the flop, and the pin access step had reported
   no pin without an access point.

2. The same, with the pin's net released and ``detailed_route`` called a
   second time in the same session. The second route started with the
   first one's 237 markers; its count fell from 1,127 after the first
   iteration to 237 at the fourth and stayed at 237 to the 64th (17
   minutes). Its database was discarded.

3. Commit 61cbd18: ``flow/eco_route.sh`` starts a fresh session after a
   DRT-1231, and that session removes the wires of each listed pin's net, so
   that the net is routed again along its guides. The first session stopped
   at the same pin; the second routed 29 nets and ended clean:

   ===========  =====  ====  ====  ====  ====  ====  ====
   Iteration    0      1     2     3     4     5     6
   ===========  =====  ====  ====  ====  ====  ====  ====
   Violations   890    70    27    6     2     2     0
   ===========  =====  ====  ====  ====  ====  ====  ====

   Detailed routing took 18.5 minutes on 12 threads (40.0 GB peak), the
   whole stage 36 minutes (extraction 1, repair 4, the stopped session 8,
   the second 23). ``check_antennas`` found no violation.

The 890 violations after the first iteration lie on M1 to M7, most of them
shorts, end-of-line and cut-spacing markers on M2 to M6. Both sessions that
reached 30% of the first iteration had 237 by then. Which nets they involved
was not read, since the router writes its marker report only every tenth
iteration; the later iterations removed them all, moving the 98 kept nets
below.

Kept wires
==========

The DEFs of r4's routed database and r5's ECO database were compared net by
net (coordinates of every segment and via). Of the 134,823 nets that the
ECO left alone, 98 have other wires after it, one of them the clock leaf
net clknet_leaf_29_u_core.u_jacobian.g_leg[2].u_gate.gated_clk; the other
134,725 are unchanged. The stage's own count in the log (149 nets) compares
the size of each wire record and also counts the 72 clock nets whose
non-default rule was set aside during the route: their wires are written
back with the same coordinates but without the rule's marks (each segment
carries TAPER in the DEF). The rules (CTS_NDR_0 to CTS_NDR_28 in the DEF's
NONDEFAULTRULES section) give each layer its default width and double
spacing, so the geometry, the extraction and the layout checks are the
same; only the rule's mark on those segments is gone.

Total wire went from 926,712 um to 926,842 um, and vias from 1,591,263 to
1,591,592.

Repair
======

The repair session read r4's extraction for each corner: setup +23.5 ps
at SS and hold +1.8 ps at FF, no pin over the 320 ps slew limit. With the
ECO's 20% slew margin, ``repair_design`` found 14 nets and inserted 13
buffers (load_slew and wire buffers, BUFx2 to BUFx16f). ``repair_timing``
found no setup violation. The hold repair, with its 3 ps margin at every
endpoint and the SRAMs' full margin, found one endpoint,
u_core.u_jacobian.entry_value[164]/D at +1.76 ps, and inserted one buffer.
Before routing the stage read hold +5.6 ps at FF (the changed nets on their
estimate).

Final stage and sign-off
========================

The final stage's own report on its extraction read setup +23.5 ps at SS
and hold +3.7 ps at FF, now at u_core.u_jacobian.entry_value[1754]/SI;
design area 22,158 um2, 63% utilization. That scan input sits on net
_007945_, one of the 14 nets that the slew repair split: the new buffer
wire36837 took the net's other loads, and the scan input stayed on the
driver's side (entry_value[666]/QN) with only the buffer's input and one
gate input beside it. The repair's own estimate, which
has no wire yet for the changed nets, did not show it among the worst hold
endpoints (it read +5.6 ps at another scan input).

``make signoff SIGNOFF_ARGS=--record`` then ran the final stage on the
ECO's database, the own checks (physical, views, scan, latency and reset_x,
all PASS) and ``signoff run signoff/tse_engine.toml -j 6 --record`` (49
minutes)::

    PASS  electrical   13 of 13 items passed, 820 s
    PASS  parasitics   3 of 3 items passed, 823 s
    PASS  slack        33 of 33 items passed, 827 s
    PASS  power        4 of 4 items passed, 981 s
    PASS  ir           2 of 2 items passed, 1755 s
    PASS  routing      6 of 6 items passed, 2019 s
    PASS  drc          3 of 3 items passed, 2065 s
    SIGNOFF PASS tse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, placement, grid, design, macros, equivalence, bench,
crossings, coverage, LVS, corners, exceptions, clocks, constrained, sdc,
gatesim, mutants, rtl and goals passed as well; the lock check compared the
specification's limits this time.

=====================================  ================  ================
Figure (sign-off)                      r4                r5
=====================================  ================  ================
Setup WNS at SS                        +23.5 ps          +23.5 ps
Hold WNS at FF, func and shift         +1.8 ps           +3.7 ps
Hold WNS at TT / SS                    +16.2 / +30.8 ps  +13.3 / +22.2 ps
Worst slew (SS, TT, FF)                297.3, 291.8,     256.5, 243.0,
                                       301.5 ps          246.3 ps
Worst capacitance                      12.6 fF           12.6 fF
Power, sustained workload at TT        41.2 mW           41.2 mW
Static drop, VDD and VSS at TT         0.61%, 0.48%      0.61%, 0.48%
Placed cells                           135,386           135,400
Routed wire                            926,712 um        926,843 um
DRC markers in unjudged rules          38,195            38,229
=====================================  ================  ================

The worst setup path is r4's (u_core.u_solver.g_lane[0].u_lane.direct_b to
u_fma.stage1_carry[34]). The worst hold endpoint at FF is now
u_core.u_jacobian.entry_value[1754]/SI, from entry_value[666], in both
modes; the flow's final report read the same +3.7 ps. r4's worst,
entry_value[164]/D, got the ECO's hold buffer. At TT and SS the worst hold
fell as well, to 13.3 ps at entry_value[1754]/SI and 22.2 ps at
entry_value[744]/SI, whose net _007368_ the slew repair split in the same
way (buffer wire36838). The slew repair's 13 buffers thus took the worst
slew down by 41 to 55 ps at each corner and cost hold at the scan inputs
that they left on the driver's side of a split net; the hold repair ran before
those nets had wires, so it could not see that. The worst drops sit where r4's did, under clkbuf_3_0_0_core_clk_regs
(VDD, 4.29 mV) and padbuf_1924157 (VSS, 3.33 mV).

On commit 4ec5fa2, which adds this record and the run's
``runs/signoff.csv``, and the same build, ``signoff run
signoff/tse_engine.toml --release -j 8`` (52 minutes) applied the release
bars and compared its figures with that record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tse_engine: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

What follows
============

The ECO stage is part of the flow: FINAL_FROM is 5_3_eco, so ``make
signoff`` from an empty ``build/`` runs it after detailed routing (36
minutes in r5, with one fresh start after DRT-1231). Hold at FF keeps 3.7
ps. Its loss at the two split nets comes from repairing hold in the same
session as slew, on an estimate without the new wires; a second hold round
after the slew buffers are placed and their nets estimated, or a larger
ECO hold margin, would address it and was not tried. The DRT-1231 stop came on a net the ECO did not
touch and repeated on the same pin in both sessions that met it; why the
router finds no access point there on a database that its own full route
left clean was not found.
