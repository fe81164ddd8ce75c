=====================
Pilot phase estimator
=====================

1. Design
=========

The pilot phase estimator (u_pilot) turns the pilot elements of every user group
into one phase, magnitude and element count for the Kalman engine. As the first
beat of a group enters the beat queue, the unit reads the user's pilot descriptor
from the state memory through the engine's arbiter and forms the Gold sequence's
c_init for the group's slot and symbol, while the groups ahead of it are still
being taken. Two Gold generators take the groups in turn. One loads c_init, jumps
to the group's first sequence index and then steps with the group's beats, while
the other streams the group before. Every present element is multiplied by the
conjugate of its QPSK reference with adds and subtracts only, and I and Q are
accumulated in 32 bits. At the end of the group the sums go to one of three
iterative vectoring CORDIC units, and the result is written into the measurement
FIFO, whose head the engine reads. One symbol-end entry follows the last group of
every symbol.

This chapter describes the estimator of release 2.0. Every outcome at the ports
that release 1.1 specifies stays the same.

The unit contains the parts given in the next table.

======================== ================================== ==========================
Part                     Function                           Size or rate
======================== ================================== ==========================
Port slice               Registers the pilot ports          1 beat
Group classifier         Places strobes among the beats,    1 beat a cycle
                         finds group and symbol ends, late
                         beats and the user order (section
                         6), at the entry of the beat queue
Beat queue               Beats with their group marks       24 entries
Descriptor queue         Descriptor read and c_init of the  3 groups, 1 read
                         groups behind the one streaming    outstanding
Gold generators          Two, taking turns, each held for   J + 2 + n cycles a group
                         its group's load, jump and beats
Correlation and          Products and 32-bit sums (section  1 beat a cycle
accumulation             4), the group's close travels with
                         its last beat
Vectoring CORDIC         Three iterative units, each with   1 vector every 8 cycles
                         an input register                  together
Measurement FIFO         Results in group order, credits    32 entries
                         count every vector in flight
Status                   Flags and drop counter (section 8) 16 bits
======================== ================================== ==========================

The model is ``model/pilot.py``. It is bit-exact against the RTL, including the
grouping, drop and symbol-end rules of section 6 (class ``Stream``), and
``python3 -m model.pilot`` runs its self-check. The model takes the events at the
port in order and has no timing, so it holds for release 2.0 unchanged.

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

Each CORDIC unit takes one vector, spends one cycle on the pre-rotation and one on
each iteration, and can take the next vector in its result cycle, so it handles
one vector every 24 cycles. The three units take the vectors in turn, one every
8 cycles together, which is the Kalman engine's initiation interval at
``KALMAN_MULTIPLIERS`` = 4. Each unit has an input register, so a vector can wait
for its unit while the groups behind it are taken. The results can finish out of
group order, and the FIFO passes them on in group order.

6. Groups and symbols
=====================

6.1 Groups
----------

A group is a run of beats with the same user and the same ``pilot_slot`` and
``pilot_symbol`` tags. It ends at a beat of another user, at ``pilot_tlast``, at a
strobe or at a beat of another symbol. Groups of a symbol must arrive in
ascending user order, and each user sends at most one group a symbol.

The group classifier applies the rules of this section at the entry of the beat
queue, to the beats and strobes in the order in which the port accepted them.
Release 1.1 applied the same rules at the queue head, and the order of the events
is the same at both points, so every outcome of this section is that of release
1.1. Only the descriptor read and the status updates move earlier (section 6.4).

6.2 Symbol-end entries
----------------------

Every symbol gets exactly one symbol-end entry, behind its last measurement. It is
inserted after the beat that carries ``pilot_tlast``, or else at the next strobe or
at the first beat of another symbol, whichever comes first. A strobe that finds no
symbol opened since the previous strobe closes a symbol without pilots, whose tags
follow the last symbol's (symbol 0 to 13, carrying into slot 0 to 19). After a
core reset the first tags are those of the first beat, or slot 0 and symbol 0 when
two strobes come first. The first strobe after a reset never closes a symbol
without pilots. When beats have been accepted since the reset and their symbol is
still open, that strobe ends the symbol as any strobe does, so a later beat with
the same tags is late.

A strobe takes effect behind every beat that was accepted before ``strobe_pulse``
reached the unit, and ahead of every later beat. A beat accepted in the cycle
in which ``strobe_pulse`` reaches the unit is placed ahead of the strobe, which
the 8-cycle distance of the interface datasheet (section 3.5) keeps from
mattering at the chip. A strobe that ends an open
symbol, or closes nothing, is applied at once. Only the symbol-end entries of
symbols without pilots wait, each at its place among the queued beats, until the
head reaches it and the FIFO has room. Up to 765 of them can wait, and a strobe
that would add one more is lost and sets ``strobe_overrun``.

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
last                                             ignored, no descriptor read
Beat of another symbol while one is open         Open symbol ended first          tag_change
Element with a mixed ``pilot_tkeep`` nibble      Element absent                   mixed_keep
First beat of a group without element 0          Group measured as it is          missing_first
================================================ ================================ ===========================

An out-of-order group does not change the user against which the next group is
checked, and a group dropped after its descriptor read does. A dropped group
still counts as a group of its symbol, so a symbol whose groups were all dropped
still gets its symbol-end entry. A dropped group writes nothing into the FIFO,
its beats are taken from the queue at one a cycle without correlation, and the
engine takes its user as not measured in that sweep.

6.4 Look-ahead
--------------

The descriptor of a group is read as soon as its first beat enters the beat queue
and the descriptor queue has room, which can be while up to 23 beats ahead of it
are still queued. Every accepted beat takes a queue entry and leaves it only at
the head, a late beat too, which the head discards. A group is held at the head
until its descriptor has returned and, when it is measured, until its generator
has loaded and jumped. The read of a group therefore comes after its first beat is
accepted and before the 24th beat after that one is accepted, whatever those beats
are. It also comes before the sweep of the group's symbol closes. The rules that
this moves are given in the next table as outcomes at the ports. Each holds for
release 1.1 as well, whose read comes before the 4th beat after the first.

================================== ===============================================
Event                              Outcome
================================== ===============================================
Strobe while a group's first beat  The strobe is placed among the accepted beats
is queued or its set-up has        (section 6.2). The group holds the beats
started                            accepted before the strobe and is measured, or
                                   dropped by its descriptor, and the symbol-end
                                   entry follows it. A later beat of the same user
                                   and tags is late (dropped, ``late_pilot``, not
                                   counted). A later beat with other tags opens
                                   the next symbol and a new group, checked
                                   against no previous user
Group dropped after its set-up     ``no_reference`` is set and ``dropped`` counts
has started (descriptor invalid,   the group once. No FIFO entry is written, none
or no reference in the symbol)     of its elements is correlated, and its user
                                   counts as the previous user for the order check
``pilot_tlast`` on the last beat   The group is measured and the symbol-end entry
of a group, with the next beat     follows it. The next beat is judged after the
already queued                     symbol end: with the same tags it is late
                                   (dropped, its ``tlast`` ignored, no descriptor
                                   read, so neither ``no_reference`` nor
                                   ``dropped`` changes), and with other tags it
                                   opens the next symbol without ``tag_change``
Beat of another user or another    Another user of the open symbol starts a group
symbol on the beat after a         checked against the previous user. Other tags
group's last beat, without         end the open symbol behind the group's
``pilot_tlast``                    measurement, set ``tag_change`` and open the
                                   next symbol, unless they are the tags of the
                                   symbol that ended last, which makes the beat
                                   late and leaves the open symbol open
Descriptor written over the ring   The group is measured against the descriptor
while the read of a group of the   that its read finds, the old or the new one,
same user can still be made        never a mix, and the order is free, also for a
                                   group that starts between the write and the
                                   merge. The new one is used when the group's
                                   first beat is accepted after ``desc_busy`` has
                                   been read clear. The old one is used when
                                   DESC_USER is written after the 24th beat that
                                   follows the group's first beat has been
                                   accepted, late beats included, or after the
                                   sweep of its symbol has closed. A new
                                   descriptor that is not valid drops the group
                                   (``no_reference``)
================================== ===============================================

A test can rely on the order of accepted beats, strobes that keep the 8-cycle
distance of the interface datasheet (section 3.5), ring writes that follow a
read of ``desc_busy`` or of the sweep count, and the count of accepted beats. It
cannot rely on the number of cycles from a beat to its descriptor read.

7. Pipeline and timing
======================

7.1 Set-up and streaming
------------------------

The pilot ports are registered in a port slice next to the pins. The slice feeds
the group classifier and the 24-entry beat queue. ``pilot_tready`` is a register
that is high only while a beat accepted in the next cycle still finds a queue
entry, as in release 1.1.

When the classifier marks a group's first beat, the group takes an entry of the
descriptor queue. Its read is issued when no other read is outstanding, and c_init
is formed from the response as in section 3.1. An entry is held until its group
has been loaded into a generator, so the three entries count the group that waits
in the idle generator as well as the groups behind it. The cycles from the entry of the
first beat to the cycle in which it can leave the queue are given in the next
table. L is the number of cycles from the first cycle of ``desc_req_valid`` to the
cycle of ``desc_rsp_valid`` (4 when the engine is idle, because its offer of the
port is registered, and up to 6 in a sweep of measured users, Kalman engine
chapter, section 8.3), and J is the largest octal digit of 800 + m0 (2 to 7).

=================================== ===========================
Step                                Cycles
=================================== ===========================
Classifier and request              1
Descriptor response                 L
c_init                              2
Generator load and jump             J + 2
Total set-up S                      J + L + 5
=================================== ===========================

The RTL of release 2.0 lets the first beat leave one cycle earlier than the
table gives (J + 1 cycles after the load), so the set-up figures derived from S
in this section are bounds.

A generator is free from the cycle after the last beat of its previous group, so
it loads and jumps while the other generator streams the group before. A group
of n beats therefore holds its generator for J + 2 + n cycles, and the next group
follows its last beat with no gap when the group before is at least J + 2 beats
long and the next group's first beat entered the queue at least S cycles earlier.
The group's close travels with its last beat through the two correlation stages,
and the accumulators start the next group in the following cycle. The newest
beat that is not late therefore can't be correlated while its symbol is open,
until an event behind it (a beat of another group or symbol, ``pilot_tlast`` or
a strobe) shows whether its group has ended. When that beat reaches the head, it
moves to a hold register with its descriptor and generator conditions met, and
the classifier's marks for it go there. The head goes on discarding the late
beats behind it, so a run of late beats never holds ``pilot_tready`` low. Beats
that are not late wait behind the held beat, which is correlated, with its close
when the event ended its group, in the cycle after the event or once the back
end has room for the vector (section 7.2). The result
reaches ``meas_valid`` about 28 cycles after the last beat leaves the queue, or
later when the three CORDIC units are busy.

7.2 Credits
-----------

The measurement FIFO has 32 entries. An entry is reserved when a group's last
beat leaves the queue, or when a symbol-end is issued, so the occupancy counts
every vector in the correlation stages, in a CORDIC input register or in an
iteration, as well as the stored results. A symbol-end waits while all 32
entries are reserved.

A last beat also needs a place in the CORDIC path. Each unit has two places, its
input register and its iteration, so the path has six. The units are given the
vectors in turn, and a last beat leaves the queue only while the unit in turn has
a free place. The place is taken as the beat leaves and given back when the unit
delivers that vector's result. The vectors in the two correlation stages
therefore hold places too. Counting only the full input registers is not enough,
because a close that leaves the head while a register is free can be followed
one cycle later by a second close before the first vector has reached that
register, and the second vector would then find no place.

While a last beat waits, the beat queue fills and ``pilot_tready`` falls. No
entry or vector can be lost. The head of the FIFO is a register, so
``meas_valid`` and ``meas_entry`` come straight from flops, one cycle after the
head entry is complete. Release 1.1 holds back a close while the vector before it
has not yet been taken by its single CORDIC unit.

7.3 Intake
----------

At the start of a symbol the first group's set-up holds the head for S cycles
while the port goes on taking beats, so S beats are queued ahead of the second
group's first beat when its set-up starts. The set-up of every later group then
runs behind the beats queued ahead of it, and a group whose set-up is longer than
the queue's lead widens the lead by the difference once. A group then follows a
group of at least J + 2 beats with no gap (section 7.1).

Groups of fewer than 8 beats are paced by the CORDIC units and the Kalman engine,
which take one group every 8 cycles, the engine's initiation interval at
``KALMAN_MULTIPLIERS`` = 4. The six CORDIC places absorb a few of them, but a run
of them is taken at one group every 8 cycles. The two generators take a
three-beat group in 12 cycles at most, so a pair of them needs 6 cycles a group
and never paces it. Groups of 9 beats or more are taken at one beat a cycle for
every J. A DM-RS group has 3 beats for each resource block and layer, so its
short groups have 3 or 6 beats. A symbol of 256 three-beat groups needs at least
256 × 8 = 2,048 cycles of the engine, and more when it starts behind a sweep that
is still running.

A group of n beats shorter than 8 therefore holds the head for about 8 - n
cycles more than its beats. The port falls behind only once the beat queue is
full, and the queue still holds the symbol's last 24 beats when its last beat is
accepted. With the engine free at the start of the symbol, a symbol of B beats
offered at one beat a cycle is taken in about

   B + max(0, S + Σ (8 - n) - 24) cycles,

where the sum runs over the groups of fewer than 8 beats that lie ahead of the
symbol's last 24 beats. A run of short groups at the start of a symbol behind a
pilot-less symbol waits for that symbol's sweep and takes up to about 260 cycles
more (section 7.4). A run later in the symbol is not held, because the long
groups ahead of it let the engine catch up.

A full 16-layer DM-RS symbol has 13,104 beats, so with the engine free it is
taken at 1,900 elements a kilocycle or more while it holds no more than about 139
three-beat groups, and at two elements a cycle only while S + Σ (8 - n) stays
within 24. The worst case has as many three-beat groups as the 256 users allow.
A user carries at most 8 layers, so at least two long groups remain, and 254
three-beat groups give about 14,370 cycles, 1,824 elements a kilocycle. Within
the engine's interval of 8 and the FIFO's 32 entries this cannot be hidden,
because a run of k three-beat groups would need a CORDIC rate of one vector every
3 cycles and about 5k/8 more FIFO entries. The specification (section 6) lists
it as a limitation of release 2.0.

7.4 Beat-queue and FIFO depth
-----------------------------

The beat queue must hold the set-up of the next group behind the beats queued
ahead of it. S is at most 7 + 6 + 5 = 18 cycles with L up to 6, and the port slice
and the registered ``pilot_tready`` take two more entries, so the queue needs 20
entries. It has 24, so that a read delayed to L = 10 by the engine's own accesses
still leaves no gap. With 16 entries every group whose S exceeds 14 cycles would
leave a gap of the difference, 240 cycles over the uniform full DM-RS symbol at
L = 4.

The FIFO must hold every vector in flight, which is at most 6 because every vector
holds one of the six CORDIC places of section 7.2 from the moment its last beat
leaves the queue, and the engine keeps two more entries in its own registers.
While the engine keeps pace, a run of short groups fills no more than that,
because the CORDIC units take one vector every 8 cycles, as the engine does. The
FIFO fills further only when a symbol starts behind a sweep that is still running,
such as the sweep of a pilot-less symbol (about 520 cycles), which opens at the
strobe of the next symbol. The estimator then goes on taking a short group every 8
cycles, so its 32 entries are all reserved about 260 cycles after the strobe, and
the head waits for the rest of the sweep. The beat queue's 8 three-beat groups are
there in the engine-free case as well, so they hide none of the sweep. A run of
short groups behind that sweep is therefore held back for about 520 - 260 = 260
cycles, against about 390 with 16 entries. Hiding the sweep fully would take about
520 / 8 = 65 entries.

The worked cases of the next table give the derived intake, from the first
offered to the last accepted beat, with each symbol offered at one beat a cycle
and S about 16 cycles. They are estimates from the rules above, not measurements.
The mixed symbol holds 128 groups of one resource block and one layer (3 beats)
next to each other in user order and 128 groups of 16 or 17 resource blocks and
two layers (96 or 102 beats), 13,104 beats in all. The short-heavy symbol holds
252 groups of one resource block and one layer in user order, then three groups
of 260 resource blocks and four layers (3,120 beats) and one of 249 (2,988
beats), 13,104 beats in all.

===================================== ============================ ============= ===========
Symbol                                Intake (cycles)              Figure        FIFO
                                                                                 entries
===================================== ============================ ============= ===========
Uniform full 16-layer DM-RS, 256      13,104                       2,000         2
groups of 51 or 54 beats                                           elements per
                                                                   kilocycle
Mixed full DM-RS, short groups first  12,720 + 128 × 8 + S - 24    1,907         6
                                      ≈ 13,740
Mixed full DM-RS, short groups in     12,720 + 128 × 8 + S - 24    1,907         6
the middle of the long ones           ≈ 13,740
Mixed full DM-RS, short groups last   12,720 + 128 × 8 + S - 64    1,913         6
                                      ≈ 13,700
256 three-beat groups, engine free    2,048 + 45 - 96 ≈ 2,000      7.8 cycles a  6
                                                                   group
256 three-beat groups behind a        520 + 2,048 + S - 320        8.8 cycles a  32
pilot-less sweep                      ≈ 2,260                      group
Mixed full DM-RS, short groups first, 13,740 + 260 ≈ 14,000        1,872         32
behind a pilot-less sweep
Short-heavy full DM-RS, engine free   12,348 + 252 × 8 + S - 24    1,825         6
                                      ≈ 14,360
Short-heavy full DM-RS, behind a      14,360 + 260 ≈ 14,620        1,793         32
pilot-less sweep
===================================== ============================ ============= ===========

In the uniform symbol the queue's lead covers every set-up, so the port takes a
beat in every cycle. In the mixed symbol the 384 short beats take 128 × 8 = 1,024
cycles, less what the queue holds when the last beat is accepted (24 beats, or
8 short groups), and 1,900 elements a kilocycle allow 13,793 cycles, which leaves
a margin of about 55 to 95 cycles. A run of short groups inside a long symbol
uses no more of the FIFO than the vectors in flight, because the long groups
ahead of it let the engine catch up. In the engine-free case the engine starts
about 45 cycles after the first beat and the intake ends about 12 groups (96
cycles) before the engine's last update.

The margin of the mixed symbol holds only when the engine is free at the start of
the symbol, as it is at the symbol period behind a symbol with pilots. A run of
short groups at the start of a symbol behind a pilot-less sweep is held back by
that sweep (rows behind a pilot-less sweep), while a run later in the symbol is
not. A descriptor read must return within about 6 cycles (L), because one read is
outstanding at a time and short groups need one read every 8 cycles.

8. Status
=========

``pilot_status`` holds the flags and the counter given in the next table. All
are cleared by the core reset and are otherwise sticky. The classifier sets a
flag or counts a drop when the beat or group enters the beat queue, and a
``no_reference`` drop is counted when its descriptor returns, which can be before
the groups ahead of it have been taken. Each is therefore set after the beat
that causes it is accepted and before the sweep of its symbol closes. An
out-of-order group can enter the queue in the cycle in which the descriptor of a
group ahead of it returns and drops that group, and both drops are then counted
in that cycle. ``dropped`` saturates at 255, so two drops from 254 give 255. Release 1.1
counts the two drops in different cycles, which gives the same count.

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
7        strobe_overrun   A strobe lost behind 765 waiting symbol-ends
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
reset. ``rst`` clears the port slice, the group classifier with its open symbol,
tags, previous user and waiting strobes, the beat queue, the descriptor queue
with a read in flight, both generators, the accumulators, the three CORDIC units,
the FIFO and the status, whatever state each is in. Beats accepted before the
reset give no measurement, no symbol-end entry and no count. The first beat after
a reset therefore starts a new symbol and a new group, checked against no
previous user, and its descriptor is read from the state memory, which the reset
keeps. ``pilot_tready`` rises at the first edge that samples ``port_rst`` low,
and a beat offered from the first cycle after the release is taken as soon as it
rises, because the beat queue is empty. Descriptor responses that were
outstanding when the reset began must not arrive after it, which holds when the
arbiter is reset with the unit.
