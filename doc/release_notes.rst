=========================
tse_engine Release Notes
=========================

Version 1.1
===========

Release run: run r5, the post-route ECO stage (``make eco``, flow of commit
61cbd18) on the routed database of run r4, then ``make signoff
SIGNOFF_ARGS=--record`` on its result; every stage up to detailed routing
is run r4's, whose stamps matched the files of 61cbd18. The full sign-off
ended ``SIGNOFF PASS`` (28 checks passed, the specification's lock
included). The release run (``signoff run signoff/tse_engine.toml
--release``) on commit 4ec5fa2 and the same build ended ``SIGNOFF PASS``:
29 checks passed, run r5's record of 17 figures included, and frozen,
antenna, rebuilt, levels and faults had nothing to judge.

The record of the run is *r5: post-route ECO on run r4's routed database*
in the run records.

Changes from 1.0
----------------

- The final stage takes the post-route ECO's database. The ECO added 13
  slew buffers and one hold buffer, routed 29 nets and moved the wires of 98
  of the 134,823 nets that it left alone; the router ended with no
  violation.
- Hold at FF: +3.7 ps in both modes (1.0: +1.8 ps). Worst slew: 256.5 ps
  at SS (1.0: 301.5 ps at FF). Setup (+23.5 ps at SS), power (41.2 mW) and
  static drop (0.61% on VDD) are unchanged.
- 135,400 placed cells (1.0: 135,386); 926,843 um of wire.
- The clock nets' non-default rule is no longer marked on their segments in
  the DEF; their geometry is unchanged (*r5: post-route ECO on run r4's
  routed database*, kept wires).

The contents are those of 1.0 below, with these figures.

Open items
----------

- Hold at FF has 3.7 ps of margin, inside the jacobian register file.
- The router stopped once with DRT-1231 on a net that the ECO did not
  touch; the stage routes such a net again, and the cause is not known.
- The SRAM's timing is from a typical-only model, derated 10%, and its cell
  is empty in the GDS; DRC ran on 77 of the die's 384 windows; the kit has
  no LVS deck and no antenna rules (*tse_engine Integration*, estimated or
  not checked).
- LEGS = 4 does not fit the 320-cycle schedule.
- A write caught by a ring reset after its request point can land while its
  status byte reads refused (*tse_engine Interface*).

Version 1.0
===========

Release run: run r4, ``make signoff`` from a clean clone and an empty
``build/``, flow of commit 4bd7c1b. The sign-off's release run
(``signoff run signoff/tse_engine.toml --release``) ran on the same build at
commit 03c6fe0, which differs from 4bd7c1b only in documents and in the
removal of the two pending rows under which nothing failed any more.
It ended ``SIGNOFF PASS``: 28 checks passed, and lock, frozen, antenna,
rebuilt, levels and faults had nothing to judge.

The record of the run is *r4: release run with the padded tree and GRT
repairs* in the run records.

Contents
--------

- A flat ASAP7 hard block, ``tse_engine``: one transient solver engine that
  advances three half-bridge legs by one 400 ns backward-Euler step every
  320 cycles of core_clk at 800 MHz, bit-exact against the reference model.
- Die 235.44 x 157.68 um (37,124 um2), core 231.12 x 153.36 um, 135,386
  placed cells and six fakeram_256x64 SRAMs, 62.5% of the core.
- Closed at SS (0.63 V, 100 C): setup +23.5 ps on core_clk at 1.25 ns; hold
  +1.8 ps at FF in both modes; no pin over the 320 ps slew limit or a
  capacitance limit at any corner.
- 41.2 mW at TT under the sustained workload (the SRAMs at 3 mW each), and
  0.61% (VDD) and 0.48% (VSS) of static drop at the assumed feed points.
- Full scan: 16 chains, ring_clk alone in chain 0.
- Views, written by ``make views`` from the final database and each read
  back: GDS (the SRAM cell is empty), abstract LEF, Liberty at SS and FF,
  netlists with and without physical cells, SPEF, stand-alone SDC for the
  func and shift modes, and the accumulator loop report. They are built, not
  committed; ``make signoff`` rebuilds them from the committed files.
- Integration notes: *tse_engine Integration*.

Open items
----------

- The post-route ECO stage is not part of the release flow, and its routing
  of changed nets does not yet converge; a design change needs a full
  detailed route.
- Hold at FF has 1.8 ps of margin, inside the jacobian register file.
- The SRAM's timing is from a typical-only model, derated 10%, and its cell
  is empty in the GDS; DRC ran on 77 of the die's 384 windows; the kit has
  no LVS deck and no antenna rules (*tse_engine Integration*, estimated or
  not checked).
- LEGS = 4 does not fit the 320-cycle schedule.
- A write caught by a ring reset after its request point can land while its
  status byte reads refused (*tse_engine Interface*).
