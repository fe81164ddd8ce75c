=====================
Pilot phase estimator
=====================

1. Design
=========

The pilot phase estimator (u_pilot) turns the pilot elements of every user group
into the I and Q correlation sums and the element count that the Kalman engine's
measurement store keeps. As the first beat of a group enters the beat queue, the
unit requests the user's pilot descriptor from the state memory and forms the
Gold sequence's c_init for the group's slot and symbol, while the groups ahead of
it are still being taken. Reads are pipelined, so several groups can have theirs
in flight. Four Gold generators take the groups in turn. Each loads c_init, jumps
to its group's first sequence index and then steps with the group's beats, while
the others stream the groups before. Every present element is multiplied by the
conjugate of its QPSK reference with adds and subtracts only, and I and Q are
accumulated in 32 bits. At the end of the group the sums, the count and the tags
go to the store as one entry (``store_valid``), and one symbol-end entry follows
the last group of every symbol. The store writes the sums into the forward bank
of the group's symbol, and its three vectoring CORDIC units form the phase and
the magnitude ahead of the engine's sweep (Kalman engine chapter, section 9).

This chapter describes the estimator of release 4.0. Every outcome at the ports
that release 1.1 specifies stays the same, and so does every measurement, because
the store applies the arithmetic of section 5 to the same sums.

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
Descriptor queue         Pipelined descriptor reads and     8 groups, reads in order,
                         c_init of the groups behind the    at most 3 in any 8 cycles
                         ones streaming
Gold generators          Four, taking turns, each held for  J + 2 + n cycles a group
                         its group's load, jump and beats
Correlation and          Products and 32-bit sums (section  1 beat a cycle
accumulation             4), the group's close travels with
                         its last beat
Store credits            Places of the store's write buffer 3 credits
                         held by closes and symbol ends,
                         and the hold-back of closes
Status                   Flags and drop counter (section 8) 16 bits
======================== ================================== ==========================

Release 3.0's measurement FIFO and the CORDIC units ahead of it are no longer part
of the unit. The model is ``model/pilot.py``. It is bit-exact against the RTL,
including the grouping, drop and symbol-end rules of section 6 (class
``Stream``), and ``python3 -m model.pilot`` runs its self-check. The model takes
the events at the port in order, has no timing and forms the phase and magnitude
of section 5 itself, so it holds for release 4.0 unchanged.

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
the unit forms them with a 9 × 14-bit multiply, and the low 17 bits of c_init
are ``{n_id, n_scid}``. The multiply is split into the partial products of the
factor's low 5 and high 4 bits, registered in the cycle after the response and
summed into the descriptor queue's entry in the cycle after that.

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

The phase and magnitude of a group are formed from its sums by the rules of this
section. Since release 4.0 the normalizer and the three CORDIC units stand in the
Kalman engine's measurement store, which applies them to the sums that it reads
back from the forward bank (Kalman engine chapter, section 9.4). The arithmetic is
that of release 3.0.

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
``KALMAN_MULTIPLIERS`` = 4, and the store hands the results on in group order.

6. Groups and symbols
=====================

6.1 Groups
----------

A group is a run of beats with the same user and the same ``pilot_slot`` and
``pilot_symbol`` tags. It ends at a beat of another user or of another symbol that
is not late, at ``pilot_tlast`` or at a strobe. Groups of a symbol must
arrive in ascending user order, and each user sends at most one group a symbol.

The group classifier applies the rules of this section at the entry of the beat
queue, to the beats and strobes in the order in which the port accepted them.
Release 1.1 applied the same rules at the queue head, and the order of the events
is the same at both points, so every outcome of this section is that of release
1.1. Only the descriptor read and the status updates move earlier (section 6.4).

6.2 Symbol-end entries
----------------------

Every symbol gets exactly one symbol-end entry, behind its last measurement. It is
inserted after the beat that carries ``pilot_tlast``, or else at the next strobe or
at the first beat of another symbol that is not late, whichever comes first. A
strobe that finds no symbol opened since the previous strobe closes a symbol
without pilots, whose tags follow the last symbol's (symbol 0 to 13, carrying into
slot 0 to 19). After a core reset the first tags are those of the first beat, or
slot 0 and symbol 0 when two strobes come first. The first strobe after a reset
never closes a symbol without pilots. When beats have been accepted since the reset
and their symbol is still open, that strobe ends the symbol as any strobe does, so
a later beat with the same tags is late.

A strobe takes effect behind every beat that was accepted before ``strobe_pulse``
reached the unit, and ahead of every later beat. A beat accepted in the cycle
in which ``strobe_pulse`` reaches the unit is placed ahead of the strobe, which
the 8-cycle distance of the interface datasheet (section 3.5) keeps from
mattering at the chip. A strobe that ends an open symbol, or closes nothing, is
applied at once. Only the symbol-end entries of symbols without pilots wait, each
at its place among the queued beats, until the head reaches it and a store credit
is free. A pilot-less symbol's end counts as waiting from the strobe that closes
it until the engine opens that symbol's sweep, which the store reports on
``store_end_opened``, so the ends that the store's write buffer and record hold
still count. Up to 765 can wait, and a strobe that would add one more is lost and
sets ``strobe_overrun``. Release 3.0 stopped counting an end when it entered the
measurement FIFO. When that FIFO was full, as in the testbench's case of the
overrun, every end waited at the head, so both rules lose the same strobe
there (design review item U1).

6.3 Drops
---------

Some groups and beats give no measurement. They are given in the next table,
together with their flags (section 8).

=================================================== ================================ ===========================
Input                                               Outcome                          Status
=================================================== ================================ ===========================
Group whose user is not above the previous          Group dropped, no descriptor     out_of_order, dropped
user of the open symbol                             read
Group of an untracked user (valid = 0)              Group dropped after the          no_reference, dropped
                                                    descriptor read
Group in a symbol with neither DM-RS nor PT-RS      Group dropped after the          no_reference, dropped
for the user, or with a symbol tag above 13         descriptor read
Beat with the tags of the symbol that ended         Beat dropped, its ``tlast``      late_pilot
last                                                ignored, no descriptor read. The
                                                    open group and symbol go on as
                                                    if it had not come. Its nibbles
                                                    still count for mixed_keep, and
                                                    it takes a beat queue entry
                                                    (section 6.4)
Beat of another symbol, not late, while one is open Open symbol ended first          tag_change
Element with a mixed ``pilot_tkeep`` nibble         Element absent                   mixed_keep
First beat of a group in user order without         Group measured as it is, or      missing_first
element 0                                           dropped by its descriptor
=================================================== ================================ ===========================

An out-of-order group does not change the user against which the next group is
checked, and a group dropped after its descriptor read does. A dropped group
still counts as a group of its symbol, so a symbol whose groups were all dropped
still gets its symbol-end entry. A dropped group hands nothing to the store,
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
has started (descriptor invalid,   the group once. No store entry is made, none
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

When the classifier marks a group's first beat, the group's start is queued for a
descriptor read. A read is requested as soon as one of the 8 entries of the
descriptor queue is free, whatever reads are already in flight, and each response
comes exactly 3 cycles after the engine accepts the request, in request order.
The response fills the oldest entry that waits for its descriptor, and c_init is
formed from it as in section 3.1. An entry is held until its group's first beat
leaves the head. The cycles from the entry of the first beat to the cycle in which
it can leave the queue are given in the next table. L is the number of cycles from
the first cycle of ``desc_req_valid`` to the cycle of ``desc_rsp_valid``. It is 4
when the state memory's port is free, because the engine's offer is registered,
and at most 9 when the request waits for the next free run of the port between
back-to-back updates (Kalman engine chapter, section 8.3). J is the largest octal
digit of 800 + m0 (2 to 7).

=================================== ===========================
Step                                Cycles
=================================== ===========================
Classifier and request              1
Descriptor response                 L
c_init                              3
Generator load and jump             J + 2
Total set-up S                      J + L + 6, 12 to 22
=================================== ===========================

Where the RTL lets the first beat leave one cycle earlier than the table gives
(J + 1 cycles after the load), the set-up figures derived from S are bounds.

A generator is free from the cycle after the last beat of its previous group.
The four generators take the groups in turn, so each loads and jumps while the
other three stream the groups before. A group of n beats holds its generator for
J + 2 + n cycles, and it follows the group before with no gap when the three
groups before it hold at least J + 2 beats together and its first beat entered
the queue at least S cycles earlier. Three three-beat groups hold 9 beats, which
is J + 2 at J = 7, so a run of three-beat groups is taken at one beat a cycle for
every J.

The group's close travels with its last beat through the two correlation stages,
and the accumulators start the next group in the following cycle. The newest
beat that is not late therefore can't be correlated while its symbol is open,
until an event behind it (a beat of another group or symbol, ``pilot_tlast`` or
a strobe) shows whether its group has ended. When that beat reaches the head, it
moves to a hold register with its descriptor and generator conditions met, and
the classifier's marks for it go there. The head goes on discarding the late
beats behind it, so a run of late beats never holds ``pilot_tready`` low. Beats
that are not late wait behind the held beat, which is correlated, with its close
when the event ended its group, in the cycle after the event or once a store
credit is free and the hold-back allows (section 7.2). The group's entry leaves
the correlation stages on ``store_valid`` with its sums, count and tags.

7.2 Credits and hold-back
-------------------------

The store's write buffer has ``STORE_PLACES`` = 3 places, and the estimator holds
one credit for each. A group's last beat and a symbol-end entry leave the head of
the beat queue only with a credit, which is taken as they leave, so the sums still
in the correlation stages hold a place. Each cycle of ``store_credit`` returns one
credit, when an entry has left the buffer. A dropped group takes none, because it
makes no entry. The credits are the only bound on the buffer, and the estimator
keeps no other count of the store.

A credit comes back about 7 cycles after it is taken when the bank is free (the
correlation stages, the registered entry, the buffer, the bank's write register
and the registered return). One close every 3 cycles therefore keeps 7 / 3 = 2.3
credits out on average. Three places keep that rate while every credit comes back
within 9 cycles, which leaves 2 cycles for a write that waits for a free cycle of
its bank. A write for user u of symbol k also waits until the sweep of symbol k-1
has passed user u (Kalman engine chapter, section 9.3). The credits then run out,
the head waits with a group's last beat or a symbol end, the beat queue fills and
``pilot_tready`` falls. No entry can be lost however long the wait, which behind
five queued pilot-less sweeps lasts about 2,070 cycles (design review item M1).

A group's last beat also waits while ``store_hold`` is high, and a symbol-end
entry does not. The store raises ``store_hold`` while its count W of the engine's
outstanding work is ``HOLD_WORK`` or more (Kalman engine chapter, section 9.6). W
counts 545 cycles for each symbol in the store's record, less 2 for each user
that its open sweep has issued, and 6 for every stored measurement that the
engine has not yet taken. The hold-back is kept as a guard of the update bound
and never acts, as shown below. ``HOLD_WORK`` is derived from the update bound in
the next table.

=============================================================== ============
Item                                                            Cycles
=============================================================== ============
Update bound, 15,360 / N at N = 4                               3,840
Pipeline after the last user's issue (update write, smoother,   -80
coefficient generator, interlock)
Groups that W does not count yet when the last pilot is         -72
accepted: 3 holding credits, 8 three-beat groups in the beat
queue and 1 past the registered hold, 6 cycles each
Predictions slowed by descriptor reads at W = ``HOLD_WORK``:      -254
at most 127 unmeasured users, 2.0 cycles each
Margin                                                          -34
``HOLD_WORK``                                                   3,400
=============================================================== ============

The update span of symbol k runs from its last accepted pilot to the end of its
sweep's coefficients, so it is the work left to the engine when that beat is
accepted plus the pipeline after the last user. That work is W, the groups that W
does not count yet and the cycles that descriptor reads take from predictions.
Pilot-less symbols further back wait in the estimator ahead of symbol k's beats
and are not in W, and the rule of at most 3,200 queued cycles covers them
(specification, section 6.1).

The record and the write rule of the store keep W well below ``HOLD_WORK`` (design
review item U4). The store records two symbols at most. A store for user u of the
second waits until the sweep of the first has passed user u, and the users of the
first below its sweep's position have been taken, so the two symbols hold at most
256 stored measurements that the engine has not yet taken. W is therefore at most
2 × 545 + 6 × 256 = 2,626, with the first sweep at user 0, and the work left at
the last pilot at most about 2,626 + 72 + 2.0 × 256 + 80 = 3,290 cycles, within
the bound without any hold. No sequence at the block's ports raises
``store_hold``. A test of the rule itself needs the store alone with a lower
``HOLD_WORK``, and none of the testbench's figures depends on it.

7.3 Intake
----------

At one three-beat group every 3 cycles every stage up to the store keeps pace
(specification, section 6.2), so the port takes a beat in every cycle for groups of
three beats or more, whatever their mix, once the first group's set-up has run.
Groups of one or two beats, which only PT-RS symbols have, are paced by the
descriptor reads at one group every 8 / 3 = 2.7 cycles and by the generators at
(J + 2 + n) / 4 cycles, at most 2.75. With S at most 22 cycles and 22 beats of
lead in the beat queue, the first set-up is hidden as well. A symbol of B beats
offered at one beat a cycle is therefore taken in B - 1 cycles while the store
writes at once. The port falls behind only while the store's writes wait. Behind
a pilot-less sweep, which the stores follow user by user, it loses up to 0.2
cycles a group after the first hundred or so three-beat groups, and behind queued
sweeps it waits until the last of them has passed each user. In release 3.0 a group
of n < 8 beats held the head for about 8 - n cycles more than its beats, which the
store removes. The figures of the testbench's symbols are derived in the
specification (section 6.3).

7.4 Queue depths
----------------

The beat queue must hold the set-up of the next group behind the beats queued
ahead of it. S is at most 7 + 9 + 6 = 22 cycles, and the port slice and the
registered ``pilot_tready`` take two more entries, so the queue needs 24 entries.
It keeps the 24 of release 3.0.

The descriptor queue holds a group from its read request until the group's first
beat leaves the head, which is at most the 22 beats of lead, or 8 three-beat
groups, so it has 8 entries. Group starts beyond them wait in order for an entry,
with one place for each of the 24 beats that the beat queue can hold. Reads in
flight need no place of their own, because a response fills the oldest entry
that waits for its descriptor.

The credits need 3 places at one close every 3 cycles while a credit comes back
within 9 cycles, and the write buffer has 3. A deeper buffer would not help behind
queued sweeps, since a write waits there for sweep k-1 for as long as that sweep
takes. Pilot-less symbol ends wait among the beats, each for a credit when it
reaches the head, and up to 765 of them count as waiting until their sweeps open
(section 6.2).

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

``saturated`` is set by the correlation stages for a saturated sum or count and by
a ``store_saturated`` pulse from the store for a saturated magnitude. The store
forms the magnitude when it reads the group back ahead of the sweep, which can be
long after the group's beats but is always before the sweep of its symbol closes.

======== ================ ==================================================
Bits     Name             Set by
======== ================ ==================================================
0        out_of_order     A group whose user was not above the previous one
1        mixed_keep       A ``pilot_tkeep`` nibble that was neither 0 nor F
2        tag_change       A symbol ended by a beat of another symbol
3        late_pilot       A beat with the tags of the symbol that ended last
4        no_reference     A group without a reference (section 6.3)
5        missing_first    A group, not out of order, whose first beat lacked
                          element 0
6        saturated        Accumulator or count saturation, or
                          ``store_saturated``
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
desc_rsp_valid       in    1        Descriptor valid, one cycle, exactly 3 cycles
                                    after the accepting cycle
desc_rsp_data        in    56       Descriptor (section 2)
store_valid          out   1        One cycle: a group's entry or a symbol end enters
                                    the store's write buffer
store_entry          out   99       The entry (``store_entry_t``)
store_credit         in    1        One cycle: one place of the buffer freed
store_hold           in    1        Level: a group's last beat waits at the head
store_saturated      in    1        One cycle: a magnitude saturated in the store
store_end_opened     in    1        One cycle: the engine opens the sweep of a
                                    pilot-less symbol
pilot_status         out   16       Flags and counter (section 8)
==================== ===== ======== ==================================================

Reads are pipelined. A new request may follow an accepted one in the next cycle,
and the responses come in request order, each exactly 3 cycles after its
acceptance. A group's entry carries the user, the symbol's tags, the I and Q sums
and the element count. A symbol-end entry carries ``symbol_end`` and the slot and
symbol tags, and ``pilotless`` when its symbol had no pilots, and its user, sums
and count are zero.

10. Reset
=========

``port_rst`` clears ``pilot_tready``, so no beat is accepted while the unit is in
reset. ``rst`` clears the port slice, the group classifier with its open symbol,
tags, previous user and waiting strobes, the beat queue, the descriptor queue
with its reads in flight, the four generators, the accumulators, the credits
(back to 3) and the status, whatever state each is in. Beats accepted before the
reset give no measurement, no symbol-end entry and no count. The store is reset
with the unit by the same core reset, so its buffer is empty when the credits
return to 3, and nothing that it stored before the reset is taken after it. The
first beat after a reset therefore starts a new symbol and a new group, checked
against no previous user, and its descriptor is read from the state memory, which
the reset keeps. ``pilot_tready`` rises at the first edge that samples
``port_rst`` low, and a beat offered from the first cycle after the release is
taken as soon as it rises, because the beat queue is empty. Descriptor responses
that were in flight when the reset began must not arrive after it, which holds
because the engine's read pipeline is reset with the unit.
