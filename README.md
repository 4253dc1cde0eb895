# Balkhash-TSE engine (`tse_engine`)

`tse_engine` is one transient solver engine of a power-module hardware-in-the-loop
simulator. Every 320 cycles of an 800 MHz clock it advances three half-bridge legs
by one 400 ns backward-Euler step, with two Newton iterations per leg. Devices
(two IGBTs and two diodes per leg) are interpolated from tables, stamped into a
4x4 system in Q32.32 and solved in FP32 by Gaussian elimination. The block is a
flat ASAP7 design with six fakeram_256x64 SRAMs, closed at SS (0.63 V, 100 C).

![Cells by unit](doc/pictures/placed.png)

*Final database of run r2 (commit 90ce971), cells coloured by unit, drawn by
`make placement-picture`: 130,858 cells and six SRAMs on a 231.12 x 153.36 um
core. The tables are on the south edge, the event and result buffers at the
north corners, the trace registers in columns at the west and east edges.*

**Status: not signed off.** The closure run r2 rebuilt the block from
synthesis and ran `make signoff` with the full `signoff run` in both modes at
SS, TT and FF. It ends `SIGNOFF OPEN` with two misses, both in
`signoff/pending`: hold at FF misses by 5.1 ps at 16 inputs of the result
SRAM (whose timing model is typical only), and 16 pins exceed the 320 ps slew
limit at FF by up to 5.3 ps. Setup is met at every corner (+9.0 ps at SS),
and parasitics, power (41.0 mW) and static IR drop (0.59% on VDD) now pass,
as does every other check. The post-route ECO that repairs both misses works
up to routing, where it stalls (see below), so the final layout is the routed
database without it. The sustained workload shows three legs per 320-cycle
step, bit-exact.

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

Figures are from run r2 (commit 90ce971) unless a row names another run; sign-off
figures are from its full `signoff run` in both modes at SS, TT and FF.

| Target | Specification | Measured | Check, run |
|---|---|---|---|
| Sustained workload, step length | at most 320 cycles | 320 (`FIGURE step_cycles`) | sign-off `bench`, r2 |
| Legs per step, bit-exact | at least 3 | 3 (`FIGURE legs_per_step`) | sign-off `bench`, r2 |
| Bit-exact against the model | every word | every bench run and model scenario | sign-off `bench`, r2 |
| Gate-level simulation | every run on both netlists | pass | sign-off `gatesim`, r2 |
| Evaluation latency | at most 23 cycles | 21 at LEGS = 3 and 2 | `scripts/check_latency.sh`, r2 |
| Setup slack, core_clk 1.25 ns at SS | >= 0 | met (+9.0 ps by the flow on the same extraction) | sign-off `slack`, r2 |
| Hold slack at FF | >= 0 | -5.1 ps func, 16 endpoints at the result SRAM; shift met | sign-off `slack`, r2 |
| Slew | 320 ps at every corner | 16 pins over at FF (worst 325.3 ps), none at SS or TT | sign-off `electrical`, r2 |
| Parasitics read back | every net annotated | pass | sign-off `parasitics`, r2 |
| Power, sustained workload | reported | 41.0 mW at TT (cells 22.0 mW, SRAMs 19.0 mW at the 3 mW budget) | sign-off `power`, r2 |
| Static IR drop | at most 3% a rail | VDD 4.16 mV (0.59%), VSS 2.66 mV (0.38%) at TT | sign-off `ir`, r2 |
| Clock latency at registers on port paths | within 30 ps of the mean | worst 21.1 ps (SS), 17.9 ps (FF) | sign-off `clocks` and `scripts/check_physical.sh`, r2 |
| Accumulator loops | single cycle, no exception, setup >= 0 | 24 loops, worst +129.8 ps at SS | `scripts/check_physical.sh`, r2 |
| Routing | M1 to M7, no overflow, no violation | no overflow, 0 router violations, no opens or shorts, 917,537 um of wire | sign-off `routing`, r2 |
| DRC, LVS | no marker, every pin on its net | pass (DRC on 77 of 384 windows) | sign-off `drc`, `lvs`, r2 |
| Die area | at most 37,125 um2 | 37,124 um2 | sign-off `size`, r2 |
| Cells | about 50,000 placed (customer's estimate); 117,809 synthesized (corrected plan) | 118,714 synthesized, 130,858 placed | r2 |
| Core utilization | 54% at the frozen netlist | 61.5% after routing (cells, taps, macros) | `scripts/check_physical.sh`, r2 |
| SLVT share | at most 32% of cells | 7.0% of cells, 6.0% of area | `scripts/check_physical.sh`, r2 |
| Scan | 16 chains, ring_clk alone in one | 214 ring_clk flops and 15 x 1,019 core_clk flops, every chain shifts | `scripts/check_scan.sh`, r2 |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, loop report | all written and read back | `make views`, r2 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor: one bit of the schedule's final_slot term) | sign-off `mutants`, r2 |
| Coverage | 90% lines and branches | 99.2% lines, 98.2% branches | sign-off `coverage`, r2 |
| Four-state reset | no unknown control output after reset | pass | `scripts/check_reset_x.sh`, r2 |

## Closed and open

Closed:

- The specification and interface (`doc/`), the bit-exact model with its
  generated vectors, the full-size RTL at LEGS = 3 (frozen), the
  self-checking testbench with coverage and mutants in CI, and the
  constraints by mode.
- The flow from synthesis to GDS, driven by make with a checkpoint per
  stage: clock trees, repair at both corners with margins derived from run
  r1 (specification, repair margins), global and detailed routing, fill and
  stream-out. `make signoff` rebuilds it all, runs the own checks and views
  and the full sign-off.
- The parasitics read-back. The 328 output registers that carried their port
  bit's name (res_out_data[27]) made SPEF readers take the port nets' inner
  nodes for pins of those registers. Synthesis now renames them, and
  `scripts/check_physical.sh` fails on any instance named like a net.
- Power and static IR drop under the workload, judged by sign-off at the
  specification's feed points. The grid was checked for breaks on r1 and
  kept. The drop map is in `doc/pictures/ir_vdd.png`.
- Setup at every corner, shift-mode hold, and slew at SS and TT.
- The hand-off views and their read-back checks (`make views`), the
  integration notes (`doc/integration.rst`) and the loop report.
- The floorplan's placement, kept free on the measured wire lengths and
  slack between units (specification, placement).

Open (each sign-off miss stands in `signoff/pending`):

- Hold at FF, -5.1 ps at 16 result SRAM inputs, and 16 pins at up to
  325.3 ps of slew at FF (run r2). The ECO stage (`make eco`) repairs both on
  the extracted wires (114 cells on 228 nets) and keeps every other wire, but
  its routing stalls at 268 M1 and M2 spacing violations next to the new
  cells. `FINAL_FROM` in `flow/config.mk` therefore feeds the routed database
  to the final stage. Releasing the neighbouring nets' wires is the next
  step.
- The clock tree's spread. The tree of run r2 cut the hold buffers from
  7,156 to 4,827, but core_clk's flops spread over 143.7 ps at SS against
  97.4 ps in r1, because one gated branch lands 46 ps early and the flow has
  no step that adds delay there.
- One surviving mutant (a bit of the schedule's final_slot term) needs a
  bench case that reaches it.
- The release run: `make signoff` has not been run once from a clean
  checkout and an empty `build/`. Run r2 ran each stage on the committed
  files of commit 90ce971, in several `make` calls.
- LEGS = 4 does not fit the 320-cycle schedule (about 326 to 331 cycles).
- A write caught by a ring reset after its request point can land while its
  status byte reads refused. The interface states this, and the host resends
  refused writes, which are idempotent.

The vectorless power and IR estimate (`scripts/check_power_ir.tcl`) stays as
a stand-in for when sign-off's checks cannot run. It reads about 18 times the
workload's power (424 mW in r2) and is not part of `make signoff`.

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
step, while run r4 shared the machine. CI has no stage past placement, so the
closure stages add nothing to it.

`make signoff` runs outside CI. In run r4 synthesis took 5 minutes, the
floorplan stages 3, global placement and stitching 35 (beside a CI run), the
tree 15 and its repair 14, global routing with its repair rounds 43,
RUN_R4_TIMES

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/tse_engine/` |
| `make cts`, `make route`, `make gds` | clock trees and repair, routing, fill and GDS |
| `make eco` | post-route ECO on the routed database (see the open list) |
| `make views` | hand-off views into `build/tse_engine/views/`, each read back |
| `make ci-flow` | flow through global placement, reports and floorplan check |
| `make check-scan` | scan shift simulation on the placed netlist |
| `make signoff` | everything to GDS, the own checks, the views and the full sign-off run |
| `make placement-picture`, `make unit-flow` | cells by unit, and wire length and slack between units |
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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
