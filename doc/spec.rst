========================
tse_engine Specification
========================

The tse_engine block is the device-level transient solver of the power-module
hardware-in-the-loop simulator. One engine holds LEGS half-bridge legs (planned
3) and advances all of them by one backward-Euler step of 400 ns every 320
cycles of core_clk at 800 MHz, in real time. The host reduces the linear part
of each leg to four nonlinear nodes. The engine adds the leg's two IGBTs and two
diodes, evaluated from tables, and solves for the node voltages with two Newton
iterations per step. The chip carries eight engines, and each is hardened as a
flat ASAP7 block of about 50,000 cells with six fakeram_256x64 SRAMs.

What is seen at the ports and registers is specified in *tse_engine Interface*.
Figures marked planned or estimated come from the plan. Figures taken from
the RTL or a flow run name their source, and the run records in runs/ hold
the measured sizes.


What the engine computes
========================

Legs, nodes and devices
-----------------------

Each leg has nodes 0 to 3, referred to ground, which is not a node. The host
supplies the linear network as a symmetric conductance matrix :math:`Y` (ten
values per leg) and, for each step, a source vector :math:`s` of four currents
and a gate word. The engine adds four devices to each leg:

- d0, the upper IGBT, and d1, the upper diode;
- d2, the lower IGBT, and d3, the lower diode.

Even devices are IGBTs and odd ones are diodes. Device d has its anode at node
:math:`p_d` and its cathode at node :math:`n_d`, both taken from NODE_MAP. The
map is the same for all legs and must have :math:`p_d \ne n_d`. The device
voltage is :math:`V_d = v_{p_d} - v_{n_d}`, and its current flows from
:math:`p_d` to :math:`n_d`. The gate word gives each IGBT a gate-voltage band
from 0 to 7 (d0 from bits [2:0], d2 from bits [6:4]), and band 0 means the gate
is off.

The engine keeps the following state for each leg. Core reset sets all of it
to +0 and the bands to 0.

=============================  ============================================================
State                          Meaning
=============================  ============================================================
:math:`v_0 \ldots v_3`         Node voltages, the last solution.
:math:`x_0 \ldots x_3`         Device states: IGBT tail current, diode recovery current.
:math:`I_0 \ldots I_3`         Device currents (Idev), from the last step's second iteration.
:math:`g^C_d, I^C_d`           Step companion conductance and current of each device.
:math:`s_0 \ldots s_3`, bands  Sources and gate word, held from the last group applied.
=============================  ============================================================

The working configuration holds :math:`1/h` (INV_H), the convergence
tolerance, NODE_MAP, six table grids and the ten :math:`Y` values of each leg.

Companion model
---------------

Backward Euler turns each device into a conductance in parallel with a current
source at each Newton iteration. The static current is linearized about the
present device voltage, so :math:`i(V) \approx g V + I^{eq}` with :math:`g` the
table slope. The junction capacitance, the IGBT tail current and the diode
recovery current are lagged by one step. They are evaluated once per step from
the previous step's solution and enter both iterations as the constant terms
:math:`g^C` and :math:`I^C`. We lag them because evaluating them in every
iteration would triple the lane slots per leg-iteration and break the 23-cycle
evaluation limit (*Design Review*, finding R2).

Below, :math:`\mathrm{fma}(a,b,c) = ab + c` rounded once, and
:math:`\mathrm{AU}_g(x, y)` is the address unit of grid :math:`g`, which returns
the device voltage, the offset into the grid and the table address (see `Device
tables`_). A minus sign on an FMA operand is a sign flip of that operand.

Step terms
----------

At the start of each step, for each device d, from :math:`v` as it stands
(the previous step's solution):

.. math::

   (V^P_d,\ o^C_d,\ a^C_d) = \mathrm{AU}_{g}(v_{p_d}, v_{n_d}),
   \quad g = 2 \text{ (IGBT) or } 3 \text{ (diode)}

   C_d = \mathrm{fma}(\mathit{slope}^C, o^C_d, \mathit{value}^C),
   \qquad g^C_d = \mathrm{fma}(C_d, 1/h, +0)

   (\cdot,\ o^T_d,\ a^T_d) = \mathrm{AU}_{g}(x_d, +0),
   \quad g = 4 \text{ (IGBT) or } 5 \text{ (diode)}

   t_d = \mathrm{fma}(\mathit{slope}^T, o^T_d, \mathit{value}^T),
   \qquad I^C_d = \mathrm{fma}(-g^C_d, V^P_d, t_d),
   \qquad x_d \leftarrow t_d

The capacitance comes from table 2 and the decay value :math:`t_d` from table
3. Table 3 holds the decay of the tail or recovery current over one step, so
:math:`t_d` is the state one step later.

Newton iterations
-----------------

Each leg gets two iterations in series. In each, all four devices are evaluated
from the present :math:`v`, with grid 0 (IGBT, in its band's region) or grid 1
(diode):

.. math::

   (V_d,\ o_d,\ a_d) = \mathrm{AU}_{g}(v_{p_d}, v_{n_d}),
   \qquad g_d = \mathit{slope}

   I_d = \mathrm{fma}(\mathit{slope}, o_d, \mathit{value}),
   \qquad I^{eq}_d = \mathrm{fma}(-g_d, V_d, I_d)

The matrix and right-hand side are then accumulated, normalized to FP32 and
solved for the new node voltages :math:`u`, in the order given below. After
the second iteration the engine keeps that iteration's :math:`I_d` as Idev and
checks convergence:

.. math::

   \Delta_i = \mathrm{fma}(-1.0, v_i, u_i), \qquad i = 0 \ldots 3

Here :math:`v` is the second iteration's input. If any
:math:`|\Delta_i| > \mathit{tol}`, the leg's sticky NONCONV flag is set, and
the step completes normally. After each iteration, :math:`v \leftarrow u`.

History update
--------------

After the second iteration, each device that conducts takes its current as
its state, :math:`x_d \leftarrow I_d`. An IGBT conducts when its band is not 0.
A diode conducts when :math:`I_d > 0` (sign bit 0 and not zero). A device that
does not conduct keeps :math:`x_d = t_d` from the step start. The leg's four
result words are then written (*tse_engine Interface*, section *Result
words*).

Fixed order of every sum
------------------------

Saturating Q32.32 additions and FP32 operations do not associate, so the order
of every sum is fixed here. It is the same for all legs and all LEGS values,
and the reference model follows it. We write :math:`\oplus` for the saturating
Q32.32 addition, applied left to right, with devices taken in ascending order
d = 0 to 3. A term with a minus sign is negated in FP32 before its aligner,
that is :math:`\mathrm{align}(-x)` and not :math:`-\mathrm{align}(x)`,
because negating an aligned :math:`-2^{63}` would overflow.

Diagonal entries, with :math:`d \ni i` meaning :math:`i \in \{p_d, n_d\}`:

.. math::

   A_{ii} = \mathrm{align}(Y_{ii})
   \oplus \bigoplus_{d \ni i} \mathrm{align}(g^C_d)
   \oplus \bigoplus_{d \ni i} \mathrm{align}(g_d)

Off-diagonal entries (:math:`i \ne j`), with :math:`d \sim ij` meaning
:math:`\{p_d, n_d\} = \{i, j\}`, and :math:`Y_{ij} = Y_{ji}`:

.. math::

   A_{ij} = \mathrm{align}(Y_{ij})
   \oplus \bigoplus_{d \sim ij} \mathrm{align}(-g^C_d)
   \oplus \bigoplus_{d \sim ij} \mathrm{align}(-g_d)

Right-hand side, with :math:`\sigma_{id} = -1` when :math:`i = p_d`,
:math:`+1` when :math:`i = n_d`, and the term left out otherwise:

.. math::

   b_i = \mathrm{align}(s_i)
   \oplus \bigoplus_{d} \mathrm{align}(\sigma_{id} I^C_d)
   \oplus \bigoplus_{d} \mathrm{align}(\sigma_{id} I^{eq}_d)

Each entry is normalized to FP32 after its last stamp, giving the FP32 matrix
:math:`A` and vector :math:`b` that the solver works on in place. Gaussian
elimination on the diagonal pivot runs for :math:`k = 0, 1, 2`, and for every
row :math:`i > k` and column :math:`j > k`:

.. math::

   r_k = \mathrm{recip}(A_{kk}), \qquad
   m_{ik} = \mathrm{fma}(A_{ik}, r_k, +0)

   A_{ij} \leftarrow \mathrm{fma}(-m_{ik}, A_{kj}, A_{ij}), \qquad
   b_i \leftarrow \mathrm{fma}(-m_{ik}, b_k, b_i)

Back substitution follows, with the rows taken from :math:`i = 2` down to 0
and, within a row, the terms from :math:`j = 3` down to :math:`j = i + 1`:

.. math::

   r_3 = \mathrm{recip}(A_{33}), \qquad u_3 = \mathrm{fma}(b_3, r_3, +0)

   t \leftarrow b_i, \qquad
   t \leftarrow \mathrm{fma}(-A_{ij}, u_j, t), \qquad
   u_i = \mathrm{fma}(t, r_i, +0)

Only the order of values is fixed. Operations whose operands are ready may run
in any cycle order, and within one :math:`k` the updates are independent.


Arithmetic
==========

FP32 operands are canonicalized by the unit that consumes them. Exponent 0
(zero or subnormal) becomes a zero with the same sign. Exponent 255 (infinity
or NaN) becomes the largest finite value (0x7F7FFFFF) with the encoding's sign
and sets the SAT flag. SAT is one sticky flag for all the rules in this section.

======================  ========================================================================
Operation               Rule
======================  ========================================================================
FMA                     :math:`ab + c` is computed exactly and rounded once to 24 significant bits,
                        to nearest even, with unbounded exponent. A rounded magnitude of
                        :math:`2^{128}` or more gives ±0x7F7FFFFF and sets SAT. A rounded magnitude
                        below :math:`2^{-126}` gives a zero with the sign of the exact value. An exact
                        zero sum is +0, unless :math:`ab` and :math:`c` are both negative zeros,
                        which gives −0. A multiply is an FMA with :math:`c = +0`.
Reciprocal              :math:`1/a` rounded to nearest even, with the same overflow and flush
                        rules. :math:`a = \pm 0` gives ±0x7F7FFFFF with the zero's sign and sets
                        SAT.
Align (FP32 to Q32.32)  :math:`a \cdot 2^{32}` rounded to the nearest even integer. A result
                        outside :math:`[-2^{63}, 2^{63}-1]` saturates to the nearer end and sets
                        SAT. Zero gives 0.
Normalize (to FP32)     :math:`q \cdot 2^{-32}` rounded to nearest even. 0 gives +0. It cannot
                        saturate.
Q32.32 add, subtract    Exact, then clamped to :math:`[-2^{63}, 2^{63}-1]`, with SAT when
                        clamped.
Compare                 :math:`|x| > \mathit{tol}` on canonicalized values, comparing the low
                        31 bits as unsigned numbers.
======================  ========================================================================

Q32.32 is a 64-bit two's complement number with 32 fraction bits, so it spans
about ±2.1 × 10\ :sup:`9` with a resolution of 2\ :sup:`-32`. The results are
bit-exact against the reference model, which uses the same rules.


Device tables
=============

Formats and regions
-------------------

Each of the four tables is one 256 x 64 SRAM. A word holds a value and a slope,
both FP32, as {value[63:32], slope[31:0]}. An interpolation is
:math:`\mathrm{fma}(\mathit{slope}, o, \mathit{value})`, and for the current
tables the slope is also the companion conductance.

====  ============================  ===========  ======  ======  ==============================
Grid  Table                         Region base  Points  Units   Indexed by
====  ============================  ===========  ======  ======  ==============================
0     table 0, IGBT current         32 × band    32      A, A/V  IGBT :math:`V_d`
1     table 1, diode current        0            256     A, A/V  diode :math:`V_d`
2     table 2, IGBT :math:`C_{ce}`  0            128     F, F/V  previous-step IGBT :math:`V_d`
3     table 2, diode :math:`C_j`    128          128     F, F/V  previous-step diode :math:`V_d`
4     table 3, tail decay           0            128     A, A/A  IGBT state :math:`x_d`
5     table 3, recovery decay       128          128     A, A/A  diode state :math:`x_d`
====  ============================  ===========  ======  ======  ==============================

Table 0 holds eight gate-voltage bands of 32 collector-voltage points. The same
tables and grids serve all legs.

Grids and address computation
-----------------------------

Every grid is uniform with a power-of-two spacing, so the address and offset
come from an aligner and a shift instead of a multiply. Grid g has a Q32.32
origin :math:`O_g` and a shift :math:`k_g` from 0 to 55, giving a spacing of
:math:`2^{k_g - 32}` volts or amperes. The address unit takes two FP32 values
(or one, with :math:`y = +0`):

.. math::

   D = \mathrm{align}(x) \ominus \mathrm{align}(y), \qquad
   U = D \ominus O_g, \qquad
   i = U \gg_a k_g

   \mathit{idx} = \min(\max(i, 0), N_g - 1), \qquad
   \mathit{offset} = U \ominus (\mathit{idx} \ll k_g)

   \mathit{address} = \mathit{base}_g + \mathit{idx}, \qquad
   o = \mathrm{normalize}(\mathit{offset}), \qquad
   V = \mathrm{normalize}(D)

:math:`\ominus` is the saturating Q32.32 subtraction and :math:`\gg_a` an
arithmetic shift. The last subtraction is computed exactly before it
saturates. An index beyond either end of the grid is clamped to the end point
while the offset is kept, so the end segment extrapolates. The difference of
two node voltages is exact in Q32.32, which is why we align before we
subtract.

Example. Grid 0 has its origin at −1.0 V (GRID_ORIGIN_HI 0 = 0xFFFFFFFF,
GRID_ORIGIN_LO 0 = 0x00000000) and a shift of 31, so the points are 0.5 V
apart. The upper IGBT sits between nodes at 7.25 V (0x40E80000) and 0.5 V
(0x3F000000) with band 5.

===============================================  ===================  ===========================
Quantity                                         Q32.32 or FP32       Value
===============================================  ===================  ===========================
:math:`D`                                        0x00000006_C0000000  6.75 V
:math:`U = D - O_0`                              0x00000007_C0000000  7.75 V
:math:`i = U \gg 31`                             15                   point 15
:math:`\mathit{offset} = U - (15 \ll 31)`        0x00000000_40000000  0.25 V
address                                          32 × 5 + 15          175 (0xAF)
table word at 175                                0x42200000_41000000  value 40.0 A, slope 8.0 A/V
:math:`I = \mathrm{fma}(8.0, 0.25, 40.0)`        0x42280000           42.0 A
:math:`I^{eq} = \mathrm{fma}(-8.0, 6.75, 42.0)`  0xC1400000           −12.0 A
===============================================  ===================  ===========================

The companion pair is :math:`g = 8.0` A/V and :math:`I^{eq} = -12.0` A, and
:math:`8.0 \times 6.75 - 12.0 = 42.0` A recovers the device current. With a
device voltage of −3.0 V instead, :math:`U = -2.0` V and :math:`i = -4`, so the
index clamps to 0 at address 160 and the offset stays −2.0 V, which
extrapolates below the first point.


Units
=====

========================  ======================================================================
Unit                      Contents
========================  ======================================================================
Step sequencer            Step counter (cycles 0 to 319), static issue schedule, event read-out
                          at step start, result pushes and status word, table-update window,
                          sticky flags. It is the only control-heavy unit.
Leg state                 Per leg, in FP32 flops: :math:`v`, :math:`x`, Idev, :math:`g^C`, :math:`I^C`,
                          sources and gate word.
Device evaluator          FMA lane E with the address units and the table reads. Per device
                          and iteration it runs two passes (interpolation, then companion
                          current), 8 lane slots per leg-iteration. Once per step it also runs
                          the step terms.
Aligners                  Three, one behind each FMA lane, FP32 to Q32.32.
Stamp accumulators        Four, one per stamp position of a device with terminals :math:`a < b`:
                          :math:`(a,a)`, :math:`(b,b)`, :math:`(a,b)` and :math:`(b,a)` for a conductance, with the
                          current stamps :math:`(a)` and :math:`(b)` on the first two. Each adds one aligned
                          stamp per cycle, saturating, back to back into one entry of a
                          20-entry Q32.32 accumulation buffer for the leg being stamped.
Normalizers               Four, Q32.32 to FP32. An entry is normalized as soon as its last
                          stamp lands. Normalizer 0 writes diagonal entries, 1 the right-hand
                          side, 2 the upper triangle and 3 the lower triangle.
Jacobian register file    Flops, 20 FP32 entries per leg: :math:`A_{ij}` at entry :math:`4i + j`, :math:`b_i` at
                          entry :math:`16 + i`. Each solver lane reads two entries and writes one per
                          cycle, and each normalizer writes only its region. One clock gate
                          per leg.
Linear solver             FMA lanes S0 and S1 and one reciprocal unit. Elimination, back
                          substitution and the convergence check, in place in the register file.
Event and result buffers  One SRAM each, with the event parser and read-out, and the result
                          reservation and drain.
Configuration             Register map, shadow and working sets, commit, flags, table-write
                          queue of 4 words, core side of the ring crossing.
Ring interface            ring_clk domain: forwarding stage (never reset), packet decoder,
                          request side of the crossing.
Trace pipeline            256 data bits and valid through two flop stages, fixed latency of
                          2 core_clk cycles, no reset and no clock gate.
========================  ======================================================================

The FMA lanes take 3 cycles and the reciprocal 5, both fully pipelined without
stall. The two-level storage (a Q32.32 accumulation buffer for the leg being
stamped, then an FP32 register file per leg) keeps the many-ported storage
narrow (*Design Review*, finding R3).


Pipeline and evaluation latency
===============================

The evaluation latency runs from a leg-iteration's first node-voltage read to
its last FP32 write into the Jacobian register file. The limit is 23 cycles.
The planned stages are:

=======================================================  ==========
Stage                                                    Cycles
=======================================================  ==========
Node-voltage read, align and subtract, address           3
Table read (address register, SRAM, output register)     2
Pass 1 and pass 2, four devices interleaved on lane E    3 + 3 + 3
Align the last companion current                         1
Four accumulates into the shared node's entry            4
Normalize                                                2
Register-file write                                      1
Total (planned)                                          22
=======================================================  ==========

The four devices issue pass 1 in consecutive cycles, and each device's pass 2
issues as its pass 1 returns, so the last pass 2 result comes 3 + 3 + 3 cycles
after the first pass 1. The node shared by all four devices (the leg's
midpoint) takes four right-hand-side stamps in one entry, one per cycle. That
entry is the last to finish, and the other entries are normalized as they
complete.

That leaves one cycle of margin. Each FMA stage adds 2 cycles to this chain
(two passes in series) and about 24 cycles to a leg (about 12 dependent FMA
passes per iteration), so the FMA stays at 3 stages. A fourth stage would give
24 cycles here and is not allowed.

The limit is held by an assertion in the RTL and by the project's own latency
script, which probes the evaluator's node-voltage reads and the register
file's writes in simulation at LEGS = 3 and 2 and fails above 23. LEGS = 4
does not elaborate.

The solve of one leg-iteration has a critical chain of about 52 cycles: four
reciprocals, three elimination updates and the back substitution.


Step schedule
=============

The schedule is static. One table of issue slots, indexed by the step counter,
is the same in each step, and nothing in it depends on data. A step is 320
core_clk cycles at any LEGS value. While RUN is 1 a new step starts every
320 cycles. When RUN is cleared the running step completes and no new one
starts. Step numbers are 16 bits, and the first step after core reset is
step 0.

At step start (cycle 0), in this order:

1. If a commit is pending, the shadow configuration is copied into the working
   set. The working set changes on the clock edge that ends cycle 0, so the
   step uses the new values from cycle 1 on.
2. The event read-out applies the step's group or flags an underrun
   (*tse_engine Interface*, section *Event input*). It finishes within 40
   cycles, and no leg uses its sources or gate word before then.
3. Room for the step's 4 × LEGS + 1 result words is reserved, or the step's
   results are dropped.

Each leg then runs its step terms on lane E (about 14 cycles), two iterations
in series, the history update and its result words. A leg-iteration loads the
constant part of its matrix (linear conductances, sources and step companion
terms) while its table reads and FMA passes are in flight. With accumulators
tied to stamp positions, the 12 off-diagonal linear conductances pass through
two accumulators, so this load takes 6 cycles (*Design Review*, finding R10).
The leg then stamps its four devices, normalizes and solves on S0, S1 and the
reciprocal. Legs start about 20 cycles apart so that their solves share the
solver lanes.

After the step's last table read the table-update window opens and lasts to
the end of the step. Queued table writes are written one per cycle while it is
open, so all legs of a step read one version of each table and a write is
first seen by the next step. The status word is written when the window closes
at the end of the step, so its count of applied writes is final.

The cycle table is generated by ``tools/gen_schedule.py`` into
``rtl/tse_schedule_pkg.sv``. The generator list-schedules every solver
operation of the step on lanes S0 and S1 and the shared reciprocal, checks
the result against the arithmetic model, and places the evaluator programs
at their minimum spacing (step terms to step terms 23 cycles, iteration to
iteration 28, step terms to an iteration of another leg 12). Iteration 1 of
leg 0 starts at cycle 41, after the longest event read-out. For LEGS = 3 the
programs start at these cycles:

.. table:: Start cycles at LEGS = 3 (from the generated schedule)

   ===============================  ==========  ==========  ==========
   Program                          Leg 0       Leg 1       Leg 2
   ===============================  ==========  ==========  ==========
   Step terms                       1           24          53
   Iteration 1                      41          69          97
   Node voltages loaded (solve 1)   131         159         186
   Iteration 2                      132         160         188
   History update                   150         178         206
   Result words                     223         251         278
   ===============================  ==========  ==========  ==========

The table-update window runs from cycle 201 to 281, and the status word is
formed at cycle 282 and written at 283, so a step's work ends 37 cycles before
the next step starts. At LEGS = 2 the window runs from cycle 173 to 253, and
the status word is formed at cycle 254 and written at 255. LEGS = 4 needs about 326 to
331 cycles with these program spacings, so no schedule fits and the RTL
refuses to elaborate at LEGS = 4. A shorter iteration spacing (about 26
cycles) would be needed.


Memories
========

All six memories are fakeram_256x64 macros (16.72 x 42 um, pins on one long
edge on M4, M1 to M4 blocked), 4,213 um\ :sup:`2` together. Each sits behind
the ``tse_sram`` wrapper. Its clock is gated off when it is not accessed, and
chip enable and write enable are forced low while scan_en is high. Read data
is valid only in the cycle after a read and is registered by the caller,
because the macro's model gives unknown data in other cycles.

=============  ==========  ==========================================================
Memory         Instance    Contents
=============  ==========  ==========================================================
Table 0        u_table0    IGBT collector current, 8 bands × 32 points.
Table 1        u_table1    Diode forward current, 256 points.
Table 2        u_table2    IGBT :math:`C_{ce}` (entries 0 to 127), diode :math:`C_j` (128 to 255).
Table 3        u_table3    IGBT tail decay (0 to 127), diode recovery decay (128 to 255).
Event buffer   u_mem       16 slots of 16 words. A group's words go to its slot in
                           order, and its step number goes to word 15 when the group
                           is committed.
Result buffer  u_mem       Circular buffer of 256 result words.
=============  ==========  ==========================================================

Tables are written only from the ring, through the table-write queue and the
update window, and core reset does not clear them.


Clocks
======

================  =======  ======================================================
Clock             Period   Use
================  =======  ======================================================
core_clk          1.25 ns  Everything but the ring interface. SS corner, 0.63 V,
                           100 C, setup uncertainty 35 ps, hold 10 ps.
ring_clk          10 ns    Ring forwarding, decoder and the request side of the
                           crossing. Asynchronous to core_clk.
both, shift mode  5 ns     Scan shift at 200 MHz.
================  =======  ======================================================

There are no generated clocks. Clock gates (``tse_clock_gate`` around
ICGx1_ASAP7_75t_R) sit on the table, buffer and register-file writes, and
scan_en drives their test-enable pin.

The only data crossing is between the ring interface and the configuration.
It is a 4-phase request and acknowledge. The request goes through 3 flops into
core_clk and the acknowledge through 2 flops into ring_clk. The request data
(command, address, 64 data bits) is held in a ring_clk register while the
request is high, and the core's answer (done or refused, 32 read bits) is held
while the acknowledge is high. The core domain's reset state also reaches
ring_clk through a 2-flop synchronizer. The ring timing of the crossing is
given in *tse_engine Interface*, section *Crossing timing*.

The port budgets leave the following share of the cycle inside the block,
after the external delay and the setup uncertainty.

============================  ==============  =====================
Ports                         External delay  Left inside the block
============================  ==============  =====================
evt_in, res_out               500 ps          715 ps
trc_in, trc_out               600 ps          615 ps
ring_in, ring_out (ring_clk)  4 ns            about 6 ns
============================  ==============  =====================


Resets
======

core_rst_n and ring_rst_n are active low and asynchronous at the pins. Each is
synchronized by two flops in its own domain, and every register uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
trace pipeline and the ring forwarding stage are never reset, so a reset of
one engine does not disturb its neighbours' traffic. Writes are idempotent and
no read clears anything, so the host can repeat any transfer that a reset
refused.

==========  ======================================================  =================================
Reset       Clears                                                  Leaves alone
==========  ======================================================  =================================
core_rst_n  Sequencer, pipelines, leg state (:math:`v`, :math:`x`,  Table contents, trace pipeline,
            Idev, sources, gate words), event and result buffer     ring forwarding, the ring domain.
            pointers and counters, table-write queue, shadow and
            working configuration, RUN, flags, STEP, DROPPED.
ring_rst_n  Packet decoder and the request side of the crossing.    Everything on core_clk, trace
                                                                    pipeline, ring forwarding (which
                                                                    keeps decrementing hop counts).
==========  ======================================================  =================================

While the core domain is in reset, evt_in_ready and res_out_valid are low and
packets addressed to this engine are refused. While the ring domain is in
reset, packets addressed to this engine are refused and the engine steps on
with its present configuration. A reset that begins just before the edge that
takes a packet's status byte can be missed, as *tse_engine Interface*, section
*Status byte and read data*, states. After its reset the decoder acts only on
packets whose header it saw out of reset.

Minimum lengths
---------------

A reset must last long enough for its synchronizer and for the crossing to
reach a known phase on both sides. A 2-flop synchronizer takes up to 3 cycles
of its clock to pass a change (one for the phase, two for the flops), and a
3-flop one up to 4.

ring_rst_n must be low for at least 8 ring_clk cycles:

====================================================  ===============
Step                                                  ring_clk cycles
====================================================  ===============
Ring reset synchronizer asserts                       3
Request dropped by the reset                          1
Core sees the request low and drops the acknowledge   1
Acknowledge low passes the 2-flop synchronizer        3
Total                                                 8
====================================================  ===============

The core needs at most 4 core_clk cycles for its 3-flop request synchronizer
and one more to drop the acknowledge, which fits in one ring_clk cycle.

core_rst_n must be low for at least 64 core_clk cycles and at least 8 ring_clk
cycles, whichever is longer:

===============================================================  ===============
Step                                                             ring_clk cycles
===============================================================  ===============
Core reset synchronizer asserts (3 core_clk)                     1
Reset state passes the 2-flop synchronizer into ring_clk         3
A request raised just before then reaches the core (4 core_clk)  1
Acknowledge, held low by the reset, passes into ring_clk         3
Total                                                            8
===============================================================  ===============

Once the reset state is in ring_clk, the ring side raises no request and
refuses this engine's packets. A request raised just before then reaches the
core's synchronizer within the reset, so the core leaves reset seeing it and
answers it refused without an access. The acknowledge, held low by the reset,
reaches ring_clk so that no acknowledge from before the reset is taken as an
answer after it. The steps partly overlap, and adding them in series gives a
safe bound.

At the functional 8:1 clock ratio, 8 ring_clk cycles are 64 core_clk cycles,
which also covers the core's needs (3 cycles for its synchronizer and a
few more for the request synchronizer). Both counts are given because the
clocks are independent: in shift mode, or in a testbench with other periods,
the longer of the two applies. The resets are tested at these lengths, alone
and together, from a random start state and in every cycle of a transfer
between the clocks.


Modes and scan
==============

The block has two modes. In func both clocks run at their functional periods
and scan_en is low. In shift, scan_en is high and both clocks run at 5 ns.
scan_en drives the test-enable pin of each clock gate and holds each SRAM's
chip enable and write enable low.

Full scan uses 16 chains on scan_in[15:0] and scan_out[15:0]. The ring_clk
registers form one chain and the core_clk registers fill the other 15 to within
one register of each other, so no chain mixes clocks. With about 10,000 flops
a core chain holds about 650. The scan flops are SDFH cells, which have a QN
output only, so the data inverts at each flop of a chain and a pattern comes
out inverted after an odd number of flops. The RTL ties scan_out low, and the
chains are stitched in the flow, which records the chain of each flop for the
scan shift simulation.


Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle with its long side west to east, sized at 54%
starting utilization:

.. math::

   \mathit{core\ area} =
   \frac{\mathit{standard\text{-}cell\ area} + 4{,}213\ \mu m^2}{0.54}

The estimate has about 10,000 scan flops at 0.36 um\ :sup:`2` (SDFHx1) and
45,000 other cells at about 0.08 um\ :sup:`2`, which is 7,200 um\ :sup:`2` of
standard cells. With the macros that gives 11,413 um\ :sup:`2` and a core area
of 21,135 um\ :sup:`2`. At 3:2 the height is
:math:`\sqrt{21{,}135 / 1.5} = 119` um and the width 178 um, so we plan on
about 180 x 120 um. Until the trial netlist gives the real cell area, the
width stays within about 175 to 190 um. The outline is recomputed from the
trial netlist and then frozen at RTL freeze. The trial netlist (117,809 cells,
14,766 um\ :sup:`2` of standard cells) gives a core area of 35,146 um\ :sup:`2`,
which on the rows and the 3:2 aspect becomes the frozen core of
231.12 x 153.36 um inside a 235.44 x 157.68 um die.

Placement
---------

- The four tables sit on the south edge as two mirrored pairs, flush with the
  core edge, with their pin edges facing a shared channel of about 18 um. A
  pair is 16.72 + 18 + 16.72 = 51.4 um wide, so the two pairs take 103 um of
  the 180 um edge and leave about 77 um for the end keep-outs and the ring
  block between the pairs. The evaluator sits between and above them.
- The event buffer is at the north-west and the result buffer at the
  north-east, flush with the north edge, pin edges facing the centre. The
  evt_in pins lie between the event buffer and the centre, and the res_out
  pins between the centre and the result buffer.
- The ring, the crossing and the configuration are at the south centre,
  between the table pairs. The ring pins, ring_clk, ring_rst_n and the scan
  pins are on the south edge. core_clk and core_rst_n are at the north centre.
- No macro is closer than 14 um to another macro or to the core edge unless
  it abuts it.

The standard cells are placed by timing- and routability-driven global
placement without regions or fences, and only the trace registers are placed
by the flow. The placement builds the stamping path as two halves rather than
one block at the centre. Accumulators 0 and 1, the buffer entries they update
and normalizers 0 and 1 are at the north-west beside the event buffer.
Accumulators 2 and 3 (which share their aligned registers after synthesis),
their entries and normalizers 2 and 3 are at the east. The register file lies
at the north and north-east against the solver lanes. The rest of the
evaluator (lane E, the address unit and the stamp selection) takes the south
between the table pairs, the west and the centre, and the configuration
registers and the ring take the south-west and the west.

.. figure:: pictures/placed.png

   Cells of run r5's final database (run r4's routed database after the
   post-route ECO) by unit, drawn by ``make placement-picture``

We keep this placement because the routed runs show that it serves the
accumulator loops and the data flow. The figures below are from run r2 at SS
with the extracted parasitics (``make unit-flow``).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Nets
     - Mean routed length (um)
     - Longest (um)
     - Worst setup slack (ps)
   * - table SRAMs
     - lane E
     - 258
     - 94
     - 154
     - 717.4
   * - lane E
     - accumulators
     - 183
     - 37
     - 161
     - 34.7
   * - accumulation buffer
     - normalizers
     - 1,281
     - 3.8
     - 87
     - 52.2
   * - normalizers
     - register file
     - 147
     - 17
     - 118
     - 178.2
   * - register file
     - solver
     - 2,156
     - 32
     - 152
     - 27.8
   * - solver
     - register file
     - 434
     - 34
     - 222
     - 22.6

Every accumulator loop has at least 129.8 ps of setup slack in r2 (80.7 ps
in r1). In r1 each loop kept its buffer entry within 34 um of the aligned
stamp registers of its accumulator, and the worst paths from lane E to the
accumulators and the buffer, from the buffer to the normalizers and both ways
between the register file and the solver were 23 to 35 cells deep, with
wires taking at most 7% of the data-path delay. A region would therefore gain
little on them, and the centre position of the plan would move the register
file away from the solver lanes that read it. Neither setup miss of r1 came
from the distance between units. One was inside the address unit (-6.8 ps),
where all 21 failing endpoints were reached from the one register
align_grid[0]. The other was on the path from solver lane 1 into the
register file (-2.5 ps), where 74 ps of the 82 ps of wire delay was on one
repeater net of fanout 75. The table read data is the one long crossing, up
to 166 um from the corner SRAMs to lane E, and it has more than 660 ps of
slack in both runs.

Trace band
----------

The trace pins are on the middle third of the west edge (in) and of the east
edge (out). The stage-1 flops form a column at the west edge and the stage-2
flops a column at the east edge, so one core_clk cycle covers the 180 um
crossing. The bus runs west to east on M6 (M4 near the ends) through a band
whose M6 capacity is reserved for it. Its 257 signals need 257 M6 tracks at
0.064 um, which is a band about 16.5 um high. We plan one pin on every second
M6 track, so the 257 pins of each edge span about 33 um of the 40 um middle
third.


Clock trees and routing
=======================

Each clock gets its own tree of LVT buffers (BUFx4 to BUFx12), built with the
M5 wire model because the tree runs on M4 to M7 and the platform's default
clock wire (51 ohm/um) is far above M5's 19. Every register, clock gate and
SRAM is a sink of its clock's register tree. Each SRAM is clocked through its
own clock gate, which sits beside the SRAM's clock pin, so the SRAMs need no
macro tree of their own. The RTL's ICGx1 gives the SRAM's 25 fF clock pin a
400 ps edge at SS, so the flow upsizes these six gates to ICGx5 before the tree
is balanced. After routing, the ECO steps a few of the tree's buffers and
clock gates to SLVT or RVT to balance the routed tree (see the ECO stage
under Repair margins).

Structure
---------

core_clk's tree has two parts that part at the clock pin. The gate tree has
the 32 clock gates as its sinks: 20 buffer-entry gates of 64 flops each,
three leg-state gates of 774, three jacobian gates of 640, and the six SRAM
gates. Below each gate the tree builder builds a gated tree of its own. The register tree
(``core_clk_regs``) holds the ungated flops (9,763 of the 15,285) and starts
with three of the tree builder's delay buffers, which make it wait for the
gated branches; it then branches through BUFx8 and BUFx12 levels down to the
leaf drivers. A flop sits 9 to 12 clock cells below the clock pin, and the
1,456 leaf drivers carry about ten flops each. The tree builder adds 1,285
dummy loads (``clkload``) to even out the leaf loads, and gives the root
nets a non-default rule of double spacing.

Because the two parts share only the clock pin, a timing path between a
gated and an ungated register has no common clock path, and the 5% derates
cost it about 23 ps of hold at FF. Between two flops on one leaf driver the
common path reaches the leaf and reconvergence pessimism removal takes the
derates off all but the leaf wire.

The tree builder treats the 32 clock-gate pins as sinks of a small tree of
their own, which parts from the register tree at the clock pin, and it
balances the gated branches by whole delay buffers. On r1's placement the
ungated flops spread 42 ps at SS, mostly at the last branches, which drove 7
to 26 cluster buffers each under the default unbalance ratio of 0.6, and some
gated branches came out one delay buffer late. The flow therefore builds the
tree with an unbalance ratio of 0.55 and then removes a delay buffer where the
sinks below it sit more than half that buffer's delay above the core_clk mean,
provided none of them becomes the earliest sink. On r1's placement this took
the flop spread from 54.5 to 35.9 ps at SS and 38.9 to 26.4 ps at FF (late
arrivals at SS, early at FF, placement parasitics). On the placement of run
r2 the same tree gave 74.8 ps at SS and 41.9 ps at FF, because the leg-state
branch came out 46 ps early.

After the trim, the flow adds delay where the trim can only remove it: it
puts a BUFx12 ahead of the clock pin of the gate whose flops sit furthest
below the core_clk mean, as long as that deficit is more than half of one
buffer's delay (CTS_PAD_DELAY_PS, 20 ps at SS) and no flop becomes the
latest. On the placement of runs r4 and r6 this pads 40 gates.

Latency by level
----------------

The tree, its repair, global routing and the final stage write core_clk's
latency by level (``reports/clock_levels_*.txt``, ``flow/clock_levels.tcl``): the arrival at
each level's output by kind of cell, each flop's latency split into the
arrival at its leaf driver, the leaf driver's delay and the leaf wire, the
branches by clock gate, the latest and earliest leaves, and the mean over a
grid of the core. Latency is the midpoint of the early and late rising
arrival. With the tree of runs r4 to r6 (runs/r6-tree-trials.rst):

==========================================  ============  ============  ===========
core_clk flops, SS                          Tree          Global route  Extracted
                                            estimate      estimate      (run r6)
==========================================  ============  ============  ===========
Midpoint range                              27.3 ps       41.4 ps       54.9 ps
Mean insertion delay                        389.2 ps      409.5 ps      371.8 ps
Range of the arrival at the leaf drivers    25.0 ps       not kept      45.8 ps
Leaf wire, mean and largest                 0.3, 5.1 ps   not kept      0.7, 6.3 ps
Midpoint range at FF                        20.7 ps       not kept      39.4 ps
==========================================  ============  ============  ===========

The extracted column is run r6's routed database before the post-route ECO;
release 1.1's final database (run r5) read 68.4 ps and 375.8 ps. The range
lies above the leaves. On extraction the register tree comes out 22 ps
earlier than on the tree's estimate, while the jacobian's three gated
branches come 4 to 8 ps later and are the late tail (up to 407.7 ps, north
of the core's centre); register-tree leaves in the south-east are the early
end (from 352.8 ps). The jacobian's gated trees extract 9% above their
estimated capacitance and the register tree 1% below. The global-route
estimate carries 24% more clock capacitance than either, so the tree is
balanced on the placement estimate (M5 wire): a tree built on a heavier
wire came out longer and less even (runs/r6-tree-trials.rst, trial t5).

.. figure:: pictures/clock_tree.png

   core_clk's flops coloured by their latency at SS on run r6's final
   database (extracted), drawn by ``scripts/clock_tree_png.py`` from
   ``reports/clock_levels_final.csv``. North is at the top; the late block
   north of the centre is the jacobian's register file

Scan order and hold
-------------------

The scan chains are stitched by location after global placement, before the
tree exists (modes and scan). Once the tree is built, each core_clk chain is
regrouped by leaf driver (``flow/scan_reorder.tcl``): it keeps its flops,
its length, its first and last units and its synchronizers in order, and
its leaf groups follow a walk of the tree, so that neighbouring groups part
as deep in the tree as they can. Neighbours on different leaves fall from
7,465 to 1,799 of 15,270, and hold endpoints with negative slack at FF
after the tree from 2,481 to 754, for 0.9% more placed wire.

Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67, R), which the
platform's dont-use list bars (``flow/hold_cells.tcl``); it takes HB4xp67,
which gives more delay per area than BUFx2. Scan order and delay cells took
the hold cells after the tree's repair from 7,717 to 1,864. The resizer's
own count of hold buffers is not the number of cells it inserts: in the flow
of release 1.1 it reported 4,283 after the tree and 44 at global route for
7,717 and 11,990 cells. With the global-route margin at 10 ps, run r7 ended
with 1,969 hold cells from the tree to the ECO (1,864 after the tree, 99 at
global route, 6 in the ECO), and hold at FF of +5.6 ps in both modes. The
tree's repair then removes any repeater that its setup repair left without
a load (seven in runs r6 and r7).

The port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the tree is built and the port delays then
follow the tree. Setup is repaired at SS and hold at FF, both after the tree
and again with global-route parasitics, with the margins below; at global
route, hold is repaired a second time on the parasitics of the first
round's result. The inputs with a minimum delay of 0 against the mean
clock arrival need delay at every register they reach, and with the scan
paths between leaves and the SRAM inputs, whose hold time is about 50 ps,
they take most of the hold cells.

Signals route on M2 to M7 and clocks on M4 to M7, with 25% of every layer's
global-route capacity held back for the detailed router. Every free site is
then filled, with decap cells first. The SRAM has no layout in the kit, so its
cell stays empty in the GDS and the decks treat it as a black box.

Repair margins
--------------

The repairs before routing work on estimated wires, so they keep margins that
cover what routing and extraction take later. They were derived from run r1,
whose repairs had none, and the hold margin at global route again from run r6.

==========================  ==========  ==================================================
Repair                      Margin      Derivation from run r1
==========================  ==========  ==================================================
Setup after the tree        20 ps       The tree's repair met setup (-0.1 ps) and global
                                        routing then read -73.5 ps. The full loss would
                                        over-repair the many paths that lose little, so
                                        the tree's repair takes a part and global route
                                        the rest.
Setup at global route       15 ps       Legalization and the incremental reroute after the
                                        repair cost 11.4 ps (-0.1 to -11.5 ps). Extraction
                                        then read 4.7 ps better than the estimate.
Slew at global route        30%         On the 5,430 nets over 50 um, extracted slew was
                                        1.05 times the estimate at the median, 1.31 at the
                                        90th percentile. With 30% the estimate flags 96%
                                        of the nets that extraction puts over 320 ps.
Capacitance at global       20%         Extracted capacitance was 1.22 times the estimate
route                                   at the 90th percentile. No net came near its
                                        limit, so this margin is a guard only.
Hold at FF after the tree   10 ps       Kept from the plan.
Hold at FF at global route  10 ps       From the global-route estimate to extraction in
                                        run r6, scan inputs lost 0.5 ps at the median,
                                        4.7 ps at the 99th percentile and 14.9 ps at
                                        most, data inputs 1.2, 13.7 and 23.9 ps
                                        (``scripts/hold_loss.py``). Applied to r6's
                                        endpoints, 10 ps leaves the same one data input
                                        under 5 ps after routing as the earlier 15 ps
                                        (taken from runs r2 and r3), and 6 ps leaves 67;
                                        the ECO repairs what is left on extracted
                                        parasitics.
Hold at FF, SRAM inputs     25 ps       The result SRAM's inputs went from +10 ps after
                                        the global-route repair to -5.1 ps extracted in
                                        run r2, a loss of 15 ps on a typical-only model.
                                        The margin is set by a hold uncertainty at the
                                        SRAMs' clock pins during the repair.
Fanout at global route      64 loads    Run r2's 16 slew misses at FF were all far loads
                                        of one 115-load net, extracted at 325 ps against
                                        an estimate of 122 ps, because the detailed route
                                        strings the loads on M2 with its resistance.
==========================  ==========  ==================================================

The global-route estimate also uses layer capacitance fitted to r1's
extracted nets, because the platform's values read 5 to 22% low on M3 and M5
to M7 (fitted values 0.163, 0.192, 0.190, 0.191 and 0.163 fF/um on M3 to
M7). Resistance stays at the platform's values, which agree with extraction
within 3% on a net's total. The placement estimate would need about 40% of
slew margin to cover routing, so the margins sit at global route, where the
estimate is close.

After routing, and before any repair, the ECO stage balances core_clk's
flops at SS on the extracted parasitics (``flow/clock_balance.tcl``). The
tree is balanced on placement estimates, and routing makes its range wider:
the jacobian's gated branches come out late and register-tree leaves in the
south-east early (run r8: 27.3 ps at the tree's estimate, 41.4 ps at global
route, 55.5 ps on the final extraction, against a target of 35 ps). The
stage takes the 30 ps window (``CLOCK_BALANCE_RANGE_PS``) that holds the most
flops and steps clock buffers and clock gates one Vt flavour at a time, to
SLVT on paths to flops above the window and to RVT on paths to flops below
it, taking on each path the cell nearest the root whose step keeps every
flop below it inside the window; a round that leaves the flops further
outside the window in sum is undone. A cell's flavours share footprint and
pins, so nothing moves and the clock wires stay as routed. In run r9 it took
the range from 54.9 to 27.7 ps and the mean from 372.0 to 366.9 ps with 8
cells (6 to SLVT, 2 to RVT), and the ECO's setup and hold repair then ran
on the balanced clock. Its final database reads a range of 27.7 ps and a
mean of 367.0 ps at SS; at FF, which the balance does not read, the range
is 30.2 ps, with the jacobian's gated branches the late end.

The ECO then repairs on extracted parasitics with small
margins of its own (3 ps of setup, 6 ps of hold against the 5 ps goal at FF,
20% of slew against sign-off's 320 ps, and the full 10 ps of hold at the SRAM
inputs, because the SRAM has a typical-only model derated 10%). Every scan
input that a slew split leaves on its driver's side moves behind the new
buffer, whatever its slack, since the hold repair reads the split nets before
they have wires (three scan inputs of run r6 ended at +3.7 ps that way). It removes the wires of the changed nets
only and keeps every net's global-route guides. The detailed router routes
the changed nets first and may then move kept wires next to its markers,
within their guides: in run r5 it moved 98 of 134,823 kept nets and left the
rest as they were. Where the router stops on a pin without an access point
(DRT-1231), the stage routes that pin's net again in a fresh session. The
router checks the kept clock wires against their non-default rule again
and flags spacing to the rails at clock buffer pins that the full route left
clean, so the rule is set aside on kept nets for the length of the ECO route.
The rule keeps each layer's default width and doubles the spacing, so the
kept clock wires keep their geometry; the final stage takes the ECO's
database.


Power grid and IR drop
======================

Signals and supplies stay on M1 to M7, because M8 and M9 belong to the chip
grid. The block's grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps
as the top layer and the block's supply pins. The SRAMs' M4 rails are
reached from M5.

Static IR drop must stay within 3% on each rail, which is 18.9 mV at 0.63 V.
This is the block's share measured from its M7 pins down. The chip grid's drop
above M8 adds to it and is counted in the chip's budget. The IR analysis
feeds each rail at the crossings of the block's M7 straps with the chip's M8
straps, taken at 20 um pitch per rail. Each SRAM is counted at 3 mW, which is
4.8 mA at 0.63 V, and the cells at the activity of the sustained workload run.
The drop along an SRAM's rails is estimated at about 3 mV. The full
figure comes from the static IR analysis at sign-off, which could not read
the parasitics back on the first routed layout (run r1).


Size
====

========================================================================  ================
Part                                                                      Cells (estimate)
========================================================================  ================
Three FMA lanes                                                           15,000
Reciprocal                                                                3,000
Aligners and normalizers, including the evaluator's                       3,500
Stamp accumulators and accumulation buffer                                4,500
Register file, 3 legs (1,920 flops, 4 read ports of 32 bits)              10,000
Leg state, sources and step companion registers, 3 legs                   4,500
Evaluator control and address units                                       2,000
Sequencer, buffers, configuration (shadow and working), ring, crossing    7,000
Trace pipeline                                                            600
Hold and repair buffers (about five per SRAM input)                       5,000
Total, about 10,000 flops                                                 about 55,000
========================================================================  ================

Each leg adds about 5,800 cells. LEGS is 3, or 4 if LEGS = 3 places under
47,000 cells. LEGS = 2 is excluded, because two legs can never show three legs
per step. The count is taken at the first synthesis, and the planned size is
then corrected rather than padded or cut.

Corrected size
--------------

The first full-size synthesis at LEGS = 3 (trial runs p1 and p2, RTL of the
freeze) gives 117,809 cells, of which 15,499 are flops, and 14,766 um\ :sup:`2`
of standard cells. This is the planned size from then on. The table gives the
count by unit from the synthesis report of run r1 (each unit flattened and
mapped on its own, so the total differs slightly from the flat netlist).

=============================================  ===========  ==============
Unit                                           Cells        Area (um\ :sup:`2`)
=============================================  ===========  ==============
Evaluator, with accumulators and their buffer  51,149       6,220
Solver (lanes S0 and S1, reciprocal)           32,060       3,800
Jacobian and residual register file            19,409       2,290
Configuration (shadow and working)             13,598       1,890
Table write queue                              1,574        195
Sequencer                                      1,755        192
Event buffer                                   1,173        147
Trace pipeline                                 1,028        172
Ring decoder and forwarding                    1,079        134
Result buffer                                  948          125
Reset synchronizers                            16           2
Total                                          123,790      15,200
=============================================  ===========  ==============

The floating-point units map to about twice the estimate. An FMA lane takes
about 6,900 cells, the reciprocal 6,000, and each aligner and normalizer 1,000
to 1,900. The configuration's shadow and working copies are held in flops,
which the estimate counted among the buffers. Every unit is at its specified
function, so the plan follows the netlist and LEGS stays 3 (LEGS = 4 does not
fit the 320-cycle schedule). The clock tree and the repairs bring the placed
design to about 130,000 cells (run r1), and the frozen outline in the Outline
section holds the frozen netlist at 54%. The customer's estimate of about
50,000 placed cells is kept beside the measured count in the README.


Verification
============

The reference model computes each step bit-exact by the rules above, and the
case generator writes each case into a folder under tests/cases/. Each file is
hex with one value per line, after a first line that holds the count of
entries.

============  =====================================================================
File          Contents
============  =====================================================================
setup.hex     Ring packets sent before the run, in order, as 96-bit lines
              {address[15:0], command[7:0], 8'h00, data[63:0]}. Each must return
              done, and the last one sets RUN.
events.hex    Event words, 3 × LEGS + 1 per step, in step order, as sent on evt_in.
timing.hex    One 8-bit code per step: 0 sends the group during the previous step,
              1 only after its step has started (late, so the step underruns), and
              2 not at all.
midrun.hex    112-bit lines {step[15:0], address[15:0], command[7:0], 8'h00,
              data[63:0]}, each sent right after the status word of step − 1
              arrives. A table write then lands in that step's window and is first
              seen by step + 1, and a commit is copied at the start of step + 1.
expected.hex  The exact res_out words, 4 × LEGS + 1 per step, step 0 first.
steps.hex     The number of steps to run.
============  =====================================================================

The self-checking top-level testbench drives a case through the ports and
compares each res_out word and each returned status byte. Its runs are:

=========  =====================================================================
Run        What it checks (planned)
=========  =====================================================================
workload   Sustained stepping, bit-exact, with the step figures and the activity
           for power.
ring       Back-to-back packets, all registers and all refusal rules.
midrun     Configuration and table writes while stepping, and shadow writes
           between COMMIT and the copy.
ringreset  ring_rst_n pulsed at each byte position of passing packets, for this
           engine and for others.
split      Groups split across the step boundary, sent late or left out.
stall      A long res_out_ready stall, overrun, dropped steps and recovery.
fpcorner   Saturation, cancelling terms, flushed subnormals, exponent 255,
           and hand-checked steps, some with one IGBT alone between two nodes.
nonconv    A leg that fails the convergence test, and its sticky flag.
trace      Trace data and valid after 2 cycles, through resets.
resets     Each reset alone and both together at their minimum lengths, from a
           random state, in mid-traffic, in every cycle of a crossing transfer,
           and an access in the first cycle after each reset.
=========  =====================================================================


Targets
=======

=============================  ====================  ===================================================
Target                         Limit                 Measured by (planned)
=============================  ====================  ===================================================
Step length (step_cycles)      at most 320           Workload run: the longest interval between
                                                     consecutive steps' results, res_out_ready high.
Legs per step (legs_per_step)  at least 3            Workload run: the fewest legs in any step that
                                                     match the model bit for bit.
Evaluation latency             at most 23 cycles     RTL assertion and the latency script.
Accumulator loop               one cycle, slack > 0  Post-route loop report at SS: every accumulator
                                                     loop a single-cycle register-to-register path
                                                     with no timing exception.
Utilization                    54% at freeze         Placement check in CI.
SLVT cells                     at most 32%           Cell count after placement.
Static IR drop                 3% per rail           Sign-off IR analysis.
=============================  ====================  ===================================================

The bench prints the two workload figures as ``FIGURE step_cycles N`` and
``FIGURE legs_per_step N``.


Risks
=====

- The accumulator loop (buffer entry, read select, 64-bit add, saturation,
  write select, back into the entry) must close in one cycle at SS with scan
  and OCV. In RVT it is estimated near 1.3 ns, so it needs LVT or SLVT cells
  and a compact placement, within the 32% SLVT limit.
- The trace band crosses the centre on M4 to M7, where the register file and
  the accumulators need their routing.
- At LEGS = 4 the static schedule has the least margin, because three or four
  legs in flight contend for the solver lanes.
- The evaluation latency has one cycle of margin. Any stage added to lane E,
  the table read or the accumulators costs iterations.
- The ring crossing answers a write with little spare time at the 8:1 clock
  ratio (*tse_engine Interface*, section *Crossing timing*). With a slower
  core clock a write can come back refused after it was carried out. A resend
  is harmless because writes are idempotent.
