=========================
tse_engine Release Notes
=========================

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
