======================
tse_engine Integration
======================

The tse_engine block is one device-level transient solver of the power-module
hardware-in-the-loop simulator. It takes a group of event words per 400 ns
step, returns the step's node voltages and device currents, passes a 256-bit
trace bus from its west edge to its east edge and is configured over an 8-bit
ring. The chip carries eight of them, each a flat ASAP7 hard block with six
fakeram_256x64 SRAMs, running on core_clk at 800 MHz and ring_clk at 100 MHz.

Behaviour at the ports is specified in *tse_engine Interface* and the design
in *tse_engine Specification*. Figures measured on a layout come from the
run named in each table. Run r5 is the release run (run r4's routed database
after the post-route ECO), r4 the run that rebuilt the block from an empty
build, r2 the closure run and r1 the first full pass.


Outline and pins
================

The die's lower-left corner is the origin, and every coordinate below is in
um from it. The core has a 2.16 um margin on every side of the die.

.. table:: Outline (run r1)

   ========================  ====================================================
   Item                      Value
   ========================  ====================================================
   Die                       235.44 x 157.68 um, 37,124 um\ :sup:`2`
   Core                      231.12 x 153.36 um, from (2.16, 2.16) to
                             (233.28, 155.52)
   Cells                     135,400 placed cells and six SRAMs, 62.5% of the
                             core with taps and macros (run r5)
   M7 supply straps          y 2.151 to 155.529 um
   Trace band                y 59.35 to 98.21 um, 42% of its M6 tracks held for
                             the trace bus
   ========================  ====================================================

Positions are pin centres in the final database of run r1. Buses run with bit 0 at the west or south end and
the single-bit ports after them, in the order given. Pins on M5 are 0.024 x
0.084 um at the north and south edges, pins on M4 0.3 x 0.024 um at the west
and east edges, and the pins of a group are 0.144 um apart. The span gives the
first and last pin centre along the edge.

.. table:: Pin map (run r1)

   =====  ==================================================  ====  =====  ===================
   Edge   Ports, in order along the edge                      Pins  Layer  Span (um)
   =====  ==================================================  ====  =====  ===================
   North  evt_in_data[0] to [63], evt_in_valid, evt_in_ready  66    M5     x 106.284 to 115.644
   North  core_clk, core_rst_n                                2     M5     x 117.516 to 117.660
   North  res_out_data[0] to [63], res_out_valid,             66    M5     x 128.460 to 137.820
          res_out_ready
   South  scan_en, scan_in[0] to [15], scan_out[0] to [15]    33    M5     x 113.340 to 117.948
   South  ring_clk, ring_rst_n, ring_in_data[0] to [7],       20    M5     x 118.092 to 120.828
          ring_in_valid, ring_out_data[0] to [7],
          ring_out_valid
   West   trc_in_data[0] to [255], trc_in_valid               257   M4     y 60.348 to 97.212
   East   trc_out_data[0] to [255], trc_out_valid             257   M4     y 60.348 to 97.212
   =====  ==================================================  ====  =====  ===================

VDD and VSS are the block's supply pins on its M7 straps (see `Power`_).

The block uses M1 to M7 and leaves M8 and M9 to the chip grid. No wire of the
block lies above M7, and the top routes over the block on M8 and M9 only.

======  ==========  ========================================================
Layer   Routing     Use in the block
        direction
======  ==========  ========================================================
M1      vertical    Cell pins and the standard-cell rails
M2      horizontal  Signals and the standard-cell rails
M3      vertical    Signals
M4      horizontal  Signals and clocks, west and east pins, SRAM pins and
                    rails
M5      vertical    Signals and clocks, north and south pins, supply straps
M6      horizontal  Signals and clocks, the trace band, supply straps
M7      vertical    Signals and clocks, supply straps and supply pins
M8, M9              Free for the chip grid
======  ==========  ========================================================


Power
=====

The block has one supply (VDD and VSS), at 0.63 V at the slow corner. Its grid
has M1 and M2 rails, M5 and M6 straps, and M7 straps that are also the supply
pins. The SRAMs' M4 rails are joined by M5 straps over each macro.

.. table:: Power grid (flow settings, positions from run r1)

   ======  ==========  =========  ===========  =========  ===============================
   Layer   Direction   Width      Spacing      Pitch      Role
   ======  ==========  =========  ===========  =========  ===============================
   M1, M2  horizontal  0.018 um                0.54 um    Rails along the cell rows
   M5      vertical    0.12 um    0.072 um     5.4 um     Straps
   M6      horizontal  0.288 um   0.096 um     5.4 um     Straps
   M7      vertical    0.544 um   0.256 um     10.8 um    Straps and supply pins, 22 per
                                                          rail, VSS at x 4.16 to 230.96 um
                                                          and VDD 0.8 um east of each
                                                          (x 4.96 to 231.76 um)
   ======  ==========  =========  ===========  =========  ===============================

The M7 spacing is the gap between a VSS strap and the VDD strap beside it, and
the pitch is that of one rail. The chip connects to the block by dropping vias
from its M8 straps onto these M7 straps.

Static IR drop must stay within 3% on each rail, which is 18.9 mV at 0.63 V.
This is the block's share, measured from its M7 pins down. The chip grid's
drop down to M8 adds to it and is counted in the chip's budget. The IR
analysis feeds each rail where the block's M7 straps cross chip M8 straps that
run west to east every 20 um for each rail, with VDD at y = 5 um and VSS at
y = 15 um and every 20 um above. That gives 176 feed points per rail. A chip
grid with another M8 pitch or offset feeds the block at other points, and the
block's drop must then be recomputed with them. The analysis counts each SRAM
at 3 mW (4.8 mA at 0.63 V) and the cells at the activity of the sustained
workload run. The drop along an SRAM's own rails is estimated at about 3 mV.

.. table:: Power and static drop (sign-off of run r5, TT, sustained workload)

   =============================  =====================================
   Figure                         Value
   =============================  =====================================
   Block power                    41.2 mW (cells 22.3 mW, SRAMs 19.0 mW)
   Static drop on VDD             4.29 mV (0.61%)
   Static drop on VSS             3.33 mV (0.48%)
   =============================  =====================================

The SRAMs are counted at the 3 mW budget on top of their typical model, so
the power and the drop are estimates there. The worst VDD drop lies in the
row above table SRAM 1, under a clock buffer at (48.7, 46.2) um.


Clocks
======

core_clk and ring_clk are asynchronous, and the block has no generated clock.
Each clock has its own tree of LVT buffers (BUFx4 to BUFx12) from its pin, and
every register, clock gate and SRAM is a sink of it. The port budgets count
from the mean arrival at the registers (see `Port budgets`_), so the top
balances its registers that talk to the block against that mean. Seen from the
top, the block's clock pin is a sink with the mean as its insertion delay.

The insertion delay runs from the clock pin to the register clock pins of the
rising edge. Early and late are derated by 0.95 and 1.05, and the midpoint is
their average. The mean is taken over the midpoints of the flops, so the SRAM
clock pins and the clock gates are left out. Port registers are the registers
that connect to a port.

.. table:: Clock insertion delay in ps (run r5)

   ========  ======  =========  =========  ======  ==========  ===============  ==========================
   Clock     Corner  Early min  Late max   Spread  Midpoints   Mean (midpoint)  Port registers, worst
                                                                                offset from the mean
   ========  ======  =========  =========  ======  ==========  ===============  ==========================
   core_clk  SS      331.5      452.6      121.0   354.6 to    375.8            +22.6 (769 registers)
                                                   423.0
   core_clk  FF      188.8      266.3      77.6    201.4 to    216.4            +17.8 (769 registers)
                                                   249.6
   ring_clk  SS      110.6      138.9      28.3    119.1 to    124.9            -5.7 (177 registers)
                                                   129.2
   ring_clk  FF      59.9       79.9       20.0    64.3 to     70.0             -5.8 (177 registers)
                                                   74.2
   ========  ======  =========  =========  ======  ==========  ===============  ==========================

Every port register is within 30 ps of its clock's mean at both corners.

Sign-off times each corner in a session of its own and picks the reference
register of the port budgets there. The stand-alone SDC views name the
register and its arrival.

.. table:: Mean arrival at the registers in ps, by sign-off (run r5)

   ======  ========  ========
   Corner  core_clk  ring_clk
   ======  ========  ========
   SS      375.8     124.9
   TT      277.1     90.8
   FF      221.6     72.6
   ======  ========  ========

The flow's own figure at FF (216.4 ps for core_clk) differs from sign-off's
by 5 ps, as in runs r1, r2 and r4, while at SS the two agree. We have not found
why the two timings differ at FF.


Port budgets
============

The block is timed against the budgets below, in both modes unless a row says
otherwise. The setup uncertainty is 35 ps and the hold uncertainty 10 ps, and
cell and wire delays are derated by 0.95 and 1.05 (0.90 and 1.10 for the
SRAM).

Every input and output delay is set against the clock pin of one reference
register, chosen per corner by the sign-off procedure at_mean_arrival. It
takes each register's latency midway between early and late, averages them
over the clock's registers (leaving out SRAMs and clock gates), and picks the
rising-edge register whose largest offset from that mean, over the corners of
the session, is the smallest. An input delay of 500 ps therefore means that
the data reaches the pin 500 ps after the clock edge reaches the block's
registers on average. Before the clock tree exists the delays count from the
ideal clock edge. At the top the block is a Liberty model, and the budgets
stand against the mean arrival in the clock table.

.. table:: Port budgets in ps, external delay max and min

   ============================================  ========  ===========  ============  =================
   Ports                                         Clock     Input delay  Output delay  Left inside the
                                                                                      block (setup)
   ============================================  ========  ===========  ============  =================
   evt_in_data, evt_in_valid, res_out_ready      core_clk  500 / 0                    715
   evt_in_ready, res_out_data, res_out_valid     core_clk               500 / 0       715
   trc_in_data, trc_in_valid                     core_clk  600 / 0                    615
   trc_out_data, trc_out_valid                   core_clk               600 / 0       615
   ring_in_data, ring_in_valid                   ring_clk  4000 / 0                   5965
   ring_out_data, ring_out_valid                 ring_clk               4000 / 0      5965
   scan_in[0], scan_out[0]                       ring_clk  2000 / 0     2000 / 0      7965 func,
                                                                                      2965 shift
   scan_in[15:1], scan_out[15:1], func           core_clk  400 / 0      400 / 0       815
   scan_in[15:1], scan_out[15:1], shift          core_clk  2000 / 0     2000 / 0      2965
   ============================================  ========  ===========  ============  =================

The stream budgets assume that the fabric's registers sit next to the north
edge. The trace budget gives more of the cycle to the wire, because the next
engine on the trace bus can sit across the die. The ring is slow and its
budget allows any distance on the die. The minimum delays are 0, so hold at
the pins was closed as if the neighbour launched and captured exactly at the
mean arrival. Any skew of the neighbour's clock against that arrival is the
top's to cover. A path between two engines is covered by neither engine's
budget alone, so the top times it on the Liberty models.

The resets have no budget against a clock. The path from each reset pin to its
synchronizer is bounded to 1.25 ns and is not timed for hold. scan_en is a
constant in each mode (low in func, high in shift), so its switching is not
timed in the block, and the top must let it settle before the first clock edge
of the new mode.

.. table:: Drivers and loads

   ================================================  =======================================  ====================================
   Ports                                             Assumed by the constraints               Present in the final netlist (run r1)
   ================================================  =======================================  ====================================
   core_clk, ring_clk                                Driven by BUFx4_ASAP7_75t_R              Two BUFx12_ASAP7_75t_L tree roots on
                                                                                              core_clk, one on ring_clk
   Every other input                                 Driven by BUFx4_ASAP7_75t_R              One BUFx2 input buffer (R, L or SL)
   evt_in_ready, res_out_*, ring_out_*, scan_out*    4 fF load                                Driven by BUFx2_ASAP7_75t_L
   trc_out_*                                         10 fF load                               Driven by BUFx2_ASAP7_75t_L
   ================================================  =======================================  ====================================


Resets
======

core_rst_n and ring_rst_n are active low and asynchronous at the pins, so the
top can drive them from any clock or from none. Each is synchronized by two
flops in its own domain. They can be applied alone or together, and the block
is tested at the minimum lengths below in both cases.

.. table:: Resets

   ==========  ===============================  ============================================  ============================================
   Reset       Low for at least                 Clears                                        While it is low
   ==========  ===============================  ============================================  ============================================
   core_rst_n  64 core_clk and 8 ring_clk       Sequencer, pipelines, leg state, event and    evt_in_ready and res_out_valid are low,
               cycles, whichever is longer      result buffer pointers, table-write queue,    and the ring and trace bus pass through.
               (80 ns in func, 320 ns in        shadow and working configuration, RUN,        The tables keep their contents.
               shift)                           flags, STEP, DROPPED
   ring_rst_n  8 ring_clk cycles (80 ns in      Packet decoder and the request side of the    The ring passes through, and the engine
               func, 40 ns in shift)            crossing                                      keeps stepping on its present
                                                                                              configuration.
   ==========  ===============================  ============================================  ============================================

The trace pipeline and the ring's forwarding stage are never reset, so a
reset of one engine does not disturb its neighbours' traffic. Which packets a
reset refuses is given in *tse_engine Interface*, sections *Status byte and
read data* and *Reset behaviour at the ports*. The lengths are derived in
*tse_engine Specification*, section *Resets*.


Configuration ring
==================

The ring pins are on the south edge. ring_out of one engine connects to
ring_in of the next, and the last engine's ring_out returns to the host. Each
engine forwards data and valid through one register stage, so it adds one
ring_clk cycle to the ring.

An engine has no address pin. Its address is its place on the ring counted
from the host, because every engine forwards a packet's first byte (the hop
count) as hop − 1 and takes the packet when that is 0. The host sends hop
count k to reach the k-th engine after it, and a packet returns with its hop
count lowered by the number of engines (0xFB for hop 3 on a ring of eight).
Only the addressed engine writes the status byte, byte 15 of the packet.

======  ===============================================================
Status  Meaning
======  ===============================================================
0x00    No engine took the packet (hop count 0, or above the number of
        engines).
0x01    Done by the addressed engine.
0x02    Refused by the addressed engine. The host sends it again.
======  ===============================================================

Writes are idempotent and no read clears anything, so resending a refused
packet is always safe. When a packet is refused, what a refused packet may
have done, and the spacing between packets are given in *tse_engine
Interface*, section *Configuration ring*.


Trace bus
=========

trc_out_data and trc_out_valid repeat trc_in_data and trc_in_valid exactly 2
core_clk cycles later, through two flop stages with no reset and no clock
gate. The latency is fixed and does not depend on the engine's state or
resets.

The trace pins are on the middle third of the west edge (in) and of the east
edge (out), and bit i of trc_in sits at the same height as bit i of trc_out.
The stage-1 flops form a column at the west edge and the stage-2 flops a
column at the east edge. Between them the bus runs west to east on M6 (M4 near
the ends) through a band whose M6 tracks are partly held for it (see the
outline table).


Scan
====

Full scan uses 16 chains. The ring_clk registers form chain 0 and the core_clk
registers fill chains 1 to 15 evenly, so no chain mixes clocks. Chain n runs
from scan_in[n] to scan_out[n]. The scan flops are SDFH cells with a QN output
only, so the data inverts at every flop, and a chain with an odd number of
flops delivers its pattern inverted.

.. table:: Scan chains (run r5)

   =======  ========  ================  ==========
   Chain    Clock     Flops             Output
   =======  ========  ================  ==========
   0        ring_clk  214               true
   1 to 15  core_clk  1,019 each        inverted
   Total              15,499
   =======  ========  ================  ==========

Every chain shifted through its length in the scan shift simulation on the
final netlist of run r5.

In shift mode scan_en is high and both clocks run at 5 ns (200 MHz). scan_en
opens every clock gate through its test-enable pin and holds each SRAM's chip
enable and write enable low. Shift mode is timed with the same uncertainties
and derates as func, the scan port budgets of the budget table, and the
functional budgets on every other port.


Views
=====

``make views`` writes the views below from the final database into
build/tse_engine/views/ and reads each one back. ``make signoff`` runs it.

===========================  =================================================
View                         Contents and read-back
===========================  =================================================
tse_engine.gds               The block's layout. The SRAM cell is empty.
                             Cell count compared with the database.
tse_engine.lef               Abstract with the signal pins, the M7 supply
                             pins and obstructions on M1 to M7. Pins compared
                             by name, layer and position with the database.
tse_engine_ss.lib            Timing model at 0.63 V and 100 C.
tse_engine_ff.lib            Timing model at 0.77 V and 0 C. Each model is
                             written in a session with only its corner's
                             libraries and without a driving cell, and one
                             input and one output per interface are compared
                             with the block's own timing within 2 ps.
tse_engine.v                 Netlist without taps, fill and decap.
tse_engine_pg.v              Netlist with every cell and the supply pins.
tse_engine_ss.spef,          Extracted parasitics. Both come from the kit's
tse_engine_ff.spef           one rules file, so they are the same
                             extraction. Every pin must read back annotated.
tse_engine_func.sdc,         Stand-alone constraints for each mode. The port
tse_engine_shift.sdc         budgets are set against a named reference
                             register with its arrival given, and each
                             exception carries its reason.
loops.txt                    The accumulator loops, each a single-cycle
                             register-to-register path with no exception,
                             with its setup slack at SS.
===========================  =================================================

The models carry no on-chip-variation derate, because the model writer drops
derates, so the top applies its own. The block's 10% derate on the SRAM is
not in them either. In shift mode OpenSTA passes no clock edge through a clock
gate whose test enable is held high, so the 5,522 registers behind the gates
stay untimed there (run r1). The read-back check accepts exactly those
endpoints, and sign-off times them.


Estimated or not checked
========================

Run r5 passed every check of sign-off. The items below were still estimated
or left out, or leave little margin.

.. table:: Estimates, gaps and thin margins (run r5)

   ==========================  ===================================================================
   Item                        State
   ==========================  ===================================================================
   SRAM timing                 The kit's SRAM model is typical only, so every arc through an SRAM
                               is an estimate. Its cell delay is derated by 0.90 and 1.10 in
                               place of 0.95 and 1.05 inside the block, and the Liberty views
                               carry no derate.
   SRAM layout                 The SRAM has no layout in the kit. Its cell is empty in the GDS,
                               and DRC and LVS take it as a black box from its LEF pins.
   DRC                         Sign-off ran the deck on 77 of the die's 384 windows and found no
                               marker in the judged rules. 38,229 markers in 15 rules that stock
                               blocks also break were not judged.
   LVS                         The kit has no LVS deck. The GDS's metal and vias were traced to
                               the cells' pins, and no device was extracted.
   Antenna                     Not checked, because the kit has no antenna rules.
   Parasitics                  The kit has one set of extraction rules, so SS and FF use the same
                               RC.
   Hold                        +3.7 ps at FF in both modes, inside the jacobian register file.
                               The block's hold is met but thin, so a top that times it flat
                               should not count on more margin there.
   Slew                        Worst 256.5 ps at SS against the 320 ps limit.
   FF libraries                The fast SIMPLE RVT library has XOR, XNOR and HA arcs that the
                               slow one lacks.
   Non-default rule nets       Checked against the LEF's spacing, not against their rule's.
   ==========================  ===================================================================
