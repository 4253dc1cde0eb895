====
Runs
====

One row for each flow run that decided something. Slack figures are from the
flow's own report at the slow corner (SS, 0.63 V, 100 C) with ideal clocks,
5% derates and 35 ps of setup uncertainty, unless a row says otherwise. The
records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - p1
     - f23d3ea RTL, flow of a8a9012 without repair
     - global placement
     - -185.5
     - -249,435
     - +10.7
     - not routed
     - not routed
     - 119,696 cells, 58.2% of the core
     - `p1-p2 trial placement <p1-p2-trial-placement.rst>`_
   * - p2
     - a8a9012
     - global placement
     - -12.0
     - -562.9
     - +10.7
     - not routed
     - not routed
     - 119,764 cells, 58.3% of the core
     - `p1-p2 trial placement <p1-p2-trial-placement.rst>`_

   * - r1
     - f23d3ea RTL, flow of 7da71d0
     - GDS and full sign-off (both modes, SS, TT, FF)
     - -6.8 (sign-off, extracted, propagated clocks)
     - -62.9
     - -4.5 at FF
     - none
     - 0 router violations, drc and lvs pass
     - 130,369 cells, 61.4% of the core
     - `r1 first full pass <r1-first-full-pass.rst>`_

   * - r2
     - f23d3ea RTL, flow of 90ce971
     - GDS and full sign-off (both modes, SS, TT, FF); the post-route ECO stalled in routing
     - +9.0 (sign-off, extracted, propagated clocks)
     - 0
     - -5.1 at FF (16 endpoints)
     - none
     - 0 router violations, drc and lvs pass
     - 130,858 cells, 61.5% of the core
     - `r2 closure run <r2-closure.rst>`_

   * - r3
     - f23d3ea RTL, flow of fffe9cc, from a clean clone in one ``make signoff``
     - GDS and own checks; the sign-off run was lost with its machine
     - +21.2 (flow, extracted, propagated clocks)
     - not read
     - -2.8 at FF, shift (flow)
     - none
     - 0 router violations; drc and lvs not reached
     - not read
     - `r3 release run <r3-release.rst>`_

   * - r4
     - f23d3ea RTL, flow of 4bd7c1b, from a clean clone in one ``make signoff``
     - GDS and full sign-off (both modes, SS, TT, FF); every check passed
     - +23.5 (sign-off, extracted, propagated clocks)
     - 0
     - +1.8 at FF
     - none
     - 0 router violations, drc and lvs pass
     - 135,386 cells, 62.5% of the core
     - `r4 release run <r4-release.rst>`_

   * - r5
     - f23d3ea RTL, flow of 61cbd18; the post-route ECO on r4's routed database
     - ECO, GDS and full sign-off (both modes, SS, TT, FF); every check passed
     - +23.5 (sign-off, extracted, propagated clocks)
     - 0
     - +3.7 at FF
     - none
     - 0 router violations after the ECO, drc and lvs pass
     - 135,400 cells, 62.5% of the core
     - `r5 post-route ECO <r5-eco.rst>`_

   * - r6
     - f23d3ea RTL, flow of 169961c (tree to detailed routing) and cbe4cda
       (ECO, final), from a clean clone; trials t0 to t6 beside it
     - final database and own checks begun; the sign-off run not made
     - +20.6 (flow, extracted, propagated clocks)
     - 0
     - +3.7 at FF (flow)
     - none
     - 0 router violations (route and ECO); drc and lvs not reached
     - 21,700 um2 of design area; 4,045 hold cells
     - `r6 tree and hold trials <r6-tree-trials.rst>`_

   * - r7
     - f23d3ea RTL, flow of b1c6c1d, from a clean clone in one ``make signoff``;
       trial t7 beside it
     - GDS and full sign-off (both modes, SS, TT, FF): SIGNOFF PASS; own
       checks fail on the clock range and on the views (seven unloaded
       repair buffers)
     - +14.3 (sign-off, extracted, propagated clocks)
     - 0
     - +5.6 at FF, both modes
     - none
     - 0 router violations (route and ECO), drc and lvs pass
     - 125,436 cells, 21,489 um2 of design area; 1,969 hold cells
     - `r7 release 1.2 run <r7-release.rst>`_

   * - r8
     - f23d3ea RTL, flow of b7aefdb (same flow files as 800d5ab, which gave
       the testbench of its sign-off), from a clean clone in one ``make
       signoff``; trial t8 beside it
     - GDS and full sign-off (both modes, SS, TT, FF): SIGNOFF PASS; own
       checks and views pass except the clock range (55.5 ps at SS)
     - +18.1 (sign-off, extracted, propagated clocks)
     - 0
     - +6.3 at FF, both modes
     - none
     - 0 router violations (route and ECO), drc and lvs pass
     - 125,419 cells, 21,487 um2 of design area; 1,969 hold cells
     - `r8 release 1.2 run <r8-release.rst>`_

   * - r9
     - f23d3ea RTL, flow of 0af3072 to detailed routing from a clean clone,
       then the ECO's clock balance of cebf741 and ``make signoff`` in the
       same clone
     - GDS and full sign-off (both modes, SS, TT, FF): SIGNOFF PASS; every
       own check and the views pass (clock range 27.7 ps at SS)
     - +24.9 (sign-off, extracted, propagated clocks)
     - 0
     - +7.4 at FF, both modes
     - none
     - 0 router violations (route and ECO), drc and lvs pass
     - 1,967 hold cells, 21,486 um2 of design area (flow's report)
     - `r9 clock balance in the ECO <r9-clock-balance.rst>`_

From run r1 on, slack is sign-off's own, on its extraction with propagated
clocks, and the record names the RTL change that a run follows, if any.

The function checks are not flow runs and are recorded in the README with the
commit that gave them.
