====================
tse_engine Interface
====================

The engine is seen through two streams on core_clk, events in and results out,
a trace bus that passes through it, and an 8-bit configuration ring on
ring_clk. The event stream brings each step's sources and gate words, and the
result stream returns each step's node voltages and device currents. The ring
carries register accesses and table loads. The computation itself is described
in *tse_engine Specification*.


Ports
=====

==============  ===  =====  ========  =====  ===============================================
Port            Dir  Width  Clock     Edge   Function
==============  ===  =====  ========  =====  ===============================================
core_clk        in   1                north  Core clock, 1.25 ns.
core_rst_n      in   1      async     north  Core reset, active low.
ring_clk        in   1                south  Ring clock, 10 ns, asynchronous to core_clk.
ring_rst_n      in   1      async     south  Ring reset, active low.
evt_in_data     in   64     core_clk  north  Event word.
evt_in_valid    in   1      core_clk  north  Event word valid.
evt_in_ready    out  1      core_clk  north  Engine accepts an event word.
res_out_data    out  64     core_clk  north  Result word.
res_out_valid   out  1      core_clk  north  Result word valid.
res_out_ready   in   1      core_clk  north  Fabric accepts a result word.
trc_in_data     in   256    core_clk  west   Trace bus from the neighbouring engine.
trc_in_valid    in   1      core_clk  west   Trace valid.
trc_out_data    out  256    core_clk  east   Trace bus, 2 cycles after trc_in_data.
trc_out_valid   out  1      core_clk  east   Trace valid, 2 cycles after trc_in_valid.
ring_in_data    in   8      ring_clk  south  Ring byte from the previous engine or the host.
ring_in_valid   in   1      ring_clk  south  Ring byte valid.
ring_out_data   out  8      ring_clk  south  Ring byte to the next engine or the host.
ring_out_valid  out  1      ring_clk  south  Ring byte valid.
scan_en         in   1                south  Shift mode.
scan_in         in   16               south  Scan chain inputs.
scan_out        out  16               south  Scan chain outputs, tied low in the RTL until
                                             the chains are stitched.
==============  ===  =====  ========  =====  ===============================================

Both streams use valid and ready. A word transfers on a rising core_clk edge
at which valid and ready are both high. The sender keeps the word and valid
until it transfers, and ready may fall in any cycle.


Event input
===========

Words
-----

A word is a control word when bits [62:55] are all ones, which is exponent 255
in the upper FP32 half. Its kind is in bits [54:52].

==================  ============================================================
Word                Format
==================  ============================================================
Source word A       {:math:`s_1`, :math:`s_0`}, two FP32 source currents (A).
Source word B       {:math:`s_3`, :math:`s_2`}.
Gate word           [63] 0, [62:55] 0xFF, [54:52] 000, [6:4] band of d2,
                    [2:0] band of d0.
End-of-step word    [63] 0, [62:55] 0xFF, [54:52] 001, [15:0] the number of
                    the step that the group is meant for.
==================  ============================================================

Bits not listed are sent as 0 and ignored. The upper half of a source word
must not have exponent 255, or the word reads as a control word. For example,
a gate word with band 5 on d0 and band 0 on d2 is 0x7F800000_00000005, and
the end-of-step word for step 0x0012 is 0x7F900000_00000012.

A group is the input of one step. It holds, for each leg 0 to LEGS − 1 in
turn, word A, word B and the gate word, and then one end-of-step word, which
makes 3 × LEGS + 1 words (10 at LEGS = 3).

Write side
----------

The parser counts the position of every accepted word in its group and checks
the word's kind against that position. A group is committed to the read-out
only when its end-of-step word arrives in the right place and the group is not
late.

- A word whose kind does not match its position makes the group malformed.
  The words of the group so far are discarded and GROUP_ERROR is set. If the
  offending word is an end-of-step word, a new group starts at the next word.
  Otherwise words are discarded up to and including the next end-of-step word.
- A well-formed group for step N is late when N is at or before the step now
  running, that is when the signed 16-bit difference N − S is 0 or less, S
  being the last step started (0xFFFF after core reset). A late group is
  discarded whole and LATE_GROUP is set.

Control words are recognized by their content, not by their position, so a
group that a core reset cuts or that is sent short resynchronizes at the next
end-of-step word, and the groups after it are unaffected.

Read-out
--------

At the start of step S the read-out looks at the oldest committed group, with
step number N:

- N = S: its words load the sources and gate words of every leg.
- N < S (signed): the group is discarded without a flag and the next one is
  examined. At most two groups are discarded per step start.
- N > S, or no group: UNDERRUN is set and the step runs on the sources and
  gate words held from the last group applied.

With the write-side check in place, a stale group reaches the read-out only
when the fabric sends groups out of step order.

Late and missing groups
-----------------------

A group that is late or missing costs only its own step. That step sets
UNDERRUN and runs on the held values, and the next group is applied to its own
step as usual. For example, if the group for step 7 arrives after step 7 has
started, it is discarded with LATE_GROUP, step 7 repeats the sources of step
6, and the group for step 8 is applied to step 8. The fabric is expected to
send each group during the step before the one it is meant for.

Flow control
------------

evt_in_ready is low while the core domain is in reset, while 14 committed
groups wait in the buffer (it falls two cycles after the end-of-step word that
commits the 14th group, so two more words can transfer), and while the read-out uses the SRAM (from cycle 1
of a step until the read-out ends, at most 40 cycles later).


Result output
=============

Result words
------------

Each step writes 4 × LEGS + 1 words, 13 at LEGS = 3. Each leg writes four
words after its history update, leg 0 first, and the status word comes last.
In every pair the higher index is in the upper half.

======  ==========================  =========================
Word    Bits [63:32], [31:0]        Meaning
======  ==========================  =========================
0       :math:`v_1`, :math:`v_0`    Node voltages (V).
1       :math:`v_3`, :math:`v_2`
2       :math:`I_1`, :math:`I_0`    Device currents (A).
3       :math:`I_3`, :math:`I_2`
======  ==========================  =========================

The node voltages are the second iteration's solution and the device currents
the second iteration's :math:`I_d`. Every FP32 result is finite, so no data
word has exponent 255 in either half.

Status word
-----------

=======  ======================================================================
Bits     Content
=======  ======================================================================
[63]     0
[62:55]  0xFF
[54:52]  010
[51:48]  0
[47:32]  Step number.
[31:24]  Table writes applied in this step's update window.
[23:16]  DROPPED[7:0].
[15:0]   STATUS flags as they are when the word is written.
=======  ======================================================================

A status word is recognized by [62:55] = 0xFF alone. It is written when the
step's update window closes, so its count of table writes is final. For
example, step 5 with two table writes applied, nothing dropped and no flags
gives 0x7FA00005_02000000.

Reservation and drops
---------------------

At step start the result buffer reserves room for the step's 4 × LEGS + 1
words. The free room is 256 words less the words waiting (every word not yet
transferred on res_out, the output register's included, when cycle 0 begins)
and the words reserved for earlier steps. If it is too small, all of that step's results are
dropped, OVERRUN is set and DROPPED advances (16 bits, wrapping). The fabric
sees whole steps only, in the order written. For example, at LEGS = 3 with
res_out_ready held low from reset, steps 0 to 18 are kept (247 words) and
every later step is dropped until the fabric drains the buffer.

res_out_valid is low while the core domain is in reset.


Trace bus
=========

trc_in_data and trc_in_valid pass to trc_out_data and trc_out_valid through two
flop stages, with a fixed latency of 2 core_clk cycles. The pipeline has no
reset and no clock gate and does not depend on the engine's state, so the
neighbours' traffic passes through any reset of this engine.


Configuration ring
==================

Packets
-------

A packet is 16 bytes, sent in order on ring_in_data with ring_in_valid high.

========  =====================================================
Byte      Content
========  =====================================================
0         Hop count.
1         Command: 0x01 write, 0x02 read.
2, 3      Register address [15:8], [7:0].
4 to 11   Data [63:56] to [7:0].
12 to 14  Spare, passed unchanged.
15        Status: the host sends 0x00, and the addressed engine
          writes 0x01 (done) or 0x02 (refused).
========  =====================================================

Register writes use data[31:0], and table writes use all 64 bits.

Framing
-------

A packet is a run of bytes with valid high, and packets are separated by at
least one idle byte (valid low). The header is the first valid byte after an
idle byte. A packet that ends before its request point (byte 3 of a read,
byte 11 of a write) is dropped without action. One that ends later is handled
as a whole packet but returns no status byte. The forwarding stage is one register stage from ring_in to ring_out,
for data and valid. It is never reset and finds its place again at the first
idle byte.

Hop count
---------

Every engine forwards the header as hop − 1 (modulo 256), in reset or not, and
takes the packet when hop − 1 = 0. The host therefore sends hop = k to reach
the k-th engine after it. Every packet travels the whole ring back to the host
and returns with its hop count lowered by the number of engines (on a ring of
eight, a packet sent with hop 3 returns with 0xFB). A packet with hop 0, or
with a hop above the number of engines, is taken by no engine and returns with
status 0x00.

Status byte and read data
-------------------------

Only the addressed engine changes bytes 4 to 11 and byte 15, and it writes the
status byte itself. For a read that is done, bytes 4 to 7 are replaced by 0
and bytes 8 to 11 by the 32-bit read data, most significant byte first. The
data bytes of a refused read are not valid.

The status byte is refused (0x02) when:

- either domain of the engine is in reset, or was in reset at any time while
  the packet passed;
- the command is neither 0x01 nor 0x02;
- the register access is refused (see `Refusals`_);
- the handshake is still busy with an earlier access when the request is due;
- the answer does not reach the decoder in time (see `Crossing timing`_).

A core reset that begins fewer than 3 core_clk plus 3 ring_clk cycles, or a
ring reset that begins fewer than 3 ring_clk cycles, before the edge that takes
the status byte can be missed. The status then reads done for an access carried
out before the reset, and a core reset clears its effect.

A packet refused for its command or its register access has no effect, and
neither does one refused for a busy handshake. A packet refused for a reset or
a late answer has no effect unless the core carried out the access before the
answer was lost (see `Requests that meet`_).

Example. Writing INV_H = 2.5 × 10\ :sup:`6` (h = 400 ns, 0x4A189680) in the
third engine is the packet 03 01 00 10 00 00 00 00 4A 18 96 80 00 00 00 00. On
a ring of eight engines it returns as FB 01 00 10 00 00 00 00 4A 18 96 80 00 00
00 01.

Crossing timing
---------------

The decoder raises a write's request after byte 11 and a read's after byte 3,
as soon as all the bytes it needs have arrived. The core's answer must reach
the decoder before byte 15 (write) or byte 8 (read) passes, or the packet is
refused. At the functional 8:1 clock ratio the budget is as follows, with
ring_clk edges numbered by the byte they take in.

============================================  ==============  ==================
Step                                          Write           Read
============================================  ==============  ==================
Request raised at the edge that takes byte    11              3
Acknowledge raised, at most 7 core_clk later  before edge 12  before edge 4
Acknowledge through the 2-flop synchronizer   edge 13         edge 5
Answer registered in the decoder              edge 14         edge 6
Answer needed for the byte at edge            15              8
Spare                                         1.25 ns         one ring_clk cycle
                                                              and 1.25 ns
============================================  ==============  ==================

The 7 core_clk cycles (8.75 ns) are 4 for the request synchronizer and 3 to
capture, decode and execute the access. The write path therefore has about
one core_clk cycle to spare at this ratio. With a slower core clock a write can
be carried out and still come back refused, which is why the host resends
refused writes. After the answer the request falls, and the acknowledge
follows within 5 core_clk cycles, so the handshake is idle again by byte 16 of
a write packet and by byte 8 of a read packet.

Minimum packet spacing
----------------------

One idle byte between packets is enough to avoid refusals for spacing. After
a packet that ends past its request point, the next packet can be refused as
busy if it follows after a single idle byte; two idle bytes avoid this. The
next packet's request comes at its byte 3 at the earliest, which is edge 20
after a write, well after the handshake is idle. Table writes arrive at most
once per 170 ns (17 bytes), and at most 260 core_clk cycles (325 ns) pass
between two update windows, so at most two table writes wait in the 4-word
queue. While RUN is 0 queued writes are applied at once. A shadow write after
a COMMIT is still refused until the copy, whatever the spacing, so the host
reads COMMIT until bit 0 is 0 before it writes the next shadow set.


Registers
=========

Addresses are 16 bits and registers 32 bits unless stated. Every register
resets to 0, and reads return 0 in unused bits.

=================  ================  =============  ==================================================
Address            Name              Access         Content
=================  ================  =============  ==================================================
0x0000             CONTROL           RW, immediate  Bit 0 RUN.
0x0001             COMMIT            W, R           Write any value to request a commit. Read: bit 0
                                                    is 1 while a commit is pending.
0x0002             STATUS            R              Sticky flags (see `Flags`_).
0x0003             STATUS_CLEAR      W              Each 1 clears that STATUS bit. Reads 0.
0x0004             STEP              R              [15:0] number of the next step to start.
0x0005             DROPPED           R              [15:0] count of dropped steps.
0x0006             INFO              R              [3:0] LEGS, [15:8] 0x01.
0x0010             INV_H             RW, shadow     :math:`1/h`, FP32 (1/s).
0x0011             TOLERANCE         RW, shadow     Convergence tolerance, FP32 (V).
0x0012             NODE_MAP          RW, shadow     [4d+3:4d+2] :math:`p_d` and [4d+1:4d] :math:`n_d`,
                                                    for d = 0 to 3.
0x0020 + 3g        GRID_ORIGIN_HI g  RW, shadow     Origin [63:32] of grid g, g = 0 to 5.
0x0021 + 3g        GRID_ORIGIN_LO g  RW, shadow     Origin [31:0] of grid g.
0x0022 + 3g        GRID_SHIFT g      RW, shadow     [5:0] :math:`k_g`, 0 to 55.
0x0100 + 16l + k   Y l,k             RW, shadow     Conductance of leg l < LEGS, FP32 (S).
                                                    k = 0 to 3: Y00, Y11, Y22, Y33.
                                                    k = 4 to 9: Y01, Y02, Y03, Y12, Y13, Y23.
0x1000 + 256t + a  TABLE t,a         W              {value, slope}, 64 bits, queued for word a
                                                    of table t (0 to 3).
=================  ================  =============  ==================================================

Shadow and commit
-----------------

Writes to shadow registers go to the shadow set, and reads return the shadow
value. A COMMIT write asks for the whole shadow set to be copied into the
working set at the next step start. When RUN is 0 and no step is running, the
copy happens at once. A commit still pending when the last step ends is copied
then. The copy happens on the edge that ends a step's cycle 0,
so a step never mixes old and new values. From the COMMIT write until the
copy, shadow writes are refused, so the set that is copied is the one the host
had written when it sent COMMIT. A COMMIT while a commit is pending is done and
changes nothing. CONTROL is not shadowed and takes effect at once. When RUN is
cleared the running step completes and no new step starts.

Table writes wait in a queue of four words and are written in the update
window after the step's last table read, so they are first seen by the next
step. The status word counts them. When RUN is 0 and no step is running, they
are written at once.

Refusals
--------

A register access is refused, and has no effect, for:

- an unmapped address;
- a read of a table address;
- a write to a read-only register (STATUS, STEP, DROPPED, INFO);
- a shadow write while a commit is pending;
- a table write while the table queue holds four words.

Flags
-----

=====  ===========  ================================================================
Bit    Flag         Set when
=====  ===========  ================================================================
0      SAT          An arithmetic result or operand saturates, or an operand has
                    exponent 255.
1      UNDERRUN     A step runs on held sources and gate words.
2      OVERRUN      A step's results are dropped.
3      GROUP_ERROR  An event group is malformed.
4      LATE_GROUP   A late event group is discarded.
8 + l  NONCONV l    Leg l fails the convergence test after its second iteration.
=====  ===========  ================================================================

Flags are sticky until cleared through STATUS_CLEAR.


Reset behaviour at the ports
============================

=================  ============================================  ==========================================
Ports              core_rst_n low                                ring_rst_n low
=================  ============================================  ==========================================
evt_in             evt_in_ready low. Buffered groups are lost.   No effect.
res_out            res_out_valid low. Unread results are lost.   No effect.
trc                Passes through, 2-cycle latency.              Passes through.
ring               Forwards and decrements hop counts. This      Forwards and decrements hop counts. This
                   engine's packets are refused.                 engine's packets are refused.
Registers, tables  Registers return to 0, RUN is 0 and STEP      No effect. The configuration stays and
                   reads 0. Tables keep their contents.          the engine keeps stepping.
=================  ============================================  ==========================================

core_rst_n must be low for at least 64 core_clk cycles and at least 8 ring_clk
cycles, and ring_rst_n for at least 8 ring_clk cycles (*tse_engine
Specification*, section *Resets*). After a reset ends:

- A word offered on evt_in in the first cycle after the core reset is
  accepted once evt_in_ready rises, and is not lost.
- res_out_valid stays low until the first step's results are written.
- A packet whose header arrives 4 or more ring_clk cycles after both resets
  have been released is handled normally. One arriving earlier can be refused.
- The decoder acts only on packets whose header it saw out of reset, so a
  reset that ends in the middle of a packet never turns a data byte into a
  header.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A ring table write and a step, on one table word
     - The write lands in the update window after the step's last table read.
       Every leg of the step reads the old word, and the next step is the
       first to see the new one. The status word of the step whose window
       wrote it counts it.
   * - An event write and the step-start read-out, on the event buffer
     - The read-out has the SRAM, and evt_in_ready is low until it ends, so
       the write waits. A group whose end-of-step word is accepted two or more
       cycles before the step's cycle 0 is applied to that step, and one
       accepted in cycle 0 or later is late. For an end-of-step word accepted
       in the cycle just before cycle 0 the order is free: the group is
       applied, or it is discarded as late and the step underruns. A group is
       never applied to a step other than its own.
   * - A result write and the drain, on the result buffer
     - The core's write takes the SRAM port first, and the drain reads in the
       remaining cycles through a two-word output register. res_out_valid can
       drop for a cycle, but words leave in the order written and none is
       lost.
   * - A configuration write and the commit at step start
     - A COMMIT executed before a step's cycle 0 is copied at that step start,
       and one executed in cycle 0 or later waits for the next. Shadow writes
       are refused from the COMMIT until the copy. Which step start takes a
       commit is free as seen from the ring, and the host learns it from
       COMMIT bit 0 and STEP.
   * - A transfer between the clocks and a reset of either domain
     - The access is carried out once or not at all, never twice or in part.
       Done means it was carried out once. Refused means it was not carried
       out, with one exception: a reset that cuts off the answer after the
       core has carried out the access. That can happen with a ring reset
       during the handshake, and with a core reset after a table word was
       written (the core reset clears every other effect). Writes are
       idempotent and no read clears anything, so the host resends every
       refused packet.
   * - Two writes to one register or table word
     - The later wins. The ring delivers packets in order, the crossing
       carries one access at a time, and queued table writes are written in
       queue order.
   * - A flag raised and its STATUS_CLEAR, in one cycle
     - The flag stays set, so no event is lost.
   * - A read of STATUS, STEP or DROPPED and a change of that value
     - The order is free. The read returns the value before or after.
