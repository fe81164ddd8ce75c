==============================
Tororo-CPT block specification
==============================

1. Design
=========

Tororo-CPT removes the common phase error and Doppler drift of every uplink user
on one 100 MHz carrier at 30 kHz subcarrier spacing, ahead of layer combining in a
5G base-station baseband SoC. It serves up to 16 layers and 256 users. The pilot
elements of each user (DM-RS and PT-RS) are correlated with their known sequence
and reduced to one phase and magnitude per user and symbol. A three-state Kalman
filter per user follows phase, frequency and frequency rate, a fixed-lag smoother
refines the phase two symbols back, and the refined phase becomes a cos and sin
pair that rotates every data element of that user's symbol.

The block is one flat hard macro in ASAP7 at 1.125 GHz, with five SRAM macros.
The statement of work estimates about 50,000 placed cells, and the frozen design
holds 55,099 synthesized and 60,379 placed cells (run F3, commit 21e4769, with
``KALMAN_MULTIPLIERS`` = 4). The SoC carries four instances, one per carrier. The
function, formats and limits below follow the Tororo-CPT statement of work
(sections Function and Requirements).

The block contains the six units of the next table, in the order of the data flow.

===================== =========== ==========================================================
Unit                  Instance    Function
===================== =========== ==========================================================
Pilot phase estimator u_pilot     Descriptor fetch, Gold reference, correlation,
                                  accumulation
Kalman engine         u_kalman    Measurement store and vectoring CORDIC, prediction,
                                  measurement noise, gain and update on
                                  ``KALMAN_MULTIPLIERS`` shared 20-bit multipliers
Fixed-lag smoother    u_smoother  Lag-1 and lag-2 phase refinement from stored forward
                                  estimates
Coefficient generator u_coefgen   Rotation CORDIC, smoothed phase to cos and sin
Rotator               u_rotator   Two lanes, one complex multiply per lane and cycle
Control               u_control   Register ring node, clock-domain crossings, resets,
                                  symbol strobe
===================== =========== ==========================================================

The synthesized cells of each unit are compared with the planned count in the
next table. The plan counted the Kalman engine at six multipliers and the memory
interface registers apart, which the units now hold. The Kalman engine (by
5,106 cells, at four multipliers instead of six), the pilot phase estimator (by
3,338), the coefficient generator (by 2,261) and the smoother (by 259) exceed
their estimates, and the rotator and control stay below them. The counts were not
broken down further than the units. The design is neither padded nor cut toward
the estimate.

===================== =============== ================== ====================
Unit                  Planned cells   Synthesized cells  Synthesized registers
===================== =============== ================== ====================
Pilot phase estimator 9,000           12,338             2,766
Kalman engine         18,000          23,106             4,846
Fixed-lag smoother    1,500           1,759              465
Coefficient generator 3,500           5,761              1,468
Rotator               11,000          9,536              1,741
Control               3,500           1,729              759
Memory interface      3,500           (in the units)     (in the units)
Top and wrappers      (none)          870                0
Total                 50,000          55,099             12,045
===================== =============== ================== ====================

The synthesized counts per unit are those of the synthesis report of run F3 and
include the clock gates and buffers that synthesis placed in each unit. The
layout adds 5,280 cells (clock tree, hold and repair buffers), which gives the
60,379 placed cells, taps and fill aside.

The ports, stream rules and registers are specified in the interface datasheet.
The units are specified in their own chapters (section 12).

2. Number formats
=================

All arithmetic is two's complement and bit-exact against the reference model
(section 11). The formats seen between units are listed in the next table.

==================== ====== ===================================================
Quantity             Bits   Format
==================== ====== ===================================================
Element I and Q      16     Signed integer
Correlation sum      32     Signed, saturating
Phase                24     Signed turns, 1 LSB = 2\ :sup:`-24` turn, wraps
Frequency            20     Signed, 2\ :sup:`-24` turn per symbol
Frequency rate       20     Signed, 2\ :sup:`-24` turn per symbol squared
Covariance term      20     Signed, scaled as the Kalman engine chapter gives
Magnitude            32     Unsigned, includes the CORDIC gain of about 1.6468
Element count        16     Unsigned, saturating
Coefficient          16     Q1.15, 32767 stands for +1
==================== ====== ===================================================

The phase word 0x800000 is half a turn and reads as -1/2. Every rounding in the
block adds half an LSB to the magnitude, shifts right and restores the sign, so
ties go away from zero, and then saturates to the target width. A unit chapter
says so explicitly where a step truncates instead.

3. Operation
============

3.1 Pilot measurement
---------------------

This section and section 6 give the pilot phase estimator and the measurement
store of release 4.0. The figures of release 1.1's estimator are in the release
notes (section 7.4), and those of releases 2.0 to 3.0 in section 6.

A rising edge of ``symbol_strobe`` starts pilot delivery for the next symbol.
Pilots then arrive grouped by user, in ascending user order. As the first beat of
a group enters the pilot phase estimator's beat queue, the estimator requests the
user's pilot descriptor from the state memory, while the groups ahead of it are
still being taken. The reads are pipelined, so several can be in flight. The
estimator forms c\ :sub:`init` from the slot, the symbol and the scrambling
identity as TS 38.211 section 6.4.1.1.1.1 gives it, with PT-RS symbols taking the
value of the first DM-RS symbol of the slot (TS 38.211 section 6.4.1.2.1.1). Four
Gold generators of TS 38.211 section 5.2.1 take the groups in turn. Each is moved
to its group's first sequence index by constant GF(2) jump matrices while the
others stream the groups before, and then steps two elements a cycle.

Each present element is multiplied by the conjugate of its QPSK reference, with
the cover-code sign of its DM-RS port, by adds and subtracts only. The I and Q
sums are accumulated in 32 bits, which holds 16 layers of a full-band user
exactly. At the end of the group the two sums and the element count enter the
Kalman engine's measurement store together with the user and the symbol tags, in
group order. The store writes them into word u of forward bank k (section 4), the
bank that the sweep of symbol k writes. Ahead of the sweep it reads them back in
user order, and one of three iterative vectoring CORDIC units forms the phase and
the magnitude. Up to five results wait between their read and the engine. The
engine therefore receives the same measurement entries, in the same order, as from
release 3.0's measurement FIFO. The descriptor fields, the sequence mapping, the
CORDIC arithmetic and the look-ahead are given in the pilot phase estimator
chapter, and the store in the Kalman engine chapter.

A group follows the group before it with no gap when the three groups ahead of it
hold at least J + 2 beats together, where J (2 to 7) is the length of its
generator's jump, because its set-up ran while the beats ahead of it were queued. A
run of groups of three beats or more, which includes every DM-RS group, is
therefore taken at one beat a cycle for every J. Groups of one or two beats, which
only PT-RS symbols have, are taken at one group about every 2.7 cycles, the rate of
the descriptor reads. The Kalman engine still takes a measured user every 8 cycles
at ``KALMAN_MULTIPLIERS`` = 4, but it no longer paces the port, because the
measurements wait in the forward bank until the sweep reaches them. Section 6 gives
the cycle arithmetic of every stage and the intake figures.

One symbol-end entry follows the last group of every symbol. It is inserted at
``pilot_tlast``, or else at the next strobe or at a pilot beat whose slot and
symbol tags differ from the open symbol, whichever comes first. A strobe with no
pilots since the previous strobe makes a pilot-less symbol whose tags are those of
the previous symbol plus one (symbol 0 to 13, carrying into slot 0 to 19). After a
core reset the first strobe never makes a pilot-less symbol, but it ends a symbol
that beats accepted since the reset have opened, as any strobe does. The first
symbol takes its tags from its first pilot beat, or is slot 0 and symbol 0 when it
has no pilots. These rules act on the beats and strobes in the order in which the
port accepted them, however far the set-up of a group has gone, so their outcome
is that of release 1.1.

``pilot_tready`` is high while the beat queue has room, as in release 3.0. A
group's last beat and a symbol-end entry leave the head of the beat queue only
with a credit for one of the 3 places of the store's write buffer. The credit is
taken as the entry leaves, so the sums still in the correlation stages hold one,
and it comes back when the entry leaves the buffer, which is when its word is
written or, for a symbol end, when it is recorded. A write for user u of symbol k
waits until the sweep of symbol k-1 has passed user u. Behind queued pilot-less
sweeps that can take about 2,000 cycles, and the credits then stop the head and,
once the beat queue is full, the port, so no depth can overflow (design review
item M1).

A group's last beat also waits while the store's hold-back is raised. The
hold-back never acts. It compares the engine's outstanding work with
``HOLD_WORK`` (3,400 cycles), and the store's record of two symbols and its write
rule bound that work at 2,626 cycles (design review item U4). It stays as a guard
of the update bound, and its derivation is given in the pilot phase estimator
chapter (section 7.2).

Release 2.0's estimator was synthesized at 25,131 cells and 6,822 registers (run
P6), of which the measurement back end took 9,679 cells and its 32-entry FIFO
5,056. Release 4.0 removes the FIFO (about 1,300 um\ :sup:`2`, 2,985 of its
cells flops) and moves the three CORDIC units into the engine. The store's
control, record and write buffer, two more generators and the pipelined
descriptor reads add about 550 um\ :sup:`2`, and the pin-edge registers of bits
224:145 of the forward banks (three read words and one write word that the banks
share, about 320 flops) about 120 um\ :sup:`2`. The standard-cell area therefore
falls by about 600 um\ :sup:`2`, and the placed utilization of release 3.0's
outline from 70.0% to about 68.2%, inside the floorplan window of 68 to 73%
(section 8.5). The first
synthesis of release 4.0 is compared with this estimate.

3.2 Sweeps
----------

The Kalman engine sweeps users 0 to 255 once for every symbol and decides only
from the next entry of the measurement store, never from the strobe. The store
hands on its entries in the order in which the estimator delivered them, as the
measurement FIFO of release 3.0 did. When the next entry holds user u, user u
gets a full update. When it holds a higher user or the symbol-end entry, user u
is predicted only. The symbol-end entry closes the sweep after the remaining users
are predicted. A measurement for a user below the sweep position, or a second one
for the same user, is discarded and counted. The store passes such a measurement
on without vectoring it, so it never sets the saturated flag, and the estimator's
order rules keep every sequence at the ports from making one (Kalman engine
chapter, section 9.3).

Each user takes one of the four paths of the next table in a sweep.

========== =============================================== ===============================
Path       Condition                                       Result
========== =============================================== ===============================
Idle       Not tracked and not measured                    State cleared, phase out 0
Start      Not tracked, measured                           Phase from the measurement,
                                                           frequency and rate 0, P from
                                                           the ``p0_*`` registers
Predict    Tracked, not measured                           Prediction only, no multiply,
                                                           two cycles
Update     Tracked, measured                               Prediction, gain and update,
                                                           29 multiplies
========== =============================================== ===============================

A user counts as measured only when its entry has a nonzero magnitude and count
and its descriptor is valid. A core reset clears every user's tracked flag, so
all users restart. From release 1.1 on, a descriptor written with its valid bit
clear clears the flag of that user alone (interface datasheet, section 5.1). The time step is one symbol, so the transition matrix holds 1
and 1/2 and prediction needs only adds and shifts. The innovation wraps to half a
turn by two's complement. The measurement noise is R = noise_scale × count /
magnitude², and both 1/magnitude and 1/S come from a 32-entry seed table and two
Newton steps. The formats, scaling and order of operations are given in the
Kalman engine chapter. The engine latches the seven configuration values when a
sweep opens and holds them for the whole sweep.

The 29 multiplies of a measured user are modulo-scheduled on N =
``KALMAN_MULTIPLIERS`` two-stage 20×20 multipliers, with a new measured user
every II = ceil(29 / N) cycles. N is 4, 5, 6 or 8, because only those values
shorten II. The block is built with N = 4 (II = 8), the smallest of these, because
the first placements held 64,573 cells at N = 4 and 66,876 at N = 5 (runs P2 and
P3) against the planned 50,000.

The sweep of symbol k writes its forward words into bank k and reads the forward
words of symbols k-1 and k-2 from the other two banks. The measurement store also
uses bank k. It writes the sums of symbol k there and reads them back ahead of
the sweep, so sweep k reads and writes bank k and never reads it for a forward
word. Until sweep k-1 has passed user u, word u of bank k still holds the forward
word of symbol k-3, which that sweep reads for the lag-2 term of an updated user,
so a store write for user u of symbol k waits until sweep k-1 has passed user u.
The write waits for a predicted user too, although a prediction reads only the
bank of k-1 (design review item U3). The bank of the
open sweep is named by a two-bit modulo-3 pointer that advances with each sweep
and resets with the core, so the bank of symbol k cannot alias k-1 or k-2.

3.3 Smoothing and coefficients
------------------------------

The smoother uses the cross-covariance form of the fixed-lag smoother, which
needs no matrix inverse. With w = innovation / S at symbol k, a = P00 + P01 +
P02/2 of symbol k-1, c the first row of P F' at symbol k-2 and d = c - c0 × K of
symbol k-1, the two refined phases are as follows.

- θ(k-1 | k) = θ(k-1 | k-1) + a × w
- θ(k-2 | k) = θ(k-2 | k-1) + (d0 + d1 + d2/2) × w

For every user of every sweep, measured, predicted or idle, the engine hands
θ(k-2 | k) to the coefficient generator together with the tags of symbol k-2,
which are those of symbol k moved back by two symbols. The smoothed phase is 0
unless the user was tracked at symbols k-2, k-1 and k. The coefficient generator negates the phase and
turns it by an 18-stage rotation CORDIC into cos and sin in Q1.15, so phase 0
gives (32767, 0) and half a turn gives (-32768, 0).

3.4 Coefficient banks and rotation
----------------------------------

The coefficient memory holds two banks, one for each parity of the symbol tag.
The word at address {symbol[0], user[7:1]} holds {coefficient of user 2i+1,
coefficient of user 2i}, and each coefficient is {sin[15:0], cos[15:0]}. A bank is
complete once all 128 of its words are written, and it keeps the symbol tag that
its words belong to.

``slot_tready`` falls after every ``slot_tlast`` beat. It rises again only when
the waiting first beat of the next data symbol carries the tag of a complete
bank. At that moment the bank is locked, and it stays locked until the symbol's
``slot_tlast`` beat is accepted, when the bank is also marked used. The engine
does not start a sweep whose coefficients go to a locked bank. A used bank
matches no later data symbol until it is written again, so data of symbol 2 of
slot 1 is never rotated with the coefficients of symbol 2 of slot 0.

Each accepted data element x is rotated by its user's coefficient c + js.

- yI = round_sat(xI × c - xQ × s, 15, 16)
- yQ = round_sat(xI × s + xQ × c, 15, 16)

Both sums are formed exactly before rounding. The rotator keeps the current
coefficient in a register and reads the memory only when the user or the symbol
of a beat changes. Coefficient writes wait for a cycle without a read, and a write
that has waited 16 cycles takes one input cycle by holding ``slot_tready`` low.
Because data arrives in runs of at least six beats, no write waits that long in
normal operation.

4. Memories
===========

Each memory is a kit macro behind a wrapper, and its read data is registered next
to its pin edge before any multiplexer. The five instances are given in the next
table.

=============== ================== ============ =================================== ==========================================
Instance        Macro              Size (um)    Contents                            Accesses per user and symbol
=============== ================== ============ =================================== ==========================================
u_state_ram     fakeram7_256x256   33.25 × 84   θ, f, r, six P terms, descriptor,   1 read and 1 write by the engine,
                                                tracked flag                        1 descriptor read by the estimator
u_fwd_ram0..2   fakeram7_256x256   33.25 × 84   P row 0, K, θ(k-1 | k), flags,      Bank of symbol k: 1 store write and 1 store
                                                stored sums and count               read of a measured user, 1 write by the
                                                                                    sweep. Other two banks read by the sweep
u_coef_ram      fakeram_256x64     16.72 × 42   cos and sin of users 2i and 2i+1    1 write per user pair, reads on user change
=============== ================== ============ =================================== ==========================================

The word layouts of the state and forward-estimate memories are given in the
Kalman engine chapter. In bits 144:0 the forward word keeps only what later
sweeps read (row 0 of P, the gain K and θ(k-1 | k)). Bits 224:145 of word u in
bank k hold the I and Q sums and the element count of user u of symbol k from
the store's write until the sweep of symbol k rewrites the word, and bits 255:225
are always written as zero. The store writes the whole word, because the macros
have no bit mask, and it does so only once sweep k-1 has passed the user (section
3.2), so nothing that a sweep still needs is lost.

A descriptor written over the ring is merged into the state word by a
read-modify-write. The engine makes it between two sweeps, with its pipeline
drained and no descriptor read in flight, and a pending merge holds back the next
sweep, so a descriptor waits at most one sweep. No new descriptor read is offered
while the write waits, so the merge waits only for the reads already in flight
(design review item U2). The store's writes and reads go
on during the merge, because they use the forward banks only.

Memories are not cleared by reset. The pilot descriptors in the state memory
survive a reset of either domain, and every other field is ignored until the user
is started again. Which words hold stored sums is known only from the store's
record in flops, which the core reset clears, so sums left in a bank are never
taken after a reset or for a later symbol.

The macros have a typical-only timing view (218 ps read access, 50 ps setup and
hold). Their timing carries a 10% derate, and every figure that rests on it is an
estimate.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. They are given
in the next table.

========= ================================= ========================== =============
Clock     Period                            Uncertainty (setup, hold)  Registers
========= ================================= ========================== =============
clk       0.889 ns in func, 10 ns in shift  27 ps, 8 ps                about 14,500
ring_clk  10 ns                             27 ps, 8 ps                about 500
========= ================================= ========================== =============

Only synchronizers cross between the domains. The crossings are the configuration
bank (ring to core), the descriptor write (ring to core), the status capture
(core to ring), the symbol strobe (three flops and an edge detect) and the two
resets.

5.2 Resets
----------

Each clock has its own active-low reset. Both assertion and release pass through
a reset synchronizer of three plain flops in the reset's own domain, so the clock
must run while the reset is asserted. The synchronizer drives two staged
synchronous resets. ``port_rst`` holds the registered port handshakes
(``*_tready``, ``*_tvalid``, ``ring_out_valid``) and the SRAM chip and write
enables. ``rst`` holds everything else. On assertion ``port_rst`` rises first and
``rst`` one cycle later. On release ``rst`` falls first and ``port_rst`` one cycle
later, so no port accepts a transfer while the logic behind it is in reset, and
every port is live in the first cycle after ``port_rst`` falls. The core units take
a second staged pair (``core_rst`` and ``core_port_rst``) from the control unit,
which releases them only once the configuration copy has been reloaded from the
ring. A transfer that completes in the synchronizer's latency after the reset pin
falls is discarded with the rest of the state.

What each reset does alone is given in the next table. The minimum lengths and
the edge-by-edge timing at the ports are given in the interface datasheet
(section 6).

=========== ==================================================================
Reset       Effect
=========== ==================================================================
rst_n       Clears the core: measurement store record and write buffer, sweep
            state, tracked flags, bank pointer, coefficient bank state, rotator
            pipeline and stream slices. Keeps
            the configuration (ring domain) and every memory, including the
            descriptors. The core units stay in reset until the configuration
            has been reloaded from the ring.
ring_rst_n  Returns every ring register to its reset value, clears the
            descriptor staging registers and loses the words in the node. The
            core applies the reset configuration at the next strobe.
=========== ==================================================================

The minimum lengths cover the three synchronizer flops, the two staging registers
and one edge of margin for a pin that changes near a clock edge. No crossing needs
a reset to overlap the other clock, because every handshake is a level that
survives a reset of the other side.

Whenever either domain leaves reset, the ring publishes the configuration bank
again and holds it until the core acknowledges. The core therefore runs only on
the values that the ring reads back. After a core reset the control unit asks for
this publication only once its own ``rst`` has fallen and applies no bank whose
publication began earlier, so registers written during the reset, or by a frame
that passes at the release, are in use from the release. The crossings use a
four-phase request and acknowledge on levels, and a core reset leaves the
acknowledges to their handshakes, so a reset of one side can repeat a transfer but
never lose or forge one, and no held bank changes while it is captured.

5.3 Modes
---------

The two modes are given in the next table.

====== ================================ ========================================
Mode   Clocks                           Static inputs
====== ================================ ========================================
func   clk 0.889 ns, ring_clk 10 ns     ``scan_en`` = 0, ``scan_mode`` = 0
shift  clk 10 ns, ring_clk 10 ns        ``scan_en`` = 1, ``scan_mode`` = 1
====== ================================ ========================================

No chain mixes the two clocks. Chains 0 to 14 hold the core registers and chain
15 the ring registers. Every clock gate is an ICG cell behind a wrapper, with its
test enable on ``scan_en``. Because every reset is synchronous and the clock gates
take ``scan_en``, the RTL reads ``scan_mode`` nowhere.

The RTL has no scan function. Shift mode leaves its state undefined until both
resets are applied as at power-up. Its assertions hold only in func mode, and
after a shift only once those resets have been applied.

6. Throughput and latency
=========================

6.1 Targets and sweeps
----------------------

The throughput targets are derived in the next table. A symbol lasts 1/14 of a
0.5 ms slot, which is 35.7 us or about 40,180 cycles of ``clk``.

============================================ =========================================
Item                                         Figure
============================================ =========================================
Elements of a 16-layer symbol                3,276 subcarriers × 16 = 52,416
Rotation at two elements a cycle             26,208 cycles (bound 26,208, of 40,180)
Update bound after a symbol's last pilot     15,360 / N cycles (3,840 at N = 4)
Rotator latency                              7 cycles (bound 8)
Pilot input                                  One beat (two elements) a cycle for
                                             every full DM-RS symbol (section 6.3)
============================================ =========================================

The update bound counts from the last accepted pilot beat of symbol k to the first
accepted data beat of symbol k-2. The sweep length for each N is estimated in the
next table. The engine issues a measured user every II cycles, and about 80 cycles
of pipeline follow the last one (48 from issue to write in the engine, about 25 in
the smoother and the coefficient generator, and the interlock). A sweep of a
symbol without pilots takes 512 cycles, because a predicted user takes two cycles
of the state memory.

==== ==== ============================ ============ ================
N    II   Sweep, all users measured    Bound        Margin
==== ==== ============================ ============ ================
4    8    256 × 8 + 80 = 2,128         3,840        1,712
5    6    256 × 6 + 80 = 1,616         3,072        1,456
6    5    256 × 5 + 80 = 1,360         2,560        1,200
8    4    256 × 4 + 80 = 1,104         1,920        816
==== ==== ============================ ============ ================

Every sweep takes at least 512 cycles whatever the pilots, so the worst case
allowed at the ports stacks queued sweeps in front of the sweep of symbol k. The
engine's work is counted as about 545 cycles for each sweep and 6 more for each
measured group, because an update holds the engine for 8 cycles where a
prediction holds it for 2. The port takes up to one three-beat group every 3
cycles while the engine updates one measured user every 8, so the sweep of a
symbol of many short groups runs well past its last pilot. 256 three-beat groups
are taken in about 770 cycles and swept in about 2,130. Later symbols then queue
behind that sweep. 184 three-beat groups in the first 560 cycles give a sweep of
about 1,650 cycles, so pilot-less symbols whose strobes are 560 cycles apart queue
one behind another (design review item M2), which release 3.0, at one short group
every 8 cycles, never did. A pilot-less sweep takes about 520 cycles, and up to
about 1,024 while the next symbol's descriptor reads take their share of the state
memory (section 6.2).

The bound holds for symbol k while at most 3,200 cycles of sweeps, counted as
above, are queued when it starts. This allows five pilot-less symbols in a row at
the shortest strobe spacing. Within it, the store's record of two symbols and its
write rule keep the measurements that it has taken in from pushing the span past
the bound. The estimator's hold-back guards the same bound but never acts,
because that record bounds the work it counts at 2,626 cycles (pilot phase
estimator chapter, section 7.2). The interface datasheet (section 3.5) gives the
rule and the spans that the testbench measured, and no minimum spacing binds the
SoC, whose strobes are one symbol period apart. The rotation bound leaves no
margin, so the rotator must accept a beat in every cycle of a data symbol. The
interlock costs two cycles between symbols, outside the counted span.

6.2 Pace of the pilot path
--------------------------

A full DM-RS symbol is taken at two elements a cycle only if every stage up to
the measurement store takes a three-beat group every 3 cycles, because groups of
one resource block and one layer are the shortest that a full symbol can hold.
Release 3.0 took such a group in about 8 cycles, and five stages paced it. The
next table gives each stage in both releases and its load at one three-beat group
every 3 cycles.

==================== ================================ ================================ ==============================
Stage                Release 3.0                      Release 4.0                      One three-beat group every 3
                                                                                       cycles
==================== ================================ ================================ ==============================
Beat queue           24 entries, 1 beat a cycle       Unchanged                        1 beat a cycle
Descriptor reads     One outstanding, 4 to 6 cycles,  Pipelined, at most 3 in any 8    1 read in 3 cycles against 3
                     held off by a pilot-less sweep's cycles, response 3 cycles after  in 8
                     predictions                      acceptance
Gold generators      Two in turn, up to 6 cycles a    Four in turn                     J + 2 + n = 12 cycles each at
                     three-beat group                                                  J = 7, 3 cycles for four
Correlation          1 beat a cycle                   Unchanged                        1 beat a cycle
Measurement storage  32-entry FIFO, 1 vector every 8  3-place write buffer, 1 write    1 write in 3 cycles against
                     cycles through the CORDIC units  of bank k a group                at least 4 free in 8
Vectoring CORDIC     Three units ahead of the FIFO    The same units behind the store  Not on the port's path
Kalman engine        1 measured user every 8 cycles   Unchanged, trails the port       Not on the port's path
==================== ================================ ================================ ==============================

In release 4.0 the generators at J = 7 and the descriptor reads come closest to
pacing the port, with no cycle and a third of a read in every eight to spare. What
paces the port now is only the store's wait for the previous sweep, behind a
pilot-less symbol or behind queued sweeps, never the group lengths. The beat queue
and the correlation stages take one beat a cycle, as before.

A descriptor read is needed for every group, one every 3 cycles, which is 2.67 in
every 8. At N = 4, back-to-back updates hold the state memory 17, 39 and 48 cycles
after issue, at residues 1, 7 and 0 of the interval of 8, so five consecutive
cycles in every eight are free. The engine offers the port to reads in every free
cycle, back to back, but to at most three in any eight consecutive cycles, so
that predictions keep the rest (design review item M3). A read then returns 4
cycles after its request when the port is free and at most 9 cycles after it when
it waits for the next free run. No new read is offered while a descriptor write
waits between sweeps. A sweep of predictions leaves reads three cycles in eight
and takes the others itself. A prediction reads and writes the state port 5
cycles apart, and while a read waits in every cycle the reads settle on three
fixed residues of 8 and only two predictions fit into the other five (design
review item U5). A pilot-less sweep then predicts a user every 3 to 4 cycles and
takes up to about 1,024 cycles instead of 512. At N = 8 the
residues would be 1, 3 and 0 of 4, one cycle in four would stay free and
three-beat groups would be paced at 4 cycles, so N stays 4.

A generator is held by a group for J + 2 + n cycles, its load, its jump of J
cycles (2 to 7) and its n beats. A three-beat group at J = 7 holds it for 12
cycles, so four generators in turn take one every 3 cycles, with no cycle to
spare. The generator of group i last streamed group i-4, whose last beat leaves
the head 9 cycles before the first beat of group i, the J + 2 cycles of its load
and jump.

The store writes one word of bank k for every group. A prediction reads only the
bank of k-1, and only an update's first read, 17 cycles after issue, reads the
bank of k-2, so a pilot-less sweep of symbol k-1 leaves bank k to the store. In
sweep k at back-to-back updates the engine writes bank k once in 8 cycles and the
store reads it once, and the updates of sweep k read bank k+1, where symbol k+1
is stored, once in 8 cycles. A prediction of sweep k writes bank k 6 cycles after
its issue, so predictions every 2 cycles leave bank k 4 free cycles in 8, and 5
or more while descriptor reads slow them to one every 3 to 4 cycles. Every bank
that the store writes therefore keeps at least 4 free cycles in 8 for its
writes, against 2.67 needed.

The three CORDIC units take one vector every 8 cycles together, the engine's
initiation interval, and the store reads stored users into them ahead of the
engine's issue, with up to five results between a read and the engine. The Kalman
engine takes one measured user every 8 cycles as in release 3.0. Both trail the
port, and the measurements of a run of short groups wait in bank k, so a symbol of
256 three-beat groups leaves up to about 165 measurements stored when its last
beat is accepted with the engine free.

6.3 Pilot intake
----------------

With every stage up to the store at one three-beat group every 3 cycles or
faster, the port takes a beat in every cycle for groups of three beats or more,
whatever their mix, once the first group's set-up has run. The set-up S of a
group is J + L + 6 cycles, at most 22 with L up to 9 (pilot phase estimator
chapter, section 7.1), and the beat queue holds 22 beats ahead of a waiting group,
so the first set-up is hidden too. A symbol of B beats offered at one beat a cycle
with the Kalman engine free is therefore taken in B - 1 cycles, counted from the
first offered to the last accepted beat.

Behind a pilot-less symbol the stores of the new symbol wait for the pilot-less
sweep, which opens at the strobe. That sweep passes user u about 20 cycles before
the same user's store is ready and then predicts a user about every 3.2 cycles
while the groups ask for a descriptor read every 3 cycles (section 6.2). The port
keeps its pace while the sweep does, and otherwise falls behind by up to 0.2
cycles a group once the lead of about 20 cycles is used up, which is after about
100 three-beat groups. Long groups give the sweep time to
pull ahead again.

The testbench offers each pilot symbol at one beat a cycle and prints the figures
of the next table. A figure in elements per kilocycle is 1000 × the pilot
elements accepted divided by the intake cycles. The full 16-layer DM-RS symbol
holds 13,104 beats (26,208 elements), so B - 1 = 13,103 cycles give 2,000, and the
goal of 1,990 allows 13,169 cycles, 66 more. The timeline run prints the first
four and the pilotless run the last two. The release 3.0 column gives run F18,
and the last column run B3 of release 4.0.

========================================= ================================ ========= ===================== ================
Figure                                    Symbol                           Release   Release 4.0 estimate  Release 4.0
                                                                           3.0                             measured
========================================= ================================ ========= ===================== ================
pilot_intake_uniform_milli                Uniform full 16-layer DM-RS      2,000     13,103 cycles, 2,000  2,000
                                          symbol, engine free
pilot_intake_mixed_milli                  Mixed full DM-RS symbol, its     1,911     13,103 to 13,110      2,000
                                          short groups in the middle,                cycles, 2,000
                                          engine free
pilot_intake_milli                        Lowest of the timeline run's     1,911     1,999 to 2,000, goal  2,000
                                          symbols of 4,096 beats or more             1,990
pilot_short_group_cycles                  256 three-beat groups behind a   9         767 to about 800      4 (810 cycles)
                                          pilot-less symbol, intake                  cycles, printed 3 or
                                          cycles / 256 rounded up                    4, goal 4
pilot_mixed_after_pilotless_intake_milli  Mixed full DM-RS symbol, short   1,872     13,103 to about       1,997 (13,119
                                          groups first, behind a                     13,120 cycles, 1,997  cycles)
                                          pilot-less symbol                          to 2,000, goal 1,990
pilot_short_heavy_intake_milli            Short-heavy full DM-RS symbol,   1,829     13,103 cycles, 2,000, 2,000
                                          engine free                                goal 1,990
========================================= ================================ ========= ===================== ================

The uniform symbol has 256 groups of 51 or 54 beats and was already taken at one
beat a cycle. The mixed symbol holds 128 groups of one resource block and one
layer (3 beats) next to each other in user order and 128 groups of 16 or 17
resource blocks and two layers (96 or 102 beats). Its 128 short groups cost
nothing more than their beats, and the engine, which falls about 640 cycles behind
the port in the short run, catches up within the next eight long groups. Behind a
pilot-less symbol its short groups come first. They take 384 cycles against about
390 to 410 for the sweep's first 128 users, so the last of them can wait up to
about 25 cycles for the sweep, and the long groups behind them are not held. Run
B3 took this symbol in 13,119 cycles, 16 more than B - 1. The short-heavy symbol
(252 users of one resource block and one layer in user order, then three users of
260 resource blocks and four layers and one of 249) is taken like the uniform one.
The symbol of 256 three-beat groups follows a pilot-less symbol. While that sweep
keeps pace with the port it is taken in B - 1 = 767 cycles. Where the sweep falls
behind, the intake is the sweep's time less the 12 groups that the beat queue, the
correlation stages and the write buffer hold when the last beat is accepted, about
800 cycles at 3.2 cycles a user. The figure is printed as 3 only if no cycle is
lost, and as 4 otherwise. Run B3 took the symbol in 810 cycles and printed 4.

The figures of the next table are not printed by the testbench. The worst full
symbol has as many three-beat groups as 256 users allow, since a user carries at
most 8 layers and two long groups remain.

============================================== =================== ==========================
Symbol                                         Release 3.0         Release 4.0 estimate
                                               estimate
============================================== =================== ==========================
254 three-beat groups and two long groups,     14,370 cycles,      13,103 cycles, 2,000
engine free                                    1,824
Short-heavy or worst symbol behind a           14,620 cycles,      13,103 to about 13,135
pilot-less symbol                              1,793               cycles, 1,995 to 2,000
256 three-beat groups, engine free             2,000 cycles, 7.8   767 cycles, 3.0 a group
                                               a group
============================================== =================== ==========================

Behind a pilot-less symbol the short-heavy symbol's run of 252 three-beat groups
can lose up to 0.2 cycles a group after its first 100 or so, about 30 cycles,
which is within the 66 that the goal allows.

6.4 Update span and symbol timeline
-----------------------------------

The engine still needs about 2,128 cycles for a symbol of 256 measured users, and
the store changes only when it starts. After a full DM-RS symbol with the engine
free, the engine catches up within the symbol's long groups, so the update span is
the last group's path from its last beat (store write, read, CORDIC and update)
plus the 80 cycles of pipeline, about 130 to 200 cycles. The 256 three-beat groups
behind a pilot-less symbol are swept once the pilot-less sweep has closed, so their
span is about 2,150 cycles, against the bound of 3,840. The largest span that the
testbench judges stays that of five pilot-less symbols at the shortest strobe
spacing in front of a symbol with pilots, about 3,140 cycles (3,140 in run F18).
Run B3 printed ``update_cycles`` as 1,408, and its largest judged span was 3,144
cycles, in the strobes run.

The symbol timeline must keep pace with one symbol every 40,180 cycles. The pilot
port, the Kalman engine and the rotator work side by side: the rotation of data
symbol k-2 uses one coefficient bank while the pilots of symbol k+1 enter and
their sweep writes the other. The serial span of pilot intake, update and rotation
behind a full DM-RS symbol is about 13,103 + 200 + 26,208 = 39,511 cycles
whatever its group lengths, so the last data beat of symbol k-2 leaves about 630
cycles before the strobe of symbol k+1 once the strobe-to-pilot distance is
added. Release 3.0 measured 40,056 cycles behind
the mixed symbol in run F18 and estimated 40,760 behind the short-heavy symbol.
Run B3 of release 4.0 measured a serial span of at most 39,455 cycles
(``serial_span_max``).
The source rule of the interface datasheet (data symbol T offered before the
pilots of symbol T+4) holds with either span.

7. Timing budget
================

The core clock period at SS (0.63 V, 100 C) is 889 ps with 27 ps of setup
uncertainty and 5% OCV. The scan flop (SDFHx1, RVT) has about 115 ps of clock to
output and about 35 ps of setup at SS. One stage therefore has 889 - 27 - 115 -
35 = 712 ps, or about 680 ps of logic and wire after the 5% derate. A 20×20 or
16×16 multiply takes two stages, and a CORDIC stage holds one iteration.

Port budgets count from the mean clock arrival at the registers, so every port
register must lie within 30 ps of that mean. The resulting budgets inside the
block are given in the next table.

================ ================ ==============================================
Path             Outside          Inside the block
================ ================ ==============================================
Pilot input      355 ps           889 - 355 - 27 - 35 = 472 ps, pin to register
Slot input       400 ps           889 - 400 - 27 - 35 = 427 ps, pin to register
Combiner output  445 ps           889 - 445 - 27 - 115 = 302 ps, register to pin
Ring ports       40% of 10 ns     About 6 ns, not critical
================ ================ ==============================================

The SRAM clock pins are driven from an earlier point of the register tree, so
that the 1,138 macro inputs meet their 50 ps hold (55 ps derated) with few or no
hold buffers. The tap is chosen by the hold measured at the macro inputs at FF,
where buffer delays are about half those at SS, and the clock report of every
layout run gives the lead at each corner. The read path gains the lead, which
leaves about 889 - 27 - 240 + 55 - 35 = 642 ps of wire from the macro pin to its
pin-edge register at SS. The write and address paths lose it and keep about
889 - 27 - 115 - 55 - 110 = 582 ps, which is enough because their registers sit
at the pin edge.

8. Floorplan, power grid and clock tree
=======================================

8.1 Outline
-----------

Release 3.0 has its outline set by area recovery. Releases 1.0 to 2.1 kept the
outline fixed at RTL freeze from 56% utilization of the scan netlist's cells and
macros over the core (174 × 218 um estimated, 172.692 × 216.000 um built), which
release 2.0's estimator then filled to 65.3%. Release 3.0 keeps release 2.1's
netlist and shrinks the die to at most 36,000 um², still near 4 wide to 5 high.
At 56% such a core would hold less than the cells that release 2.1 already has,
so the 56% rule no longer applies.

The outline is derived from the areas of release 2.1's layout (area account C1
of run F14) in the next table. Row area is what remains for standard cells after
the macros and their halos, and the channels are the soft blockages of section
8.2. The core height is a whole number of 2.16 um steps (eight rows, and 45 M4
tracks), so that memories on the north and south core edges keep their pins on
track, and its width a whole number of 0.054 um sites. The outline script stops
on a core off this grid.

=============================================== ======================== ===========================
Item                                            Release 2.1 (run F14)    Release 3.0
=============================================== ======================== ===========================
Die                                             177.012 × 220.320 um     170.046 × 211.680 um
Die area                                        38,999 um²               35,995 um²
Core (2.16 um margin)                           172.692 × 216.000 um     165.726 × 207.360 um
Core area                                       37,301 um²               34,365 um²
Core in sites and 2.16 um steps                 3,198 × 100              3,069 × 96
Five macros                                     11,874 um²               11,874 um²
Rows                                            23,445 um²               20,509 um²
Pin-edge channels over rows                     1,520 um² (4 um)         760 um² (2 um)
Cells, placed and routed                        12,133 and 12,381 um²    release 2.1's before recovery
Taps and row-end cells                          96 um²                   92 um²
Utilization, placed and routed                  64.6% and 65.3%          70.1% and 70.9%
Cells and taps over rows, placed and routed     52.2% and 53.2%          59.6% and 60.8%
South band under the columns (after halo)       47.0 um (45.0 um)        38.4 um (36.4 um)
Central region after pin halos                  98.2 um                  91.2 um
=============================================== ======================== ===========================

The utilization is that of cells, taps and macros over the core, as the
project's utilization report gives it. The release 3.0 column counts release
2.1's cells in the new rows. Release 3.0's own figures are those of its release
run, in the README.

8.2 Macros and regions
----------------------

The four large macros stand in two columns flush with the west and east core
edges, with their pin edges facing a central region. The west column holds
u_fwd_ram0 over u_fwd_ram1, mirrored (MY) so that their pins face east. The east
column holds u_state_ram over u_fwd_ram2 in R0, whose pins face west. The upper
macros touch the core top, the lower ones stand 1.0 um below them for the router's
access to the upper macro's lowest pins, and both are snapped down to the M4
track grid. The columns so take 169.0 um of the 207.36 um core, and the south
band below them is 38.4 um high.

The central region holds the memory interface registers along both pin edges, the
Kalman engine and smoother between them, the control unit under the north pins
and the pilot phase estimator. The measurement store and its CORDIC units stand
between the columns near the engine, because the store writes and reads the
forward banks of both columns, and those paths carry a register stage at each
end for the 889 ps period. The south band holds the rotator from the west data
pins to the east output pins and the coefficient generator. The band is lower than
u_coef_ram (42 um), so that macro stands on the south core edge 12 um east of the
core's middle in R0, with its pins facing west, and reaches 3.6 um into the central
region. Its east edge, with the halo, stays 13 um clear of the east column's
channel. The rotator's lanes therefore cross the band west and east of u_coef_ram,
and over it on M5 to M7, since the macro blocks M1 to M4 only. Both crossings and
the central region are judged at global routing (section 8.5).

The macro positions, in the coordinates of the die, are given in the next table.

=============== ================ ============== ========================= ===========
Macro           Master           Orientation    Lower left corner (um)    Pin edge
=============== ================ ============== ========================= ===========
u_fwd_ram0      fakeram7_256x256 MY             2.160, 125.520            East
u_fwd_ram1      fakeram7_256x256 MY             2.160, 40.512             East
u_state_ram     fakeram7_256x256 R0             134.622, 125.520          West
u_fwd_ram2      fakeram7_256x256 R0             134.622, 40.512           West
u_coef_ram      fakeram_256x64   R0             96.984, 2.160             West
=============== ================ ============== ========================= ===========

Each macro has a placement halo of 4.0 um on its pin edge and 2.0 um elsewhere,
and rows stop at the halo. Beyond the pin-edge halo a soft blockage channel keeps
global placement away, so that legalization and repair find room there for the
memories' interface registers and hold buffers. Release 2.1's channels were 4 um
wide and held about 5% of cells at routing (31 um² of the 674 um² beside each
column), so release 3.0 narrows them to 2 um, which gives 760 um² of rows back to
placement.

8.3 Pins
--------

The block has 333 signal pins, ``clk`` included. Each pin is placed at a
position computed from the outline, the memory columns and the pin's place in
the pin list ``flow/pins.tsv``, so two layouts of one outline have the same pins
whatever their placement settings. The list gives each pin's range, edge, layer
and port in order along the edge, from south to north on the west and east edges
and from west to east on the north edge. It keeps each interface together, with
every bus from bit 0 upwards, and is written by ``flow/pins_list.py``.

The ranges are derived from the core and the four 256×256 memories as given in
the next table. The band top lies 2.0 um (the side halo) below the lowest bottom
edge of the four memories, the band middle halfway between the core bottom and
the band top, and c at the middle of the core's width, each half rounded down to
1 nm.

============= ====== ===== ============================================ ==================================
Range         Edge   Pins  Ports                                        Extent
============= ====== ===== ============================================ ==================================
west_lower    West   83    ``slot_*``                                   Core bottom to band middle
west_upper    West   92    ``pilot_*``                                  Band middle to band top
east          East   83    ``comb_*``                                   Core bottom to band top
north_west    North  40    ``ring_*``, ``symbol_strobe``, ``rst_n``     West column's east edge + 4.0 um
                                                                        to c - 2.0 um
north_centre  North  1     ``clk``                                      c - 1.0 um to c + 1.0 um
north_east    North  34    ``scan_*``                                   c + 2.0 um to the east column's
                                                                        west edge - 4.0 um
============= ====== ===== ============================================ ==================================

In a range from a to b that holds n pins, pin i (counted from 0 along the edge)
is centred on the track of its layer nearest to a + (2i + 1)(b - a) / 2n, the
middle of its share of the range, and a point halfway between two tracks goes to
the upper one. With coordinates in nm from the lower left corner of the die, and
a track offset o and pitch p, the centre is exactly

   o + p × floor((2n(a - o) + (2i + 1)(b - a) + n × p) / (2n × p))

Layers alternate within a range, starting with M4 on the west and east edges and
with M5 on the north edge, as the list states. Each pin is a rectangle of its
layer's width and of the length in the next table, which meets the layer's
minimum area, with its outer side on the die edge. Every pin is FIXED, so the
flow's pin placer, which runs after the pin script, finds none to place.

======== =========== ============== =========== =========== ============
Layer    Direction   Track offset   Pitch       Pin width   Pin length
======== =========== ============== =========== =========== ============
M4       Horizontal  0.012 um       0.048 um    0.024 um    0.084 um
M5       Vertical    0.012 um       0.048 um    0.024 um    0.084 um
M6       Horizontal  0.016 um       0.064 um    0.032 um    0.070 um
M7       Vertical    0.016 um       0.064 um    0.032 um    0.070 um
======== =========== ============== =========== =========== ============

Pins on one layer of an edge must lie at least four of that layer's tracks
apart. On the planned release 3.0 outline the closest are the last data input
pin and the first pilot pin, both on M4 and 0.192 um (four tracks) apart, and
within a range pins on one layer lie at least 0.384 um apart. The integration
notes give each range for that outline.

The pin check (``make check-pins``, a step of CI) recomputes every pin of the
placed DEF by this rule from the DEF's own die, rows, tracks and memories. It
fails on a pin that differs in layer, position, size or status, on a listed port
without a pin, on a pin that is not listed and on a list that differs from the
one its generator writes from the placed ports. It is run once more on a copy of
the DEF with ``comb_tdata[6]`` moved one track north, which it must refuse.

8.4 Power grid and clock tree
-----------------------------

The power grid is built of the straps in the next table. M6 and M8 both run
horizontally, so vertical M7 straps join them, because a via stack straight from
M5 to M8 would leave M6 and M7 landings of widths that the kit's rules forbid.
The M7 straps take about a fifth of M7's tracks, and signal routing stops at M7.
M5 straps over each macro reach its M4 supply pins. The block is fed on its M9
straps, which are its supply pins. The straps start from the core's lower left corner at
the pitches of the next table, so the grid follows the outline. On the release
3.0 core it has 15 VDD and 16 VSS straps on M9, one VDD strap fewer than release
2.1, and its static drop stays at 0.20% (run F17).

======== =========== ============ ============ ========================
Layer    Direction   Width (um)   Pitch (um)   Role
======== =========== ============ ============ ========================
M1, M2   Horizontal  0.018        Row          Cell rails
M5       Vertical    0.120        1.35         Ladder
M6       Horizontal  0.288        2.7          Ladder
M7       Vertical    0.544        5.4          Joins M6 to M8
M8       Horizontal  1.600        10.8         Mesh
M9       Vertical    1.600        10.8         Mesh, supply pins
======== =========== ============ ============ ========================

The core clock enters at the north centre. Each unit has its own clock gates, and
the tree is balanced with a zero skew target and repeaters at most 50 um apart,
with the SRAM branch as in section 7. The ring clock has its own tree under the
north pins.

8.5 Placement density and routing headroom
------------------------------------------

Global placement spreads the cells to a target density, which is the share of
the free rows, outside the macros' halos and the channels, that any region may
fill. The placer's own repair adds about 3% of cell area while it places, and its
log gives the resulting least density at which the cells fit. The target keeps
release 2.1's ratio of 1.085 over that least density, rounded up to two places,
as the next table derives.

=============================================== ================= =================
Item                                            Release 2.1       Release 3.0
=============================================== ================= =================
Rows outside the channels                       21,925 um²        19,748 um²
Least density after the placer's repair         0.553             0.614
Target density (``PLACE_DENSITY``)              0.60              0.67
Target over least density                       1.085             1.092
=============================================== ================= =================

The floorplan check holds the placed utilization (cells, taps and macros over the
core, on the CI flow's global placement) between 68% and 73%. The lower bound is
the planned 70.1% less the 430 um² that the area account allows at most to
recover from the cells, rounded down. The upper bound is what the target density
lets the rows hold: 0.67 × 19,748 um² of cells and taps with the macros, over
the core, which is 73.3%. The aspect check holds the core to 5:4 (height to
width) within 1%, and the outline to its size and margin.

A floorplan is judged at global routing before detailed routing starts. The
regions are the central region between the columns' channels, the south band west
and east of u_coef_ram, u_coef_ram with its halo and channel, and the columns'
halos and channels. ``make region-density`` gives the cell density of each and
the global router's final overflow counted in each. Release 3.0 must end global
routing with no overflow in any region, and with timing nearly met. The runs that
derived these settings are recorded in the runs folder (runs G1 to G5).

9. Power, IR drop and threshold voltage
=======================================

Static IR drop is held to 3% of the supply per rail at the workload's power, with
4 mW for each 256×256 macro and 1.5 mW for the 256×64 macro. Flops and the clock
tree use RVT cells, and synthesis may use LVT and SLVT cells in logic. After
routing, cells with slack are swapped toward RVT until at most 35% of instances
are SLVT and at least 30% are RVT with timing met. TT leakage is recorded before
and after this recovery.

10. Special cases
=================

The outcome of each special case is given in the next table.

================================================ ==================================================
Case                                             Outcome
================================================ ==================================================
Group of a user not above the previous user      Group dropped, flag in ``pilot_status``
of the same symbol
Pilot beat with the tags of the symbol that      Beat dropped, flag in ``pilot_status``
has just ended
Group without a reference (descriptor invalid,   Group dropped, flag in ``pilot_status``, user
or no DM-RS or PT-RS in that symbol)             predicted
Pilot beat with tags other than the open symbol  Open symbol ended, new symbol opened
Strobe during a sweep                            No effect on the sweep
Strobe before ``pilot_tlast``                    Open symbol ended at the strobe
Strobe while 765 pilot-less symbol ends wait     Strobe lost, ``strobe_overrun`` in
                                                 ``pilot_status``. An end waits from its
                                                 strobe until its sweep opens (pilot phase
                                                 estimator chapter, section 6.2)
New user                                         Start path of section 3.2
User with magnitude or count zero                Predicted only
Saturation of any quantity                       Saturated value used, flag in the unit's status
Data symbol tag matching no complete bank        Held with ``slot_tready`` low until such a bank
                                                 completes, counted in ``rotator_status``
Register write during a sweep                    Used from the first sweep that opens after the
                                                 next strobe
Descriptor write during a sweep                  Merged between two sweeps
Measurement stored in a forward bank when a      Never taken, because the store's record is
core reset asserts                               cleared (section 4)
Reset of one domain in mid-traffic               Section 5.2
================================================ ==================================================

11. Reference model and test cases
==================================

The block is specified bit for bit by a Python model (standard library only)
that chains the unit models: ``model/pilot.py``, ``model/kalman.py``,
``model/coefgen.py`` and ``model/rotator.py``, with the shared rounding helpers in
``model/fixed.py``. ``model/tororo.py`` takes the events at the pilot port in
order (beats, strobes and ring writes) and returns the measurement entries, the
sweeps and every coefficient by slot, symbol and user. The measurement entries are
those that the measurement store hands to the engine, as release 3.0's FIFO did.
Because sweeps are driven only by these entries, the results do not depend on
cycle timing.

The test cases are written by ``tests/cases/generate.py`` into
``tests/cases/<name>/``. Each user has a channel of its own (phase, frequency and
rate in turns per symbol, amplitude and a small noise from a fixed-seed
generator), and its pilots are built from the pilot model's reference and
quantized to 16 bits. The file formats are given in the interface datasheet. The
cases are listed in the next table.

==================== ======== ========== ========= ===================================================
Case                 Events   Ring       Data      Covers
                              writes     beats
==================== ======== ========== ========= ===================================================
workload             18,496   1,287      26,622    All 256 users over 8 symbols, one full 16-layer
                                                   data symbol
timeline             15,425   1,287      78,720    Three full 16-layer data symbols at the symbol
                                                   period, a full uniform DM-RS symbol, 256
                                                   three-beat groups after a pilot-less symbol
r1_reference         286      37         954       Several first resource blocks, DM-RS and PT-RS,
                                                   four ports, a known rotation
r2_pilotless         129      57         720       Pilot-less symbol before a one-user burst
r3_tail              1,610    32         120       Last measured user and long groups at
                                                   ``pilot_tlast``
r5_back_to_back      1,111    87         384       Data symbols back to back, one skipped
r7_config            141      23         72        Even number of register writes, then a core reset
r7_defaults          141      15         72        Register reset values after a ring reset
r9_one_beat          262      1,287      312       One-beat groups for all 256 users
r10_strobes          128      27         144       Late, early and pilot-less strobes, symbols
                                                   closed by strobe and by tag change
rc1_gap_user100      269      107        360       Pilot-less symbol, then lowest user 100
rc2_slot             143      22         72        The same symbol in slots 0 and 1
rc3_odd_ptrs         198      32         792       Odd PT-RS counts with ``pilot_tkeep``
rc4_stalled_data     967      167        2,240     Data held by ``comb_tready`` while later pilots
                                                   arrive
rc6_desc_busy        116      33         96        Descriptor writes during a sweep, refused write
rc7_order            554      92         576       Groups out of user order, long PT-RS groups,
                                                   descriptors rewritten between sweeps
rc8_forced_write     196      47         4,848     One-beat data runs that force coefficient
                                                   writes
rc9_slot_edge        1,317    22         108       Pilot-less symbols at slot and frame ends,
                                                   strobes close behind the last beat, late beats
rc10_config_bits     238      44         336       Kalman registers with most bits set,
                                                   rewritten during traffic
rc11_reciprocal_ties 208      107        720       Pilot magnitudes that meet exact rounding ties
                                                   in the noise reciprocal, weak users whose noise
                                                   saturates
==================== ======== ========== ========= ===================================================

The cases added for release 1.1, which the main line carries with that release's
model and testbench, are listed in the next table.

=========================== ======== ========== ========= ============================================
Case                        Events   Ring       Data      Covers
                                     writes     beats
=========================== ======== ========== ========= ============================================
rc12_release_restart        179      52         258       Restart in place and reuse between two
                                                          sweeps, against unused twins
rc13_release_in_sweep       121      37         120       Release during an open sweep, and a group
                                                          between the write and the merge
rc14_release_locked_bank    67       22         48        Release after the last data symbol's
                                                          first beat while a sweep waits on a bank
rc15_release_reuse_queued   128      32         138       New terminal written after the sweeps of
                                                          the old terminal's waiting measurements
rc16_user_reuse             80       27         264       Released index reused, against an unused
                                                          index with the same pilots
rc17_release_states         1,945    82         3,474     Release in each state of a user, valid
                                                          rewrite, invalid then valid
rc18_release_core           143      28         72        Release just before and just after a core
                                                          reset
rc19_release_ring           129      20         96        Release just before and just after a ring
                                                          reset
rc20_strobe_spacing         176      22         162       Rows of pilot-less symbols at 720, 560, 400
                                                          and 10 cycles apart
=========================== ======== ========== ========= ============================================

The cases of the release 2.0 estimator's review are written by
``tests/cases/generate_review.py`` with the same case builder and model, and are
listed in the next table.

=========================== ======== ========== ========= ============================================
Case                        Events   Ring       Data      Covers
                                     writes     beats
=========================== ======== ========== ========= ============================================
rc21_two_beat_groups        521      1,287      1,536     256 two-beat groups at one beat a cycle
rc22_one_beat_behind_long   1,487    1,287      1,536     One-beat groups behind groups of 2 to 24
                                                          beats at one beat a cycle
rc23_late_beats_rewrite     301      217        96        Late beats ahead of a descriptor rewrite,
                                                          old descriptor expected
rc24_release_near_merge     76       27         90        Group between a release's write and its
                                                          merge, either outcome accepted
rc25_drop_pairs             180      97         72        Two drops that can meet in one cycle, eight
                                                          pairs
rc26_drops_from_253         324      32         24        Drop counter from 253 to 255
rc27_drops_from_254         325      32         24        Drop counter saturating from 254
rc28_first_strobe           11       17         24        First strobe after a reset ends the symbol
                                                          of the beat before it
=========================== ======== ========== ========= ============================================

The cases of the release 2.0 estimator's intake and look-ahead rules are written by
``tests/cases/generate.py`` and listed in the next table. They pass on the
estimator of release 1.1, whose outcomes at the ports are those of release 2.0
except for timing, and their strobes and ring writes are placed by accepted beats
and by events, not by cycle counts (testbench README).

=========================== ======== ========== ========= ============================================
Case                        Events   Ring       Data      Covers
                                     writes     beats
=========================== ======== ========== ========= ============================================
timeline_mixed              13,106   1,287      26,208    Full DM-RS symbol of mixed group lengths,
                                                          its 128 three-beat groups in the middle
rl1_strobe_window           367      87         864       Strobes one accepted beat before, at and
                                                          after group boundaries, inside the set-up
                                                          of the next group
rl2_group_drops             373      132        504       Dropped groups next to measured ones, out
                                                          of order, untracked and without reference
rl3_tlast_tags              349      87         672       ``pilot_tlast`` and tag changes on the beat
                                                          after a group's last beat
rl4_reset_points            462      87         384       Core resets at chosen accepted beats of
                                                          long and short groups
rl5_descriptor_race         536      97         480       Descriptor writes placed by accepted beats
                                                          while the same user's read can be made
rl7_short_heavy             13,139   1,287      96        Full DM-RS symbol of 252 three-beat groups
                                                          and four 4-layer groups
rl8_mixed_after_pilotless   13,143   1,287      96        Mixed symbol with its short groups first,
                                                          behind a pilot-less symbol
=========================== ======== ========== ========= ============================================

The model is checked by ``python3 -m model.selftest``, which tests known values
(rounding ties, the Gold sequence for c\ :sub:`init` = 162, the DM-RS
c\ :sub:`init`, phase recovery from a noiseless rotation, the coefficients, and
tracking through the whole block). ``python3 -m model.tororo tests/cases/*/``
runs the model on every case folder and compares its coefficients with
``coef.hex``. Both fail on a corrupted input.

12. Unit chapters
=================

.. toctree::
   :maxdepth: 1

   units/pilot
   units/kalman
   units/rotator
   units/control
