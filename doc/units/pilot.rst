=====================
Pilot phase estimator
=====================

1. Design
=========

The pilot phase estimator (u_pilot) turns the pilot elements of every user group
into one phase, magnitude and element count for the Kalman engine. At the first
beat of a group it reads the user's pilot descriptor from the state memory through
the engine's arbiter, forms the Gold sequence's c_init for the group's slot and
symbol, and moves the generator to the group's first sequence index. It then steps
the generator with the beats, multiplies every present element by the conjugate of
its QPSK reference with adds and subtracts only, and accumulates I and Q in 32
bits. At the end of the group the sums enter an iterative vectoring CORDIC, and the
result is written into the measurement FIFO, whose head the engine reads. One
symbol-end entry follows the last group of every symbol.

The unit contains the modules given in the next table.

====================== ============ ==============================================
Module                 Instance     Function
====================== ============ ==============================================
tororo_pilot           u_pilot      Port slice, beat queue, group sequencer,
                                    c_init, correlation, accumulation, status
tororo_pilot_gold      u_gold       Gold generator with jump-ahead and stepping
tororo_pilot_cordic    u_cordic     Normalization and vectoring CORDIC
tororo_pilot_fifo      u_fifo       Measurement FIFO and its head register
tororo_clock_gate      u_corr_gate, Clock gates of the correlation register and of
                       u_cordic/    the CORDIC
                       u_gate
====================== ============ ==============================================

The model is ``model/pilot.py``. It is bit-exact against the RTL, including the
grouping, drop and symbol-end rules of section 6 (class ``Stream``), and
``python3 -m model.pilot`` runs its self-check.

2. Pilot descriptor
===================

Each user's descriptor is 56 bits of the user's state-memory word. It is written
over the register ring and read by the unit at the first beat of each of the
user's groups. Its fields are given in the next table.

========= ============== =======================================================
Bits      Field          Meaning
========= ============== =======================================================
8:0       first_rb       First common resource block of the allocation
24:9      n_id           Scrambling identity N_ID
25        n_scid         n_SCID
28:26     port           DM-RS port of layer 0 (configuration type 1, 0 to 7)
30:29     ptrs_spacing   PT-RS every K resource blocks: 0 none, 1 K = 2, 2 K = 4,
                         3 none
34:31     ptrs_offset    PT-RS subcarrier in the resource block (0 to 11)
48:35     dmrs_mask      Bit l set when symbol l of the slot carries DM-RS
49        valid          The user is tracked
52:50     layers_m1      Number of DM-RS layers minus one
55:53                    Zero
========= ============== =======================================================

A group is measured against DM-RS when ``dmrs_mask`` has the bit of the group's
symbol, and against PT-RS when it has not, ``ptrs_spacing`` is 1 or 2 and the
mask is not zero. Any other group has no reference (section 6.3).

3. Reference
============

3.1 Sequence and c_init
-----------------------

The reference of a group is the pseudo-random sequence of TS 38.211 section 5.2.1,
with c_init as TS 38.211 section 6.4.1.1.1.1 gives it for PUSCH without transform
precoding:

   c_init = (2\ :sup:`17` (14 n_s + l + 1)(2 n_id + 1) + 2 n_id + n_scid) mod 2\ :sup:`31`

Here n_s is ``pilot_slot`` and l is the OFDM symbol in the slot. A DM-RS group
takes l from ``pilot_symbol``. A PT-RS group takes the first symbol set in
``dmrs_mask``, because PT-RS is built from the DM-RS sequence of the slot (TS
38.211 section 6.4.1.2.1.1). Only the low 14 bits of the product reach c_init, so
the unit forms them with a 9 × 14-bit multiply, registered a cycle ahead of the
generator's load, and the low 17 bits of c_init are ``{n_id, n_scid}``.

The element at sequence index m uses c(2m) and c(2m + 1). Its reference is
(a + jb)/√2 with a = 1 - 2c(2m) and b = 1 - 2c(2m + 1), multiplied by the cover
sign w of section 3.2.

3.2 Element order
-----------------

The elements of a group arrive in the order below, two a beat, element 0 in
``pilot_tdata[31:0]``. An element that ``pilot_tkeep`` marks absent keeps its
place in the order, so the reference of the elements after it does not move.

- DM-RS: the sequence index runs from m = 6 × first_rb upward. For every index the
  group holds one element for each layer, layer 0 first. Layer j uses DM-RS port
  p = (port + j) mod 8, which sits on subcarrier 2m + Δ of the port's CDM group.
  The unit needs neither the allocation size nor Δ.
- PT-RS: one element in each PT-RS resource block first_rb + iK (i = 0, 1, ...),
  on subcarrier ``ptrs_offset``, with sequence index m = 6(first_rb + iK) +
  ⌊ptrs_offset / 2⌋ and w = +1. A PT-RS group has no layers.

The DM-RS cover sign is w = w_f(k') × w_t(l') of TS 38.211 table 6.4.1.1.3-1 for
configuration type 1, with k' = m mod 2 and l' = 1 when the symbol before the
group's symbol is also set in ``dmrs_mask`` (the second symbol of a double-symbol
DM-RS). w_f(0) and w_t(0) are +1, and the signs for k' = 1 and l' = 1 are given in
the next table.

=========== ================= =================
Port p      w_f(1)            w_t(1)
=========== ================= =================
0, 2        +1                +1
1, 3        -1                +1
4, 6        +1                -1
5, 7        -1                -1
=========== ================= =================

3.3 Jump-ahead generator
------------------------

The generator holds x1 and x2 as 31-bit windows. At a group start x1 is loaded
with 1 and x2 with c_init, and both windows move forward by 2D bits, with
D = 800 + m0 and m0 the group's first sequence index (m0 < 4,096 - 800). The move
is made by four constant GF(2) matrices for 2, 16, 128 and 1,024 bits, one for each
octal digit of D. Every cycle each digit that is not yet zero applies its matrix
once, so the jump takes as many cycles as D's largest octal digit (at most 7). The
1,600-bit offset of the sequence is part of D.

While a group streams, the two element references of a beat are bits 0 to 3 of
x1 ⊕ x2 (DM-RS), bits 0, 1, 24 and 25 (PT-RS, K = 2), or bits 0 and 1 together
with those of the window moved by 48 bits (PT-RS, K = 4). After the beat the
windows move by 0, 2 or 4 bits (DM-RS, depending on the layer count and the layer
of element 0), 48 bits (PT-RS, K = 2) or 96 bits (PT-RS, K = 4).

4. Correlation and accumulation
===============================

Each present element x = xI + j xQ (16-bit I and Q) is multiplied by w(a - jb),
so the products are formed with adds and subtracts only:

- pI = w(a xI + b xQ)
- pQ = w(a xQ - b xI)

The products are 18-bit values. Per beat the two products are added to 32-bit
accumulators of I and Q, and the beat's sum is saturated to the signed 32-bit
range. A 16-layer user across the full band reaches at most 2\ :sup:`30.7`, so
saturation only occurs on input that breaks the pilot format. The count of present
elements saturates at 65,535. Every saturation sets the flag of section 8.

5. Vectoring CORDIC
===================

At the end of a group the accumulators (I, Q) are shifted right by the smallest
amount s (0 to 8) that brings both into 24 signed bits. The CORDIC then works on
26-bit x and y and a 24-bit angle z in turns, and every shift truncates (arithmetic
right shift).

- Pre-rotation: when I ≥ 0, (x, y, z) = (I, Q, 0). When I < 0 and Q ≥ 0,
  (x, y, z) = (Q, -I, +1/4 turn). Otherwise (x, y, z) = (-Q, I, -1/4 turn).
- Iteration k = 0 to 22: when y ≥ 0, x' = x + (y >> k), y' = y - (x >> k) and
  z' = z + A(k). Otherwise x' = x - (y >> k), y' = y + (x >> k) and z' = z - A(k).
- Results: phase = z modulo 2\ :sup:`24`, and magnitude = x × 2\ :sup:`s`,
  saturated to 2\ :sup:`32` - 1.

A(k) is atan(2\ :sup:`-k`)/2π in units of 2\ :sup:`-24` turn, rounded to nearest.
A(0) to A(17) are those of the coefficient generator's table, and the rest are
given in the next table.

======== ======== ======== ======== ========
A(18)    A(19)    A(20)    A(21)    A(22)
======== ======== ======== ======== ========
10       5        3        1        1
======== ======== ======== ======== ========

The phase is that of the correlation sum, so it is the channel's phase against the
transmitted pilot. The magnitude carries the CORDIC gain. It is about 1.6468 times
the magnitude of Σ x(a - jb), or 2.329 times that of the sum against a unit-power
reference, and a sum wider than 24 bits loses its low s bits.

The CORDIC takes one vector, spends one cycle on the pre-rotation and one on each
iteration, and can take the next vector in its result cycle, so it handles one
vector every 24 cycles. A vector waiting in front of it holds back the next
group's close (section 7).

6. Groups and symbols
=====================

6.1 Groups
----------

A group is a run of beats with the same user and the same ``pilot_slot`` and
``pilot_symbol`` tags. It ends at a beat of another user, at ``pilot_tlast``, at a
strobe or at a beat of another symbol. Groups of a symbol must arrive in
ascending user order, and each user sends at most one group a symbol.

6.2 Symbol-end entries
----------------------

Every symbol gets exactly one symbol-end entry, behind its last measurement. It is
inserted after the beat that carries ``pilot_tlast``, or else at the next strobe or
at the first beat of another symbol, whichever comes first. A strobe that finds no
symbol opened since the previous strobe closes a symbol without pilots, whose tags
follow the last symbol's (symbol 0 to 13, carrying into slot 0 to 19). After a
core reset the first tags are those of the first beat, or slot 0 and symbol 0 when
two strobes come first. The first strobe after a reset closes nothing.

A strobe takes effect behind every beat that was accepted before ``strobe_pulse``
reached the unit. Waiting strobes are kept as the number of beats accepted before
each, together with the number of strobes that arrived after the same beat, so any
number of strobes can wait. A strobe is lost only when more than 765 are waiting,
and it then sets ``strobe_overrun``.

6.3 Drops
---------

Some groups and beats give no measurement. They are given in the next table,
together with their flags (section 8).

================================================ ================================ ===========================
Input                                            Outcome                          Status
================================================ ================================ ===========================
Group whose user is not above the previous       Group dropped, no descriptor     out_of_order, dropped
user of the open symbol                          read
Group of an untracked user (valid = 0)           Group dropped after the          no_reference, dropped
                                                 descriptor read
Group in a symbol with neither DM-RS nor PT-RS   Group dropped after the          no_reference, dropped
for the user, or with a symbol tag above 13      descriptor read
Beat with the tags of the symbol that ended      Beat dropped, its ``tlast``      late_pilot
last                                             ignored
Beat of another symbol while one is open         Open symbol ended first          tag_change
Element with a mixed ``pilot_tkeep`` nibble      Element absent                   mixed_keep
First beat of a group without element 0          Group measured as it is          missing_first
================================================ ================================ ===========================

An out-of-order group does not change the user against which the next group is
checked. A dropped group still counts as a group of its symbol, so a symbol whose
groups were all dropped still gets its symbol-end entry.

7. Pipeline and timing
======================

The pilot ports are registered in a port slice next to the pins. The slice feeds a
four-entry beat queue, and ``pilot_tready`` is a register that is high only while
a beat accepted in the next cycle still finds a queue entry. The group sequencer
works on the queue head.

At a group start the sequencer reads the descriptor, forms c_init and runs the
jump, and then takes one beat a cycle. The cycles from the group start to its
first beat are given in the next table. L is the number of cycles from the first
cycle of ``desc_req_valid`` to the cycle of ``desc_rsp_valid`` (0 when the response
comes in the first request cycle), and J is the largest octal digit of 800 + m0.

=================================== ==========================
Step                                Cycles
=================================== ==========================
Group start and request             2
Descriptor response                 L
c_init                              2
Jump                                J + 1
Total                               J + L + 5
=================================== ==========================

The close of the previous group is issued in the group start's cycle. It passes
the correlation registers (two cycles) to the accumulators, and the measurement
appears at ``meas_valid`` 29 cycles after the close. For a group that ends with
``pilot_tlast``, ``meas_valid`` rises at the earliest 32 cycles after that beat was
accepted. Groups shorter than the CORDIC's 24 cycles are paced by the CORDIC. A
group of n beats takes max(n + J + L + 5, 24) cycles in steady state, so 256
one-beat groups take about 6,000 cycles.

The measurement FIFO has 16 entries. An entry is reserved when the sequencer
issues a close or a symbol-end, so the occupancy counts every vector in the CORDIC
and in front of it as well as the stored results. The sequencer issues neither
while all 16 are reserved, the beat queue then fills, and ``pilot_tready`` falls.
No entry can be lost. At most two vectors are in flight, and the unit delivers at
most one measurement every 24 cycles, which is slower than the engine's initiation
interval, so the FIFO fills only while the engine stalls. A deeper FIFO would only hold back
``pilot_tready`` later. The head of the FIFO is a register, so ``meas_valid`` and
``meas_entry`` come straight from flops, one cycle after the head entry is
complete.

8. Status
=========

``pilot_status`` holds the flags and the counter given in the next table. All
are cleared by the core reset and are otherwise sticky.

======== ================ ==================================================
Bits     Name             Set by
======== ================ ==================================================
0        out_of_order     A group whose user was not above the previous one
1        mixed_keep       A ``pilot_tkeep`` nibble that was neither 0 nor F
2        tag_change       A symbol ended by a beat of another symbol
3        late_pilot       A beat with the tags of the symbol that ended last
4        no_reference     A group without a reference (section 6.3)
5        missing_first    A group whose first beat lacked element 0
6        saturated        Accumulator, count or magnitude saturation
7        strobe_overrun   A strobe lost behind more than 765 waiting ones
15:8     dropped          Dropped groups, saturating at 255
======== ================ ==================================================

9. Ports
========

The ports of tororo_pilot are given in the next table. All are in the ``clk``
domain.

==================== ===== ======== ==================================================
Port                 Dir   Width    Function
==================== ===== ======== ==================================================
clk                  in    1        Core clock
port_rst             in    1        Reset of ``pilot_tready``
rst                  in    1        Reset of all other registers
scan_en              in    1        Test enable of the clock gates
pilot_*              \-    \-       Pilot stream, straight from the block's pins
strobe_pulse         in    1        One cycle for each synchronized strobe edge
desc_req_valid       out   1        Descriptor read, held until ``desc_req_ready``
desc_req_user        out   8        User whose descriptor is read
desc_req_ready       in    1        Read accepted
desc_rsp_valid       in    1        Descriptor valid, one cycle, any latency
desc_rsp_data        in    56       Descriptor (section 2)
meas_valid           out   1        FIFO head valid
meas_entry           out   90       FIFO head (``meas_entry_t``)
meas_pop             in    1        Head taken
pilot_status         out   16       Flags and counter (section 8)
==================== ===== ======== ==================================================

The unit has one descriptor read outstanding at a time, and the response may come
in the cycle of ``desc_req_ready`` or any number of cycles later. A measurement
entry carries the user, the symbol's tags, the phase, the magnitude and the count.
A symbol-end entry carries ``symbol_end`` and the slot and symbol tags, and its
user, phase, magnitude and count are zero.

10. Reset
=========

``port_rst`` clears ``pilot_tready``, so no beat is accepted while the unit is in
reset. ``rst`` clears the port slice, the beat queue, the strobe, the sequencer
with its open symbol and tags, the accumulators, the CORDIC, the FIFO and the
status. The first beat after a reset therefore starts a new symbol.
``pilot_tready`` rises at the first edge that samples ``port_rst`` low, and a beat
offered from the first cycle after the release is taken as soon as it rises. Descriptor responses that
were outstanding when the reset began must not arrive after it, which holds when
the arbiter is reset with the unit.
