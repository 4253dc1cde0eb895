=====================================================
r3: first release run from a clean clone (incomplete)
=====================================================

Run r3 is the first ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of commit fffe9cc and an empty ``build/``, in one ``make`` call. The RTL is
that of the freeze (commit f23d3ea, unchanged). It follows run r2 with three
changes, each from a miss of r2:

- The result SRAM's input hold at FF (-5.1 ps in r2). Hold repair after the
  tree and at global route now gives the SRAM's clock pins 25 ps of hold
  margin against 10 ps elsewhere (``repair_hold_sram_margin`` in
  ``flow/load.tcl``), since the SRAM's view is typical only with a 10%
  derate.
- Slew at FF (16 pins over in r2, all loads of nets with more than 100
  loads). Global routing splits every net of more than 64 loads before its
  repair (``MAX_FANOUT_GRT``).
- The ECO's routing stall. The ECO's routing sets the non-default rule aside
  on kept nets without guides, and releases neighbouring nets. The final
  stage still took the routed database (``FINAL_FROM = 5_2_route``), so the
  ECO was not part of this run.

The run did not finish. The machine was replaced while the sign-off run was
under way, about 70 minutes after it started, and its ``build/`` was lost
with it. No ``report.json`` and no ``runs/signoff.csv`` line exist for r3.
The figures below are those of the stage logs and the own checks, as they
were read while the run was going; they cannot be read again.

Stages
======

Started at 15:27, synthesis to 15:30, floorplan to 15:32, global placement
to 15:59, scan stitching to 16:02, the tree to 16:05, its repair to 16:15,
global routing with repair to 16:34, detailed routing to 18:01 (80 minutes on
12 threads, 40.7 GB peak), the final stage and GDS to 18:05. The own checks
(physical, views, scan, latency, reset_x) passed by 18:26, when the sign-off
run started. Before the machine went, sign-off had passed corners, power,
clocks, sdc and gatesim (1,871 s).

============================  ==========  ==========  ==========  ===========
Stage (flow's own figures)    Setup WNS   Setup TNS   Hold WNS    Notes
                              SS (ps)     SS (ps)     FF (ps)
============================  ==========  ==========  ==========  ===========
Tree, repaired                -9.9        -119.3      +10.0       4,186 hold
                                                                  endpoints,
                                                                  4,975 hold
                                                                  buffers
Global route, before repair   -117.6      -26,065     -11.2
Global route, repaired        +12.1                   +9.8        497 hold
                                                                  buffers
Routed, final stage           +21.2                   -2.8        shift mode,
                                                                  at a scan SI
============================  ==========  ==========  ==========  ===========

Detailed routing went from 57,116 violations after the first iteration to 0
in 9 iterations, for 919,077 um of wire and 1,561,843 vias.

The worst hold pin of the final stage was the scan input
u_core.u_jacobian.entry_value[1544]/SI at -2.8 ps at FF. The result SRAM's
inputs, which missed in r2, were not among the worst.

The clock tree, by ``scripts/check_physical.sh`` on the final database: core_clk
reaches its flops at SS between 288.6 ps (earliest) and 432.0 ps (latest), a
spread of 143.4 ps, with the per-flop midpoints between 311.1 and 403.0 ps;
at FF the spread is 90.0 ps. ring_clk spreads 27.5 ps at SS and 19.2 ps at
FF.

A regression at global route
============================

The fanout split went wrong. Global routing's repair found 114 slew and 54
fanout violations and inserted 248 buffers on 155 nets. The split itself put
in 59 buffers named ``fanout*``, 29 of them BUFx2, each driving about 64
loads. Repair ran before the split and not after it, so these buffers were
never sized. The stage's own report after routing estimation already listed
1,607 pins over the slew limit, up to 426 ps, and the flow went on to
detailed routing. The final stage reported 1,619 pins over, the worst 437 ps
at place21300/A on net31585, driven by the BUFx2 fanout31585. Sign-off's
electrical check would have failed on these; the release run was not
stopped, because the stage's report was not read before routing started.

Two fixes follow, both committed after this run:

- Global routing repairs slew and capacitance a second time after the split,
  and then stops with an error if any pin is still over the limit on the
  global-route estimate (commit 417cabc). On r3's repaired tree database the
  second pass found 62 slew violations (56 cells resized, 104 buffers),
  left 0 pins over at global route, with setup +13.5 ps, hold +9.5 ps and
  497 hold buffers. That figure is of the global-route stage only; it was
  not carried through detailed routing.
- The tree pads early gated branches with delay buffers (below).

Clock tree padding
==================

The leg-state branch lands early (46 ps on r2's placement) and the tree's trim
can only take delay away, so the flop spread stayed at 143 ps through r2 and
r3. A new step after the trim (``pad_early_gates`` in ``flow/cts.tcl``,
commit 5b4fdfe) puts a BUFx12 ahead of the clock pin of the gate whose flops
sit furthest below core_clk's mean arrival, as long as that deficit is more
than half of one buffer's delay (``CTS_PAD_DELAY_PS`` = 20 ps at SS) and no
flop becomes the latest. Tried as a script on r2's placed database (late
arrivals at SS, placement parasitics), against the tree of r2 and r3, which
is the same (r3's flow up to the tree differs from r2's only by a procedure
that those stages do not call):

=====================================  ============  ============
core_clk flops                         r2, r3 tree   with padding
=====================================  ============  ============
Spread at SS                           74.8 ps       30.0 ps
Mean at SS                             403.4 ps      415.0 ps
Delay buffers added                    0             40
Hold endpoints, tree repair            4,186         4,863
Hold buffers, tree repair              4,975         4,283
Setup WNS after the tree's repair      -9.9 ps       +19.1 ps
Setup TNS after the tree's repair      -119.3 ps     0
Setup TNS before the tree's repair     -99,163 ps    -72,075 ps
=====================================  ============  ============

The tree repair figures are with r3's SRAM hold margin. The step as committed
had not yet run through a whole flow when r3 started.

Post-route ECO on r2's routed database
======================================

Two variants of the ECO's routing ran on r2's repaired ECO database (228
changed nets, 114 cells).

- Non-default rule set aside on the 72 kept clock nets without guides (3,500
  guides). Violations went 978, 88, 29, 11, 11, 4, 3 over the first
  iterations and then oscillated between 1, 3 and 13 to iteration 46. The
  268 spacing markers of r2 were gone. The 3 left were M2 shorts between a
  new net and a kept one (net1431 and net32416 at (47.8, 154.5) um, _010816_
  and net32340 at (209.8, 137.7), _009064_ and net32399 at (209.5, 131.0));
  the 13 were end-of-line and cut spacing on M4 and V3 near net20225. Each
  of the first iterations took about 12 minutes at about 35 GB. The process
  was stopped by the kernel for memory when r3's detailed routing started
  beside it.
- Release of every net within 0.5 um of a new or resized cell (1,860 nets,
  2,088 routed, 54,921 guides). The first iteration ended at 16,937
  violations, and the second stood at about 9,666 at 70%, about 12 minutes
  an iteration. It was stopped there, as it would not converge faster than
  the first variant. The release is off by default since commit aad5f27
  (``ECO_NEIGHBOUR_HALO_UM`` empty).

All 268 markers of r2's stall involved kept clock nets with their non-default
rule: 265 spacing markers against VDD and VSS at clock buffer pins, on wires
identical to those of the full route, and the 3 shorts. The next step for
the ECO is a second pass that releases the nets named in the remaining
markers, with their guides restored from the routed database.

The FF slew of r2 was read on one net: net20225 (115 loads, driven by
BUFx24 place20225) had 122 ps at its loads on the global-route estimate and
325 ps routed at FF (21 ps at the driver's output, 19.9 fF of wire and 52 to
95 fF of pin capacitance at FF), and 306.8 ps at TT.

Function checks on the flow of this run
=======================================

The bench test that kills r2's surviving mutant 32 (device maps in which one
IGBT alone joins nodes 2 and 3) was added after fffe9cc, so r3's sign-off ran
without it. ``signoff run --only bench,mutants`` on commit f4a5eb4 passed 17
of 17 bench items and killed 30 of 30 mutants (3 equivalent) and 20 of 20
in the control set. That commit ran the test as a thirteenth bench run, one
more than the specification's limit of 12, which the design check rejects;
the hand-checked steps are since part of the fpcorner run.
