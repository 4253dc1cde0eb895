# Balkhash-TSE engine (`tse_engine`)

`tse_engine` is one transient solver engine of a power-module hardware-in-the-loop
simulator. Every 320 cycles of an 800 MHz clock it advances three half-bridge legs
by one 400 ns backward-Euler step, with two Newton iterations per leg. Devices
(two IGBTs and two diodes per leg) are interpolated from tables, stamped into a
4x4 system in Q32.32 and solved in FP32 by Gaussian elimination. The block is a
flat ASAP7 design with six fakeram_256x64 SRAMs, closed at SS (0.63 V, 100 C).

![Cells by unit](doc/pictures/placed.png)

*Final database of run r5 (run r4's routed database after the post-route ECO
of commit 61cbd18), cells coloured by unit, drawn by `make placement-picture`:
135,400 cells and six SRAMs on a 231.12 x 153.36 um core. The tables are on the south edge, the event and result
buffers at the north corners, the trace registers in columns at the west and
east edges. The routed layout (M2 to M7) is `doc/pictures/routed.png`.*

**Status: signed off (release 1.1).** Run r5 ran the post-route ECO stage
(`make eco`, commit 61cbd18) on the routed database of run r4, which had
rebuilt the block from an empty `build/` in a clean clone. The ECO repaired
slew and hold on extracted parasitics, routed its 29 nets and ended with no
router violation. `make signoff` on its result, with the full `signoff run`
in both modes at SS, TT and FF, passed every check: setup +23.5 ps at SS,
hold +3.7 ps at FF, no pin over the slew or capacitance limits at any
corner (worst slew 256.5 ps), parasitics read back whole, 41.2 mW under the
sustained workload and 0.61% of static drop on VDD. `signoff run signoff/tse_engine.toml --release` on
commit 4ec5fa2 and the same build then ended `SIGNOFF PASS` (29 checks
passed, the specification's lock and run r5's record of 17 figures among
them; frozen, antenna, rebuilt, levels and faults not applicable), so the
block is signed off at the frozen outline. The
sustained workload shows three legs per 320-cycle step, bit-exact. Release
1.0 was run r4's database without the ECO.

**Release 1.2 is under way and not signed off.** The flow regroups the
scan chains by clock leaf after the tree, lets hold repair use the kit's
delay cells, repairs hold at global route with a 10 ps margin derived from
run r6's loss to extraction, removes repair buffers that drive no load,
writes core_clk's latency by level at the tree, global route and final
stages, moves every scan input off the driver's side of the ECO's slew
splits, and balances the routed tree in the ECO by stepping clock cells
between Vt flavours on the extracted parasitics. Run r9
(`runs/r9-clock-balance.rst`) built that flow to detailed routing from an
empty `build/` in a clean clone of 0af3072, then ran `make signoff
SIGNOFF_ARGS=--record` in the same clone at commit cebf741, which changes
only the ECO stage's inputs. `make signoff` passed: every own check
(core_clk's midpoints range over 27.7 ps at SS against the 35 ps target,
with a mean of 367.0 ps and 1,967 hold cells), `make views`, and the full
sign-off in both modes at SS, TT and FF, which ended `SIGNOFF PASS` (27
checks; the lock, not found from the clone's folder, passed on its own in
the project's checkout) with setup +24.9 ps at SS, hold +7.4 ps at FF in
both modes and 41.19 mW at TT. No `signoff run --release` has been made
for release 1.2, so the figures in the table below stay those of release
1.1 (run r5). The landing CI run on commit eda897b passed in 3,530 s, and
the last landings' CI runs (on b7aefdb and 0af3072) passed in 2,973 s and
3,474 s.

## RTL freeze

The RTL is frozen at commit f23d3ea (the RTL of every run since, unchanged),
with LEGS = 3. The outline is frozen from the trial netlist of that RTL
(117,809 cells, 14,766 um2 of standard cells and 4,213 um2 of SRAM macros):

| | Width (um) | Height (um) |
|---|---|---|
| Die | 235.44 | 157.68 |
| Core | 231.12 | 153.36 |

The core is 3:2 and holds that netlist at 54% utilization. Since run r2,
synthesis gives the output registers a `_reg` suffix, which changes the order
in which ABC maps the netlist: it now gives 118,714 cells and 14,721 um2. A
later RTL change needs a reason from a report, a review or a failing test, and
each run record says which. CI measures coverage from the freeze on.

## Targets and results

Figures are from run r5 (flow of commit 61cbd18: run r4's stages up to
detailed routing, then the ECO, the final stage, the views and the checks)
unless a row names another run; sign-off figures are from its full `signoff
run` in both modes at SS, TT and FF.

| Target | Specification | Measured | Check, run |
|---|---|---|---|
| Sustained workload, step length | at most 320 cycles | 320 (`FIGURE step_cycles`) | sign-off `bench`, r5 |
| Legs per step, bit-exact | at least 3 | 3 (`FIGURE legs_per_step`) | sign-off `bench`, r5 |
| Bit-exact against the model | every word | every bench run and model scenario | sign-off `bench`, r5 |
| Gate-level simulation | every run on both netlists | pass | sign-off `gatesim`, r5 |
| Evaluation latency | at most 23 cycles | 21 at LEGS = 3 and 2 | `scripts/check_latency.sh`, r5 |
| Setup slack, core_clk 1.25 ns at SS | >= 0 | +23.5 ps (the flow's final report reads the same) | sign-off `slack`, r5 |
| Hold slack | >= 0 at every corner, both modes | +3.7 ps at FF (u_core.u_jacobian.entry_value[1754]/SI; the flow's final report reads the same), +13.3 ps at TT, +22.2 ps at SS | sign-off `slack`, r5 |
| Slew | 320 ps at every corner | no pin over; worst 256.5 ps (SS), 243.0 ps (TT), 246.3 ps (FF) | sign-off `electrical`, r5 |
| Capacitance | Liberty limits | no pin over; worst 12.6 fF of 23.0 fF | sign-off `electrical`, r5 |
| Parasitics read back | every net annotated | pass | sign-off `parasitics`, r5 |
| Power, sustained workload | reported | 41.2 mW at TT, SRAMs at the 3 mW budget each | sign-off `power`, r5 |
| Static IR drop | at most 3% a rail | VDD 4.29 mV (0.61%), VSS 3.33 mV (0.48%) at TT | sign-off `ir`, r5 |
| Clock latency at registers on port paths | within 30 ps of the mean | worst 22.6 ps (SS), 17.8 ps (FF) | sign-off `clocks` and `scripts/check_physical.sh`, r5 |
| Accumulator loops | single cycle, no exception, setup >= 0 | 24 loops, worst +105.2 ps at SS | `scripts/check_physical.sh`, r5 |
| Routing | M1 to M7, no overflow, no violation | no overflow, 0 router violations (r4's route in 9 iterations, the ECO's in 7), no opens or shorts, 926,843 um of wire | sign-off `routing`, r5 |
| DRC, LVS | no marker, every pin on its net | pass (DRC on 77 of 384 windows) | sign-off `drc`, `lvs`, r5 |
| Die area | at most 37,125 um2 | 37,124 um2 | sign-off `size`, r5 |
| Cells | about 50,000 placed (customer's estimate); 117,809 synthesized (corrected plan) | 118,714 synthesized, 135,400 placed | r5 |
| Core utilization | 54% at the frozen netlist | 62.5% after routing (cells, taps, macros) | `scripts/check_physical.sh`, r5 |
| SLVT share | at most 32% of cells | 5.9% of cells, 5.1% of area | `scripts/check_physical.sh`, r5 |
| Scan | 16 chains, ring_clk alone in one | 214 ring_clk flops and 15 x 1,019 core_clk flops, every chain shifts | `scripts/check_scan.sh`, r5 |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, loop report | all written and read back | `make views`, r5 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 (3 others equivalent), 20 of 20 | sign-off `mutants`, r5 |
| Coverage | 90% lines and branches | 99.2% lines, 98.2% branches | sign-off `coverage`, r5 |
| Four-state reset | no unknown control output after reset | pass | `scripts/check_reset_x.sh`, r5 |

## Closed and open

Closed:

- The specification and interface (`doc/`), the bit-exact model with its
  generated vectors, the full-size RTL at LEGS = 3 (frozen), the
  self-checking testbench with coverage and mutants in CI (every mutant of
  the draw caught, or proved equivalent), and the constraints by mode.
- The resets run of the testbench places the falling and the rising edge of
  each reset, alone and both together at their minimum lengths, in every
  core_clk cycle of a register write's crossing (ring edges 11 to 15) and a
  read's (3 to 8), and steps whole ring_clk cycles around them: 501 trials,
  each judged on its status byte, a done read's data and INV_H read back, by
  the interface's rules. Every trial passes on the RTL at seeds 1 to 3
  (2.6 s a run); the run is in sign-off's bench and gate-level lists.
- The flow from synthesis to GDS, driven by make with a checkpoint per
  stage: clock trees with delay pads ahead of early clock gates, repair at
  both corners with margins derived from runs r1 to r3 (specification,
  repair margins), global routing with two slew passes, a slew guard and
  two hold rounds, detailed routing, fill and stream-out. `make signoff`
  rebuilds it all, runs the own checks and views and the full sign-off, and
  did so in one call from an empty `build/` in run r4.
- The post-route ECO (`make eco`): slew, setup and hold repair on
  extracted parasitics with the functional and shift paths in one SDC, then
  routing of the changed nets only, with every net's guides kept so that the
  router can move kept wires next to its markers (98 of 134,823 in run r5),
  and a fresh session after a DRT-1231 stop. On r4's routed database it
  ended with no router violation and a sign-off pass (run r5); the final
  stage takes its database (`FINAL_FROM = 5_3_eco`).
- Timing and electrical closure: setup at every corner, hold in both modes
  at every corner, slew and capacitance at every corner, on sign-off's own
  extraction. The flow's final report agrees with sign-off to 0.1 ps at SS
  (setup) and FF (hold) in runs r4 and r5.
- The parasitics read-back. The 328 output registers that carried their port
  bit's name (res_out_data[27]) made SPEF readers take the port nets' inner
  nodes for pins of those registers. Synthesis now renames them, and
  `scripts/check_physical.sh` fails on any instance named like a net.
- Power and static IR drop under the workload, judged by sign-off at the
  specification's feed points. The grid was checked for breaks on r1 and
  kept. The drop map of run r5 is in `doc/pictures/ir_vdd.png`.
- The routed tree's balance: the ECO steps clock buffers and clock gates
  between Vt flavours on the extracted parasitics, before its repairs
  (`flow/clock_balance.tcl`). In run r9 eight cells changed flavour, and
  core_clk's midpoint range at SS went from 54.9 to 27.7 ps (target 35 ps)
  with a mean of 367.0 ps (target 375.8 ps); `scripts/check_clock.sh`
  passes.
- The clock tree's spread: the pads took core_clk's flop spread at SS from
  143.4 ps (r3) to 121.1 ps, and the midpoints' range from 91.9 to 68.4 ps,
  on the final databases (`scripts/check_physical.sh`).
- The hand-off views and their read-back checks (`make views`), the
  integration notes (`doc/integration.rst`) and the loop report.
- The floorplan's placement, kept free on the measured wire lengths and
  slack between units (specification, placement).

Open:

- The clock balance works at SS alone. On run r9's final database the
  jacobian's gated branches are the late end at FF (up to 234.8 ps against
  a mean of 217.8 ps), and the range at FF, a reported figure with no
  target, is 30.2 ps. The 30 ps window leaves 5 ps of the target for what
  the ECO's own wires and the final extraction change; in r9 they changed
  the range at SS by less than 0.1 ps (27.7 ps in both). The cause
  of the routed tree's imbalance (the jacobian's gated branches late, the
  register tree's south-eastern leaves early) is not removed at the tree:
  whole pads are too coarse on the global-route estimate (trial t7), and
  cloning the large clock gates (trial t8) left the tail where the
  jacobian's flops sit.
- Power has almost no headroom: 41.19 mW at TT in run r9 (r8: 41.18 mW)
  against the goal of 41.2 mW, release 1.1's figure. A few dozen more hold
  or clock cells could break the goal.
- Thin margins that release 1.1 leaves: hold at FF is +3.7 ps. The ECO
  repaired hold to a 3 ps margin in the same pass as slew, before the split
  nets had wires, and two scan inputs left on the driver's side of split
  nets lost hold after routing (run r5's record); and the setup repair at global route did
  not reach its 15 ps margin at the accumulator's aligned registers (+1.4 ps
  there in r4); after routing the worst setup is +23.5 ps at SS, on another
  path. In run r8 the flow of release 1.2 ends at +6.3 ps of hold at FF and
  +18.1 ps of setup at SS (r7: +5.6 and +14.3 ps); the global-route repair
  still stops at +9.4 ps on one scan input, where a whole delay cell would
  break setup (RSZ-0064).
- The router's DRT-1231 stop in the ECO came on a net that the ECO did not
  touch, on a database that its own full route had left clean; the stage
  works around it by routing that net again, and the cause is not known.
  It came back in runs r6 and r7, both times at
  u_core.u_jacobian.entry_value[1908]/SI, and not in run r8, whose ECO
  routed in its first session. Its
  one access point, on M1, lies under another net's M3 wire, two of the
  three M3 tracks over the pin's M2 shape carry other nets, and the full
  route reached the pin on that M2 shape instead (`scripts/pin_access.tcl`,
  `scripts/def_window.py`; run r6's record); why the router's worker reports
  no access point there was not traced in its source.
- The resets run's weaknesses. Where the interface lets a reset near the
  status edge be missed (from 6 core_clk cycles after a write's request
  edge), a trial accepts either status and checks only that the outcome
  fits it, so a shift of the cycle at which the engine turns from refused to
  done would pass. A write caught by a core reset reads back 0 either way,
  so "done means carried out" is seen only on reads there. Two outcomes are
  taken from the documents' figures rather than stated in them: a reset that
  begins after the status edge leaves the status done, and a write whose
  ring reset begins 3 or more ring_clk cycles before its request edge does
  not land. With seed 1 every trial's reset edge has the same phase against
  the ring edges; the gate-level runs reseed, which moves it.
- LEGS = 4 does not fit the 320-cycle schedule (about 326 to 331 cycles).
- A write caught by a ring reset after its request point can land while its
  status byte reads refused. The interface states this, and the host resends
  refused writes, which are idempotent.

The vectorless power and IR estimate (`scripts/check_power_ir.tcl`) stays as
a stand-in for when sign-off's checks cannot run. It reads about 18 times the
workload's power (424 mW in run r2) and is not part of `make signoff`.

## Running it

Tools the project needs: the `signoff` command (the project's sign-off), Yosys,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command is `bash .ci/run`. It checks the model and its vectors, runs
`signoff run signoff/tse_engine.toml --only lock,design,bench,coverage,mutants`,
the latency and four-state reset checks, `make ci-flow` (synthesis through
global placement with the floorplan and scan checks), the scan shift
simulation on the placed netlist (`make check-scan`) and `signoff run --early`
on the placed database. A run from a clean clone of cb32f7c with an empty
HOME passed all 11 steps in 55 minutes on 15 cores, 45 of them in the flow
step (global placement takes most of it), while run r4 shared the machine;
the landing CI run on commit b851788 passed in 3,303 s, and a run from a
clean clone of 1a889a9 with an empty HOME passed all 11 steps in 56 minutes
(flow step 2,724 s) with nothing else running. The landing CI run on
commit eda897b passed in 3,530 s, and the one on b7aefdb in 2,973 s. The
commits after it change the testbench's resets run, which CI's bench,
coverage and mutant checks run (`signoff run --only
lock,design,bench,coverage,mutants` passed at commit 8001635 in 351 s with
three jobs beside run r8), and documents. A run from a clean clone of
d840022 with an empty HOME passed all 11 steps in 4,461 s (flow step
3,649 s) with nothing else running, and one from a clean clone of 1e8ff0b
(the ECO's clock balance and run r9's documents) in 3,120 s (flow step
2,512 s), also alone. CI has no stage past
placement, so the closure stages and the ECO add nothing to it.

`make signoff` runs outside CI. In run r4 synthesis took 5 minutes, the
floorplan stages 3, global placement and stitching 35 (beside a CI run), the
tree 15 and its repair 14, global routing with its repair rounds 43,
detailed routing 69 on 12 threads (42.1 GB peak), the final stage and GDS 4,
the own checks and views 18 and the sign-off run 47 minutes: about four and
a half hours from an empty `build/` on 15 cores. Since the ECO stage is part
of the flow, `make signoff` adds it after detailed routing: 36 minutes in
run r5 (extraction 1, repair 4, a routing session stopped by DRT-1231 8, the
second session 23, 40.0 GB peak), and the final stage, checks and sign-off
took 73 minutes there. Detailed routing needs most of the memory, so
nothing heavy should run beside it.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/tse_engine/` |
| `make cts`, `make route`, `make gds` | clock trees and repair, routing, fill and GDS |
| `make eco` | post-route ECO on the routed database: clock balance by Vt flavour, repair on extracted parasitics, routing of the changed nets |
| `make views` | hand-off views into `build/tse_engine/views/`, each read back |
| `make ci-flow` | flow through global placement, reports and floorplan check |
| `make check-scan` | scan shift simulation on the placed netlist |
| `make signoff` | everything to GDS, the own checks, the views and the full sign-off run |
| `make placement-picture`, `make unit-flow` | cells by unit, and wire length and slack between units |
| `scripts/clock_levels.sh ODB PARASITICS REPORT` | core_clk latency by level of the tree, by branch, leaf and region |
| `scripts/hold_breakdown.sh ODB PARASITICS SDC MARGIN REPORT` | hold cells by endpoint kind and source, hold endpoints by kind and launching leaf, cells by kind |
| `scripts/check_clock.sh [ODB [SPEF]]` | clock range, insertion delay and hold cells against release 1.2's targets (part of `make signoff`) |
| `scripts/clock_tree_png.py`, `scripts/clock_wires.tcl` and `.py` | flops coloured by latency; clock-net parasitics by stage |
| `scripts/hold_loss.py EARLIER.csv LATER.csv` | hold loss per endpoint between two stages, by kind, and the endpoints that other hold margins would leave under 5 ps |
| `scripts/pin_access.tcl`, `scripts/def_window.py` | a pin's shapes, access points and neighbours; the wires and vias of every net around a point of a DEF |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 tools/gen_schedule.py` | regenerates `rtl/tse_schedule_pkg.sv` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tse_schedule_pkg.sv` is generated |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | `cases/` (generated vectors), `unit/` (unit tests), `models/` (kit-cell simulation models) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the views |
| `scripts/` | own checks, view read-backs, the IR feed points and the pictures |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table and run records |
