==============================
Tororo-CPT interface datasheet
==============================

Tororo-CPT (module ``tororo_cpt``) takes the pilot elements and the data
elements of one 100 MHz uplink carrier, tracks the common phase of every user,
and hands the data on to the layer combiner with each user's phase removed.
Every port belongs to one interface and carries that interface's prefix. This
document gives what is seen at the ports and in the registers, in enough detail
to verify the block from it.

1. Ports
========

The ports of ``tororo_cpt`` are listed in the next table. Directions are seen
from the block.

============== ===== ====== ================ =========================================
Port           Dir   Width  Clock            Function
============== ===== ====== ================ =========================================
clk            in    1                       Core clock, 1.125 GHz
rst_n          in    1      asynchronous     Core reset, active low
pilot_tvalid   in    1      clk              Pilot beat valid
pilot_tready   out   1      clk              Pilot beat accepted
pilot_tlast    in    1      clk              Last pilot beat of a symbol
pilot_tdata    in    64     clk              Two pilot elements
pilot_tkeep    in    8      clk              Byte enables, four per element
pilot_user     in    8      clk              User of the beat
pilot_symbol   in    4      clk              Symbol in the slot (0 to 13)
pilot_slot     in    5      clk              Slot in the frame (0 to 19)
slot_tvalid    in    1      clk              Data beat valid
slot_tready    out   1      clk              Data beat accepted
slot_tlast     in    1      clk              Last data beat of a symbol
slot_tdata     in    64     clk              Two data elements
slot_user      in    8      clk              User of the beat
slot_layer     in    4      clk              Layer of the beat
slot_symbol    in    4      clk              Symbol of the beat
comb_tvalid    out   1      clk              Rotated beat valid
comb_tready    in    1      clk              Rotated beat accepted by the combiner
comb_tlast     out   1      clk              Copy of slot_tlast
comb_tdata     out   64     clk              Two rotated elements
comb_user      out   8      clk              Copy of slot_user
comb_layer     out   4      clk              Copy of slot_layer
comb_symbol    out   4      clk              Copy of slot_symbol
symbol_strobe  in    1      asynchronous     Start of pilot delivery, rising edge
ring_clk       in    1                       Register ring clock, 100 MHz
ring_rst_n     in    1      asynchronous     Ring reset, active low
ring_node_id   in    2      static           Position of the block on the ring
ring_in_valid  in    1      ring_clk         Ring word valid, from the previous node
ring_in_data   in    16     ring_clk         Ring word, from the previous node
ring_out_valid out   1      ring_clk         Ring word valid, to the next node
ring_out_data  out   16     ring_clk         Ring word, to the next node
scan_en        in    1      static in func   Scan shift enable
scan_mode      in    1      static in func   Scan test mode
scan_in        in    16                      Scan chain inputs
scan_out       out   16                      Scan chain outputs
============== ===== ====== ================ =========================================

Every input is captured in a register next to its pin, and every output is
driven from a register. No combinational path joins an input port to an output
port.

In the RTL ``scan_out`` is tied low and ``scan_in`` is unconnected. The chains
are stitched in the layout, where chains 0 to 14 hold the ``clk`` registers and
chain 15 holds the ``ring_clk`` registers.

2. Element and beat format
==========================

An element is a complex sample of 32 bits in two's complement. A beat carries two
elements, as the next table shows.

============= ======= ==============================
Bits of tdata Element Part
============= ======= ==============================
15:0          0       I (real)
31:16         0       Q (imaginary)
47:32         1       I (real)
63:48         1       Q (imaginary)
============= ======= ==============================

Element 0 comes first in subcarrier order.

3. Stream rules
===============

3.1 Handshake
-------------

The three streams (``pilot_*``, ``slot_*`` and ``comb_*``) follow AXI4-Stream.
A beat is transferred at a rising edge of ``clk`` at which both ``tvalid`` and
``tready`` are high. Once ``tvalid`` is asserted, the source must hold ``tdata``,
``tkeep``, ``tlast`` and every tag stable, and must keep ``tvalid`` high, until
the beat is transferred. The block keeps the same rule on ``comb_*``. A sink may
raise and lower ``tready`` at any time.

3.2 Pilot input
---------------

Each symbol's pilots are delivered after a rising edge of ``symbol_strobe``.
They arrive grouped by user, with the groups in ascending user order. Within a
group the elements are in the order of the pilot phase estimator chapter (section
3.2). A DM-RS group runs over the sequence index m from 6 × first_rb upward and
carries, for every m, one element for each layer 0 to L-1, where layer j uses DM-RS
port (port + j) mod 8. A PT-RS group carries one element for each PT-RS resource
block. An absent element keeps its place in this order. The first beat of a user
group must have element 0 present. ``pilot_tlast`` is set on the last beat of the
symbol. Every beat of a symbol carries the same ``pilot_symbol`` and
``pilot_slot``. From each symbol to the next the tags advance by one symbol
(symbol 0 to 13, carrying into slot 0 to 19), as those of a pilot-less symbol do,
except at the first symbol after a core reset.

An element is present when its four bytes of ``pilot_tkeep`` are all set
(``pilot_tkeep[3:0]`` for element 0 and ``pilot_tkeep[7:4]`` for element 1).
Only present elements are correlated and counted. An element whose four bits are
mixed is treated as absent and sets a sticky error flag. The sender must keep or
drop the four bytes of an element together.

A group ends at the next beat of another user that is not late, at
``pilot_tlast``, or at the next strobe. Its correlation sums and element count are kept in the forward
memory of its symbol until the sweep of that symbol forms its measurement (phase,
magnitude and element count), and one symbol-end entry follows the last group of
every symbol. A beat whose slot or symbol tag differs from the open symbol, and that
is not late, ends that symbol and opens a new one.

Pilots that break these rules are handled as the next table gives. Each case sets
a sticky flag in ``pilot_status``, and dropped groups are counted.

============================================== ===================================
Beat or group                                  Outcome
============================================== ===================================
Group of a user not above the previous user    Dropped
of the same symbol
Beat with the tags of the symbol that has      Dropped
just ended
Group whose descriptor is not valid, or whose  Dropped, user not measured
user has no DM-RS or PT-RS in that symbol
First beat of a group in user order without    Measured, or dropped by its
element 0                                      descriptor, flag set
Element with mixed ``pilot_tkeep`` bits        Element absent, flag set
============================================== ===================================

A group's descriptor is read after its first beat is accepted and before the 24th
beat after that one is accepted, and before the sweep of its symbol closes. Every
accepted beat counts, a late one too, because each holds an entry of the
estimator's beat queue until it reaches the head. The flags and the drop count of
``pilot_status`` are set after the beat that causes them is accepted and before
the sweep of its symbol closes. Every other rule of this section acts on the beats
and strobes in the order in which they were accepted, so a group whose set-up has
started when a strobe, ``pilot_tlast`` or a beat of another user or symbol arrives
keeps the outcome given here. The outcomes that a test can place by accepted beats
and events are given in the pilot phase estimator chapter (section 6.4).

``pilot_tready`` is registered and high while a beat accepted in the next cycle
still finds an entry of the estimator's 24-beat queue, as in release 3.0. Once the
first group of a symbol has been set up, the port takes every group of three beats
or more at one beat a cycle, with no gap at a group boundary, because the
measurements wait in the forward memory until the Kalman engine reaches them. Every
DM-RS group has at least three beats. A run of PT-RS groups of one or two beats is
taken at one group about every 2.7 cycles. The port falls behind only while the
measurements of a symbol cannot yet be stored, because the sweep of the symbol
before has not passed the users concerned, as behind a pilot-less symbol or behind
queued sweeps (section 3.5). The specification (section 6) gives the intake of a
symbol for any mix of group lengths. The testbench measures the intake of symbols
offered at one beat a cycle and prints it as the lines ``FIGURE
pilot_intake_milli``, ``pilot_intake_uniform_milli``, ``pilot_intake_mixed_milli``,
``pilot_short_group_cycles``, ``pilot_mixed_after_pilotless_intake_milli`` and
``pilot_short_heavy_intake_milli``, whose symbols and expected values are given in
the same section.

3.3 Data input
--------------

Data beats arrive in runs of at least six beats (one resource block of one
layer) for one user. ``slot_tlast`` is set on the last data beat of a symbol.
``slot_tready`` falls in the cycle after every ``slot_tlast`` beat is accepted.
It rises again only when the coefficients of the symbol tagged on the waiting
first beat of the next symbol are complete. The source must present that beat
with its tags held (section 3.1), since the block decides from them. A data
symbol whose tag matches no complete bank waits, with ``slot_tready`` low, until
such a bank completes, and the wait is counted in ``rotator_status``. Every beat
up to ``slot_tlast`` is rotated with the bank chosen at the first beat, even if a
later beat carries another symbol tag, which sets a sticky flag in
``rotator_status``.

The coefficients of data symbol T are written by the sweep of symbol T+2 and
overwritten by the sweep of symbol T+4. The slot buffer must therefore offer the
first beat of data symbol T after the first pilot event of symbol T and before
the first pilot event (strobe or beat) of the fourth symbol after T. In the SoC
the symbol period of about 40,000 cycles ensures this. The data port carries no
slot tag, so a data symbol offered earlier, or after pilot tags that do not
advance as section 3.2 gives, can match a complete bank of an older slot with the
same symbol tag that was never used. Data symbols must arrive in ascending order,
each at most once, and a data symbol may be skipped.

3.4 Data output
---------------

Every accepted data beat leaves on ``comb_*`` in the order of arrival, with its
user, layer, symbol and ``tlast`` unchanged and both elements rotated by that
user's coefficient for that symbol. With ``comb_tready`` held high the output
beat appears 7 cycles after the input transfer (``comb_tvalid`` high at the
seventh rising edge after the edge that accepted the beat). The bound is 8. A
beat that enters while beats held by a stall are still in the rotator can take 8,
also with ``comb_tready`` high since its own transfer.

3.5 Symbol strobe
-----------------

``symbol_strobe`` is asynchronous. It passes through a three-flop synchronizer,
and its rising edge is the event. The strobe must stay high for at least four
``clk`` periods and low for at least four ``clk`` periods, so that every edge is
seen once. No pilot beat may be transferred in the 8 cycles of
``clk`` that follow a rising edge of ``symbol_strobe``, because the pilot phase
estimator sees the synchronized strobe about four cycles after the edge and the
two must stay in order. The strobe is placed among the accepted beats: every
beat accepted before the edge belongs to the symbol that the strobe ends, even
when the set-up of its group has begun or its group is still queued, and every
beat accepted 8 or more cycles after the edge belongs to a later symbol.

Every symbol is swept once, and the sweeps run one at a time in symbol order. A
sweep predicts each user in 2 cycles and updates a measured user in 8 (Kalman
engine chapter, section 7.2), so it takes about 520 cycles with no measured user
and 6 cycles more for each measured one. A pilot-less sweep can take up to about
1,024 cycles while the next symbol's short groups arrive, because their descriptor
reads take three of every eight cycles of the state memory. The sweep of a
pilot-less symbol opens at the strobe that ends the symbol, and the sweep of a
symbol with pilots at its first measurement. The port takes up to one three-beat
group every 3 cycles, while the engine updates a measured user every 8, so the
sweep of a symbol with many measured groups can run past the next strobes.
Symbols that start faster than their sweeps close leave the sweeps queued.
Nothing is lost: the measurements wait in the forward memory, ``pilot_tready`` is
held low by the estimator's credits while a measurement cannot be stored, and
data symbol k-2 waits with ``slot_tready`` low until its bank is complete. The
update span of the specification (section 6) then includes the queued sweeps.

The update bound of the specification holds for symbol k when at most 3,200
cycles of sweeps are queued at its start (its strobe, or its first pilot beat
where it has no strobe). The queue is counted sweep by sweep in symbol order. A
sweep ahead counts 545 cycles, and 6 more for each measured group of its symbol.
It starts at the later of the end of the sweep before it and its own opening
point, which is the strobe that ends the symbol for a pilot-less sweep and the
symbol's start otherwise, and a sweep with pilots ends no earlier than 620 cycles
after its symbol's last pilot. What is left of the counted sweeps when symbol k
starts is its queue.

The queue stays at 620 cycles or less after any sequence in which each symbol
starts at least 545 + 6g cycles after the start of the symbol before, where g is
the number of measured groups of that symbol. This is 545 cycles after a pilot-less
symbol and up to 2,081 after a symbol of 256 measured groups, because the port now
takes a symbol of short groups much faster than the engine updates it. Closer
symbols keep the bound while the count stays within 3,200. Each pilot-less symbol
in a row at a spacing s adds 545 - s cycles, which allows five of them at the
shortest strobe spacing. Strobes 560 cycles apart can queue one pilot-less sweep
behind another: 184 three-beat groups taken in the first 560 cycles count about
1,650 cycles, so the sweep of a pilot-less symbol that starts 560 cycles later
opens only when that sweep closes, and the next pilot-less sweep waits behind it.
The queue is then about 1,090 cycles at the first pilot-less symbol's start and 15
cycles less at each further one. In the SoC the strobes are one symbol period
(about 40,180 cycles) apart, so no sweep waits.

The testbench measured the update spans of the next table on release 3.0 after
rows of pilot-less symbols in front of a symbol of three PT-RS groups (case
rc20_strobe_spacing of the strobes run, Verilator, seed 1). The spacing is from
rising edge to rising edge, and the queue is the testbench's count by the rule
above. The last column gives run B3 of release 4.0, which is listed for its
largest judged span only.

========= ========== ============ ============ =========== ==============
Spacing   Pilot-less Queued       Update span  Bound 3,840 Release 4.0
(cycles)  in a row   (cycles)     (cycles)                 span
========= ========== ============ ============ =========== ==============
720       6          545          1,102        met         Not measured
560       3          545          1,098        met         Not measured
400       3          835          1,334        met         Not measured
10        1          545          1,104        met         Not measured
10        2          1,080        1,606        met         Not measured
10        4          2,150        2,618        met         Not measured
10        5          2,685        3,131        met         3,144
10        6          3,220        3,633        met         Not measured
10        7          3,755        4,143        missed      Not measured
========= ========== ============ ============ =========== ==============

At the shortest spacing each further pilot-less symbol adds about 507 cycles, so
a pilot-less sweep takes about 517 cycles. Six in a row still met the bound, but
the rule above allows five, since it counts each sweep at 545 cycles. These rows
hold only pilot-less symbols and a short symbol with pilots, so release 4.0 is
expected to give the same spans, and run B3 gave 3,144 cycles for five in a row,
13 more than release 3.0.

4. Register ring
================

4.1 Frames
----------

The register ring is a daisy chain of up to four blocks on ``ring_clk``. It
carries 16-bit words, each qualified by ``ring_in_valid`` or ``ring_out_valid``. A
frame is one header word followed by one to eight data words, and the header
fields are given in the next table.

====== ==================================================================
Bits   Field
====== ==================================================================
15:14  Node that the frame addresses, compared with ``ring_node_id``
13     1 for a write, 0 for a read
12:10  Number of data words minus one
9:6    Reserved, sent as zero and passed unchanged
5:0    Address of the first register
====== ==================================================================

The data words address consecutive registers, starting at the header's address.
The address wraps from 0x3F to 0x00 within a frame. A write loads each data word
into its register. A read is sent with any value in its data words, and the
addressed node replaces each with the contents of its register. Headers, the data
words of a write, and frames for another node pass unchanged. A word sampled on
``ring_in_data`` at one edge of ``ring_clk`` leaves on ``ring_out_data`` to be
sampled by the next node two edges later. Idle cycles may fall between the words
of a frame, and frames may be sent back to back.

4.2 Register map
----------------

The registers are listed in the next table. All are 16 bits wide, and unused bits
read as zero.

======= =============== ====== ========== ============================================
Address Name            Access Reset      Contents
======= =============== ====== ========== ============================================
0x00    IDENTITY        R      0x0804     [15:8] Kalman initiation interval,
                                          [7:0] number of Kalman multipliers
0x01    CONTROL_STATUS  R/W1C  0x0000     [0] desc_busy, [1] cfg_publishing,
                                          [8] desc_refused (sticky, write 1 to clear)
0x08    NOISE_SCALE     R/W    0x0800     Measurement noise scale
0x09    Q_PHASE         R/W    0x0400     Process noise of the phase
0x0A    Q_FREQ          R/W    0x0004     Process noise of the frequency
0x0B    Q_RATE          R/W    0x0001     Process noise of the rate
0x0C    P0_PHASE        R/W    0x4000     Initial phase variance
0x0D    P0_FREQ         R/W    0x0400     Initial frequency variance
0x0E    P0_RATE         R/W    0x0001     Initial rate variance
0x10    DESC_DATA0      R/W    0x0000     Descriptor bits 15:0
0x11    DESC_DATA1      R/W    0x0000     Descriptor bits 31:16
0x12    DESC_DATA2      R/W    0x0000     Descriptor bits 47:32
0x13    DESC_DATA3      R/W    0x0000     [7:0] descriptor bits 55:48
0x14    DESC_USER       R/W    0x0000     [7:0] user, and a write starts the
                                          descriptor write
0x18    PILOT_STATUS    R      0x0000     ``pilot_status``
0x19    KALMAN_STATUS   R      0x0000     ``kalman_status``
0x1A    ROTATOR_STATUS  R      0x0000     ``rotator_status``
======= =============== ====== ========== ============================================

Every other address reads as zero and ignores writes. The scaling of the Kalman
registers (0x08 to 0x0E) is given in the Kalman engine chapter, and the fields of
the status registers in the chapters of their units.
A status register shows a change of its unit's flags within 12 ``ring_clk``
periods. The flags stay set until a core reset. During a core reset a status
register reads its value from before the reset, or zero. From 12 ``ring_clk``
periods after the core leaves reset it shows only what happened since.

4.3 Configuration and descriptor writes
---------------------------------------

A frame that writes Kalman registers is published to the core after its last
word (``cfg_publishing`` is set meanwhile), with all the registers that it wrote,
and the core applies the new values at the next strobe. Values written by a frame
whose last word enters the block at least 8 ``ring_clk`` periods before a rising
edge of ``symbol_strobe`` are in use from that strobe on, whatever frames follow
it and whether or not an earlier publication is under way.

A descriptor is written into DESC_DATA0 to DESC_DATA3, and the write of DESC_USER
starts its transfer to the state memory, so one frame of six words carries it.
``desc_busy`` is set from the DESC_USER write until the state memory has taken the
descriptor, about 5 ``ring_clk`` periods after the Kalman engine accepts it. A
write to any of the five descriptor registers while ``desc_busy`` is set is
refused, leaves the registers unchanged and sets ``desc_refused``. Software reads
``desc_busy`` as clear before it writes the next descriptor.

5. Pilot descriptor
===================

Every user has a 56-bit pilot descriptor, written over the register ring and kept
in the state memory. Its fields are given in the next table.

====== ===================================================================
Bits   Field
====== ===================================================================
8:0    First common resource block of the allocation (0 to 274)
24:9   Scrambling identity N\ :sub:`ID`
25     n\ :sub:`SCID`
28:26  DM-RS port of layer 0 (configuration type 1, 0 to 7)
30:29  PT-RS spacing: 0 none, 1 every 2 resource blocks, 2 every 4
34:31  PT-RS subcarrier offset in the resource block
48:35  DM-RS symbol mask (bit l set when symbol l of the slot carries DM-RS)
49     Valid. Written clear, it releases the user (section 5.1)
52:50  Number of layers minus one
55:53  Reserved, written as zero
====== ===================================================================

The state memory is not cleared by reset. Software must write the descriptor of
every user that sends pilots before its first group, and a descriptor survives a
reset of either domain.

5.1 Releasing a user
--------------------

A descriptor written with the valid bit clear releases the user. From release
1.1 on, the write clears the user's tracked flag in the state memory, so the
next valid descriptor of that user starts a fresh filter, exactly as a first
descriptor does. In release 1.0 the write changes only the descriptor, and the
user stays tracked until a core reset (release notes, limitation L1).

The state memory takes a descriptor only between sweeps. A write that arrives
while a sweep is open waits until the sweep has closed and its last user has
been written back, and the next sweep opens only after the write. A released
user is therefore handled by whole sweeps, either with its old filter or as an
untracked user. The outcome of a release in each state of the user is given in
the next table, where sweep s is the first sweep that opens after the write.

=========================================== ======================================================
State of the user when the write arrives    Outcome
=========================================== ======================================================
Tracked, no sweep open                      Sweep s finds the user untracked. It is idle in s
                                            and later sweeps (state and forward word cleared,
                                            phase out 0) until a valid descriptor and a
                                            measurement start it again
A sweep is open                             The open sweep updates or predicts the user with
                                            its old filter. The user is untracked from sweep s
A pilot group of the user is being taken    A group whose 24th beat after its first beat,
                                            late beats included, was accepted before DESC_USER
                                            is written has read the old, valid descriptor and
                                            is measured. If the sweep that takes the
                                            measurement opened before the write, the old
                                            filter is updated and the user is untracked from
                                            sweep s. If it opens after the write, the
                                            measurement counts as not valid and the user stays
                                            idle. The order is free. A group whose first beat
                                            is accepted after ``desc_busy`` has been read
                                            clear reads the invalid descriptor and is dropped
                                            (section 3.2). A group in between, such as one
                                            that starts between the write and the merge, may
                                            read either descriptor (order free). With the old
                                            one it is measured as above, and with the new one
                                            it is dropped (``no_reference``, ``dropped`` + 1)
A data symbol of the user is being rotated  No effect. Every beat up to ``slot_tlast`` is
                                            rotated with the bank chosen at the first beat
Coefficients of the user are held for data  Kept. Data symbols T and T+1 whose coefficients
symbols T and T+1                           were written before the write are rotated with
                                            them. Data symbols whose coefficients are written
                                            by sweep s or later get the phase 0 (coefficient
                                            0x7FFF, 0x0000) until the new filter has been
                                            tracked since their symbol (section 6 of the Kalman
                                            engine chapter)
=========================================== ======================================================

The coefficients of data symbol T are written by the sweep of symbol T+2, and
that sweep can open well after the pilots of T+2 have been taken, for example
while the rotator holds the bank it writes. Software therefore releases a user
only once the coefficients of the user's last data symbol T are complete, that
is once the first beat of data symbol T has been accepted at the slot port, or
once the sweep count of KALMAN_STATUS shows the sweep of T+2 closed. A release
that merges earlier leaves data symbol T of the user unrotated.

Measurements of the old terminal can still wait in the measurement store when the
release merges, and the engine judges a measurement by the descriptor that it
finds when it reaches the user. Software therefore writes the new terminal's
descriptor only after every sweep that can take such a measurement has closed,
that is after the sweep of the last symbol whose pilots had begun when
``desc_busy`` cleared after the release. A valid descriptor written earlier
turns a waiting measurement of the old terminal into the first measurement of
the new filter, which then starts from the old terminal's phase.

A descriptor written with the valid bit set while the user is tracked keeps the
filter. The new fields take effect from the first group whose descriptor read
follows the write. To restart a filter in place, software writes the descriptor
once with the valid bit clear and then with it set. Both writes merge in order,
also when they fall between the same two sweeps, and the user's next valid
measurement starts the fresh filter.

A core reset clears every tracked flag in effect, since the first sweep after it
takes every user as untracked. A descriptor write cut by a ring reset may be
dropped (section 7), and a dropped release leaves the user tracked, so software
writes it again.

6. Resets at the ports
======================

Both resets are synchronized on assertion and on release, so ``clk`` must run
while ``rst_n`` is low and ``ring_clk`` while ``ring_rst_n`` is low. The timing
at the ports is given in the next table, in rising edges of the reset's own clock
counted from the first edge after the pin changes.

=================================================== ==============================
Event                                               Edge
=================================================== ==============================
Pin falls: ``*_tready``, ``comb_tvalid`` and        Low from the 5th
``ring_out_valid`` forced low
Pin falls: logic held in reset                      From the 6th
Ring pin rises: ``ring_out_valid`` released         After the 5th
Core pin rises: configuration reloaded from the     Within 6 ``ring_clk`` periods
ring, then the core logic released                  after the 4th, with the ring
                                                    idle and no publication under
                                                    way (next table)
Core handshakes released                            One edge after the core logic
=================================================== ==============================

A transfer that completes at or before the 5th edge after the pin falls is
discarded with the rest of the state. No transfer completes while the logic behind
a port is in reset. A beat offered in the first cycle after the handshakes are
released is accepted as soon as ``tready`` rises. Beats inside the block when the
reset asserts are lost and are not repeated. A core reset clears the pilot phase
estimator whatever its state, with groups queued, descriptor reads in flight and
the generators busy, and it clears the measurement store, so no measurement stored
before the reset is taken after it. The beats it holds give no measurement and no
symbol-end entry, and ``pilot_status`` is cleared. The first pilot beat after the
reset is taken in the first cycle that ``pilot_tready`` is high and opens a new
symbol with its own tags, and its group is checked against no previous user. The
first strobe after the reset makes no pilot-less symbol. When beats accepted after
the reset have opened a symbol, that strobe ends it as any strobe does, and a later
beat with its tags is late. The core stays in reset while the ring is in reset.
The core leaves reset on the registers as the ring holds them at its release, those
written during the reset included.

A configuration publication is under way from 2 to 7 ``ring_clk`` periods after the
last word of a frame that writes a Kalman register enters the block, or from 2 to
11 periods after it when that word enters while an earlier publication is under
way. One is also under way from the 5th to the 10th ``ring_clk`` edge after
``ring_rst_n`` rises, power-up included, and for 5 ``ring_clk`` periods after the
core logic is released. One that starts between the 4th and the 5th ``clk`` edge
after ``rst_n`` rises can be taken as under way at the release. One under way at
the release is acknowledged without being applied and published again. A ring
frame whose header enters before the 4th ``clk`` edge after ``rst_n`` rises is
passing at the release and delays it until its last word. One whose header enters
between the 4th and the 5th edge can be taken as passing, and a later one is not.
Frames that follow the passing one do not delay the release. The bounds on the
release of the core logic are given in the next table, in ``ring_clk`` periods
from the 4th edge or from the last word of the passing frame, whichever is later.

=============================================== =============
Ring at the release                             Within
=============================================== =============
No publication under way                        6
Publication under way                           7
=============================================== =============

The minimum length of each reset is given in the next table.

=================================== ===========================================
Reset                               Minimum length
=================================== ===========================================
``rst_n`` alone                     5 periods of ``clk`` (4.4 ns)
``ring_rst_n`` alone                5 periods of ``ring_clk`` (50 ns)
Both, and at power-up               Each as above, and ``rst_n`` rises at least
                                    2 ``ring_clk`` periods after ``ring_rst_n``
=================================== ===========================================

No word may be sent to ``ring_in_valid`` from the fall of ``ring_rst_n`` until 6
``ring_clk`` periods after it rises, because the node finds headers by counting
words. The first valid word after that is a header.

7. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given in
the next table.

================================= ===================================================
Requests                          Outcome
================================= ===================================================
Descriptor write and a group of   The group uses the old or the new descriptor, never
the same user                     a mix (order free). It uses the new one when its
                                  first beat is accepted after the busy bit has been
                                  read clear, and the old one when DESC_USER is
                                  written after the 24th beat that follows its first
                                  beat has been accepted, late beats included, or
                                  after the sweep of its symbol has closed. A new
                                  descriptor that is not valid drops the group.
                                  Software waits for the busy bit to clear before
                                  that user's next group.
Descriptor write with the valid   The release takes effect between sweeps, from the
bit clear and a sweep             first sweep that opens after the write (section 5.1).
Descriptor command while one is   Refused, and the sticky refused-write bit is set.
pending (busy)                    The pending descriptor completes unchanged.
Descriptor merge and a sweep      The merge waits until the engine has drained the
                                  sweep in progress, and the next sweep opens only
                                  after it.
Descriptor read by the estimator  Arbitrated. The read is requested as the group's
and a sweep                       first beat enters the estimator's beat queue and
                                  takes a cycle of the state memory that the sweep
                                  leaves free, at most three in any eight cycles,
                                  with several reads in flight. A late response holds
                                  the group at the head of the queue, so
                                  ``pilot_tready`` falls only once the queue is full.
                                  No beat is lost.
Coefficient write and rotator     The read has priority. A write that has waited 16
read                              cycles takes one input cycle by holding
                                  ``slot_tready`` low. The two cannot address the same
                                  bank, because the bank being read is locked.
Sweep into a locked bank          The engine waits at the sweep's first entry
                                  until the data symbol's ``slot_tlast`` beat is
                                  accepted.
Store of a group's sums before    The store waits until the previous sweep has passed
the previous sweep has passed     the user. Its write buffer then fills,
the user                          ``pilot_tready`` is held low by credits once the
                                  beat queue is full, and no measurement is lost.
Two dropped groups found in one   An out-of-order group can enter the estimator in
cycle                             the cycle in which the descriptor of a group ahead
                                  of it returns and drops that group. Both are
                                  counted, so ``dropped`` rises by two, and it
                                  saturates at 255 (from 254 it reads 255).
                                  ``out_of_order`` and ``no_reference`` are both set.
Strobe during a sweep             No effect on the sweep.
Strobe before ``pilot_tlast``     The open symbol ends at the strobe. Later beats with
                                  its tags are dropped (section 3.2).
Strobe while a group is queued    The group holds the beats accepted before the
or being set up                   strobe, is measured or dropped by its descriptor,
                                  and the symbol ends behind it. Later beats with its
                                  tags are dropped as late, and beats with other tags
                                  open the next symbol.
``pilot_tlast`` or another        The symbol ends behind the group's measurement. A
symbol's tags on the beat after   beat with the tags of the symbol that ended is
a group's last beat, which the    dropped as late, with no descriptor read and no
estimator has already queued      drop counted. Other tags open the next symbol, and
                                  ``tag_change`` is set only when ``pilot_tlast`` did
                                  not end the symbol first.
Data for a symbol whose           Held with ``slot_tready`` low until the bank is
coefficients are incomplete       complete.
Register write during traffic     Takes effect at the next strobe after the core has
                                  received it (section 4.3), and the engine uses it
                                  from the first sweep that opens after that strobe.
Core reset in mid-traffic         Beats inside the block are lost, every user restarts
                                  as new, and the configuration and descriptors are
                                  kept. Queued groups, descriptor reads in flight,
                                  busy generators and stored measurements are cleared
                                  (section 6).
Ring reset in mid-traffic         Words inside the node are lost, the registers
                                  return to their reset values, and the core takes
                                  them over at the next strobe. A descriptor write
                                  still busy is completed or dropped, so software
                                  writes it again.
Core reset during a descriptor    The write completes after the reset, possibly
write                             twice with the same data.
================================= ===================================================

8. Test case files
==================

Each folder under ``tests/cases`` holds one case, written with its expected results
by ``tests/cases/generate.py``, by ``tests/cases/generate_review.py`` for the
cases of the release 2.0 estimator's review, or by
``tests/cases/generate_corners.py`` for the cases of the estimator corners.
Every file starts with a ``//`` comment line and then holds one hexadecimal word
a line. The files are described
in the next table.

=========== ============ =====================================================
File        Digits       Contents
=========== ============ =====================================================
pilot.hex   32           Events at the pilot port, in order
config.hex  8            Ring writes: [31:16] register address, [15:0] value
coef.hex    16           Expected coefficient of each checked symbol and user
data.hex    16           Data runs for the bench to send and check
meas.hex    23           Measurement entries in ``meas_entry_t`` order, as the
                         store's head gives them (for unit testbenches)
status.hex  8            Status at the end of the case: [31:24] sweeps closed,
                         [23:16] measurements discarded, [15:0] PILOT_STATUS.
                         A second line, where present, gives the status of
                         the other outcome of an order left free, and the
                         testbench accepts either line
case.txt                 One paragraph describing the case
=========== ============ =====================================================

An event of ``pilot.hex`` has its kind in bits [127:124]. The kinds are given in
the next table.

===== ============ ==============================================================
Kind  Event        Fields
===== ============ ==============================================================
0     Pilot beat   [123] tlast, [122:115] tkeep, [114:110] slot, [109:106] symbol,
                   [105:98] user, [63:0] tdata
1     Strobe       None
2     Idle         [15:0] number of idle cycles, [123:120] a condition that the
                   bench waits for first (0 for none) and [47:16] its argument,
                   as the top testbench document gives them (section 4.1)
3     Ring writes  [15:0] number of the next ``config.hex`` lines to write now,
                   while the pilot stream goes on
===== ============ ==============================================================

The bench holds ``pilot_tvalid`` on a beat until it is accepted. The lines of
``config.hex`` that no kind-3 event claims are written first, before any pilot
event. A ``coef.hex`` line holds [63:59] slot, [58:55] symbol, [54:47] user and
[31:0] {sin, cos}. A ``data.hex`` line holds [63:59] slot (informative),
[58:55] symbol, [54:47] user, [46:43] layer, [31:16] number of beats and [15:0]
the seed of the bench's own data generator. The line ``ffffffffffffffff``
marks ``slot_tlast`` on the last beat of the run before it. The bench computes
each expected output beat from the data it sent and ``coef.hex``, using the
rotation of the specification (section 3.4).
