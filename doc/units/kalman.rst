====================================
Kalman engine and fixed-lag smoother
====================================

1. Design
=========

The Kalman engine (u_kalman) keeps a three-state filter for every user: phase θ,
frequency f and rate r, with a scalar phase measurement from the pilot phase
estimator. Its measurement store (u_store) keeps the estimator's correlation sums
in the forward bank of their symbol until the sweep needs them, reads them back
ahead of the sweep and forms the phase and magnitude with three vectoring CORDIC
units. The engine sweeps users 0 to 255 once for every symbol, in ascending
order, and decides what to do with each user only from the store's next entry. A
user with a valid measurement gets a full update on the shared multipliers. Any
other user is predicted with adds and shifts alone in two memory cycles. The
fixed-lag smoother refines each user's phase one and two symbols back with the
innovation of the current symbol, and the phase of symbol k-2 goes to the
coefficient generator.

The engine owns the state memory and the three forward-estimate memories. It
arbitrates the state memory between its own sweeps, the estimator's descriptor
reads and the descriptor writes from the ring, and it lends the store the forward
banks' cycles that its sweeps leave free. The smoother (u_smoother) restores user
order, adds the last lag-2 term and hands the phases on.

The unit contains the modules given in the next table.

========================== ============================== ================================
Module                     Instance                       Function
========================== ============================== ================================
tororo_kalman              u_kalman                       Sweep control, port arbiter,
                                                          prediction, measured datapath,
                                                          memory registers
tororo_kalman_multiplier   g_multiplier[i].u_multiplier   Two-stage signed 20 × 20
                                                          multiplier
tororo_kalman_normalize    u_*_normalize                  Leading-one normalizer
tororo_kalman_hold         u_*_hold                       Value chain that advances once
                                                          per initiation interval
tororo_kalman_store        u_store                        Write buffer, record, read-ahead,
                                                          normalizer, in-order head and
                                                          hold-back
tororo_pilot_cordic        three units in u_store         Iterative vectoring CORDIC of the
                                                          estimator chapter, section 5
tororo_smoother            u_smoother                     Reorder buffer, lag-2 sum,
                                                          output register, symbol tags
tororo_clock_gate          u_*_gate                       Clock gates of the datapath and
                                                          the buffer
========================== ============================== ================================

2. Number formats
=================

Every quantity of the filter is a two's complement integer except S, the
mantissas, the reciprocals and the configuration values (section 3), which are
unsigned. The formats are given in the next table, where s is the phase step
2\ :sup:`-24` turn and one symbol is the time unit. Rounding is round_sat of the
specification (to nearest, ties away from zero, then saturation) unless the
table says otherwise.

================= ============ ==================================== ========================
Quantity          Bits         Unit of one LSB                      Overflow
================= ============ ==================================== ========================
θ                 24           s                                    wraps
f                 20           s per symbol                         saturates
r                 20           s per symbol²                        saturates
P00 to P22        20           2\ :sup:`-30` in the square of the   saturates
                               units of the two states (turn², ...)
Measured phase z  24           s                                    wraps
Innovation ν      20           2\ :sup:`-20` turn                   saturates
R                 20           2\ :sup:`-30` turn²                  saturates
S                 20, unsigned 2\ :sup:`-30` turn²                  exact sum, at least 1
Gain K0 to K2     20           2\ :sup:`-18` (per symbol for K1,    saturates
                               per symbol² for K2)
Weight w          20           ν / S × 2\ :sup:`12` (per turn)      saturates
Mantissa          19, unsigned 2\ :sup:`-18`, in [1, 2)             truncated below 2\ :sup:`-18`
Reciprocal        19, unsigned 2\ :sup:`-18`, in (1/2, 1]
Lag terms         24           s                                    saturate, then add with wrap
================= ============ ==================================== ========================

3. Configuration
================

The engine takes seven unsigned 16-bit values from the control unit, latched when
a sweep opens and held until it closes. Their meaning is given in the next table.

=============== =================================================== ==========
Value           Use                                                 Reset
=============== =================================================== ==========
noise_scale     R = noise_scale × count × 2\ :sup:`34` / magnitude²  0x0800
q_phase         Q00, in units of 2\ :sup:`-30` turn²                0x0400
q_freq          Q11, in units of 2\ :sup:`-30` (turn per symbol)²   0x0004
q_rate          Q22, in units of 2\ :sup:`-30` (turn per symbol²)²  0x0001
p0_phase        Starting P00 = p0_phase × 8                         0x4000
p0_freq         Starting P11 = p0_freq × 8                          0x0400
p0_rate         Starting P22 = p0_rate × 8                          0x0001
=============== =================================================== ==========

R is the phase variance of one measurement in the units of P00. For a group of n
elements with complex noise power σ² per element, measured in the squared units of
the measured magnitude (that is, after correlation and with the CORDIC gain),
noise_scale = σ² / (128 π²).

4. Filter
=========

4.1 Prediction
--------------

The transition is F = [[1, 1, 1/2], [0, 1, 1], [0, 0, 1]] and Q is diagonal, so
the prediction needs adds and shifts only. Each sum below is formed exactly,
rounded once and saturated to 20 bits, except θ⁻, which wraps to 24 bits. The
diagonal terms are not clamped here. Only the update clamps them (section 4.3).

- θ⁻ = θ + f + round(r / 2)
- f⁻ = f + r, r⁻ = r
- P00⁻ = round((4P00 + 8P01 + 4P02 + 4P11 + 4P12 + P22 + 4q_phase) / 4)
- P01⁻ = round((2P01 + 2P02 + 2P11 + 3P12 + P22) / 2)
- P02⁻ = round((2P02 + 2P12 + P22) / 2)
- P11⁻ = P11 + 2P12 + P22 + q_freq, P12⁻ = P12 + P22, P22⁻ = P22 + q_rate

4.2 Measurement noise and reciprocals
-------------------------------------

The magnitude M is normalized to a mantissa m in [1, 2) and an exponent e_M. Its
reciprocal starts from a 32-entry seed table, indexed by the five bits of m below
the leading one, which holds 1 / (1 + (i + 0.5) / 32) rounded to 2\ :sup:`-18`.
Two Newton steps follow, each y ← round(y × (2 - round(m × y))) with both
products rounded to 2\ :sup:`-18` and saturated to 20 bits. With the product n × noise_scale normalized to a mantissa c and an
exponent e_c, the noise is

   R = round_sat(round(y²) × c, 2 + 2e_M - e_c),

where the shift is clamped to 14 to 39. Every nonzero product lies in
[2\ :sup:`34`, 2\ :sup:`37`), so the clamp changes no result. A zero product
gives R = 0.

S = max(P00⁻ + R, 1), exact and unsigned, is normalized to a mantissa s and an
exponent e_S, and 1/s is formed the same way.

4.3 Gain and update
-------------------

With ν = round_sat(wrap(z - θ⁻), 4, 20) and y_S the reciprocal of s, the update is
as follows.

- K_i = round_sat(P0i⁻ × y_S, e_S, 20) for i = 0, 1, 2
- w = round_sat(ν × y_S, e_S + 6, 20)
- θ = wrap(θ⁻ + round_sat(K0 × ν, 14, 24))
- f = sat(f⁻ + round_sat(K1 × ν, 14, 20)), and r likewise with K2
- P_ij = P_ij⁻ - round_sat(K_i × P0j⁻, 18, 20) for the six terms (00, 01, 02, 11,
  12, 22), saturated, and the diagonal terms are not allowed below 0

4.4 Multiplies
--------------

A measured user takes exactly 29 multiplies, counted in the next table. A predicted
user takes none.

===================================================== ==========
Step                                                  Multiplies
===================================================== ==========
Noise: two Newton steps, square, count × scale, scale 7
1/S: two Newton steps                                 4
Gain K                                                3
State update                                          3
Covariance update                                     6
Smoother: w, lag 1, cross term d, lag 2               6
===================================================== ==========

5. Smoother
===========

The smoother uses the cross-covariance form, which needs no matrix inverse. Its
terms are given below, every one in 20 bits, where c is the first row of
P(k-2|k-2) F' and a the first element of that row for P(k-1|k-1).

- a = round_sat(2P00 + 2P01 + P02, 1, 20) of P(k-1|k-1), and c0 the same of
  P(k-2|k-2)
- c1 = sat(P01 + P02) and c2 = P02, both of P(k-2|k-2)
- d_i = sat(c_i - round_sat(c0 × K_i(k-1), 18, 20)) for i = 0, 1, 2
- d0 + d1 + d2/2 = round_sat(2d0 + 2d1 + d2, 1, 20)

The refined phases are as follows.

- θ(k-1|k) = wrap(θ(k-1|k-1) + round_sat(a × w, 8, 24))
- θ(k-2|k) = wrap(θ(k-2|k-1) + round_sat((d0 + d1 + d2/2) × w, 8, 24))

A predicted user has w = 0, so its phases of k-1 and k-2 are passed on unchanged.

6. User outcomes
================

A user is tracked from its first valid measurement until the next core reset or,
from release 1.1 on, until its descriptor is written with the valid bit (bit 49)
clear. That descriptor merge writes the tracked flag as the old flag AND the new
valid bit, so a release clears it and a valid rewrite keeps it. A measurement is
valid when its magnitude and count are both nonzero and the user's descriptor
valid bit is set. The outcome of a user in a sweep is given in
the next table.

============ =========== ============================================================
Tracked      Valid       Outcome
before       measurement
============ =========== ============================================================
yes          yes         Full update, smoothed phases as section 5
yes          no          Prediction only, K = 0, phases of k-1 and k-2 unchanged
no           yes         Start: θ = z, f = r = 0, P = diag(p0_phase, p0_freq,
                         p0_rate) × 8, K = 0
no           no          Stays untracked, state and forward word zero
============ =========== ============================================================

The phase handed on for symbol k-2 is 0 unless the user was already tracked when
the sweeps of k-1 and k began, that is, tracked since symbol k-2 or earlier.

7. Sweep
========

7.1 Rules
---------

The engine takes up to two complete entries from the store's head into its own
registers ahead of use, so ``head_pop`` depends only on ``head_valid`` and
registers, and the rules below act on the first of them (the head entry). While
both registers are empty, the rules act on the store's next entry instead
(``next_valid`` with ``next_end``, ``next_user``, ``next_slot`` and
``next_symbol``). That is the identity of the oldest entry not yet taken, which
the store gives as soon as the entry is recorded, before its sums have been read
back and vectored (section 9.5). It is the entry that becomes the head entry, so
it decides as the head entry would. It can open a sweep and let users below it be
predicted, while an update, a discard and the close wait until the entry itself
is held.

A sweep opens when a head entry is held or a next entry is valid, and all of the
following hold: no descriptor write is pending, every user of the previous sweep
has been written back, and the coefficient bank of that entry's symbol parity is
not locked by the rotator. No user of the sweep issues before it opens. The sweep
takes its symbol and slot tags from that entry and latches the configuration.

While the sweep is open, with u the next user, the head entry (or the next entry)
decides as follows.

- A measurement of user u is taken, and u is updated, or predicted if the
  measurement is not valid.
- A measurement of a higher user, or the symbol-end entry, leaves u predicted. The
  entry stays where it is.
- A measurement of a user below u is taken and discarded, and the discard counter
  of ``kalman_status`` counts it. After user 255 every measurement is below u.
- The symbol-end entry, once user 255 has been issued, is taken and closes the
  sweep (``sweep_close``). The forward-bank pointer then advances.

These are the rules of release 3.0, which acted on the measurement FIFO's head.
The store hands on its entries in the order in which the estimator delivered
them, and an entry of the open sweep's symbol for a user below the position is
passed on without being stored (section 9.3). Every outcome, the discards and
the discard counter included, is therefore that of release 3.0. Only the time at
which a user is decided can differ.

The strobe does not act on the engine. The phases of symbol k-2 leave in user
order, tagged with the sweep's tags moved back by two symbols (symbol 0 to 13,
carry into slot 0 to 19).

7.2 Schedule
------------

Updates issue every II = ⌈29 / N⌉ cycles on N = ``KALMAN_MULTIPLIERS``
multipliers (the package sets N = 4, so II = 8), and only in the cycle of the initiation phase, so every measured user
in flight uses a fixed multiplier at a fixed cycle. A predicted user can issue in
any cycle in which its two memory cycles are free. The figures of each allowed N
are given in the next table.

=== == ====================== ========================== ============================
N   II Update, issue to write Prediction, issue to write Sweep of 256 users (cycles)
=== == ====================== ========================== ============================
4   8  48                     6                          2,048 updated, 512 predicted
5   6  48                     6                          1,536 updated, 512 predicted
6   5  48                     6                          1,280 updated, 512 predicted
8   4  48                     6                          1,024 updated, 512 predicted
=== == ====================== ========================== ============================

An update reads the memories 17 cycles after issue for the prediction, the
innovation variance and the smoother terms, reads them again 39 cycles after issue,
and writes them 48 cycles after issue. The second read gives the state word and
the forward word of k-1 once more, so they are not carried through the datapath,
and the prediction is formed again from it. The three accesses fall on different
residues modulo II for every allowed N, so updates issue back to back. A
prediction reads one cycle and writes six cycles after issue. A reservation
register of the next 48 cycles keeps every memory cycle to one access. The phase
of k-2 reaches the smoother one cycle after the write, and the smoother's output
register one cycle after that at the earliest.

The issue cycle of each multiply after its user's issue is given in the next
table. A product is rounded two cycles after issue and can be used one cycle
later. The multiplier of an operation is its rank among the operations on the
same residue modulo II.

========= ===================================== === === === ===
Operation Operands                              N=4 N=5 N=6 N=8
========= ===================================== === === === ===
NS        count × noise_scale                   1   1   1   1
N1a, N1b  first Newton step of 1/m              3,6 3,6 3,6 3,6
N2a, N2b  second Newton step of 1/m             9,  9,  9,  9,
                                                12  12  12  12
SQ        y²                                    15  15  15  15
SC        y² × c, gives R                       18  18  18  18
N3a, N3b  first Newton step of 1/s              24, 24, 24, 24,
                                                27  27  27  27
N4a, N4b  second Newton step of 1/s             30, 30, 30, 30,
                                                33  33  33  33
K0 K1 K2  P0i⁻ × y_S                            36  37  36  36
                                                37  38  36  37
                                                36  37  36  36
W         ν × y_S                               36  37  36  36
KU0..2    K_i × ν                               40  40  39  39
                                                43  44  43  41
                                                42  43  40  40
CU        K × P⁻: 00, 01, 02, 11, 12, 22        39  40  39  39
                                                39  40  39  39
                                                39  40  39  39
                                                42  44  42  41
                                                43  44  43  41
                                                42  41  40  40
L1        a × w                                 40  41  40  39
D0 D1 D2  c0 × K(k-1)_i                         22  22  22  22
                                                22  23  22  22
                                                24  23  22  22
L2        (d0 + d1 + d2/2) × w                  41  41  40  40
========= ===================================== === === === ===

7.3 Ordering
------------

A predicted user finishes before an update issued ahead of it, so the smoother
keeps a 16-entry buffer indexed by issue order. The engine issues a user only when
the buffer has a free entry, and ``smooth_ready`` low therefore stalls the sweep
without losing a user. Two sweeps at most share the buffer, because a sweep holds
256 users.

8. Memories
===========

8.1 Word layouts
----------------

The state word of a user is given in the next table. Bits 255 to 241 are written
as zero.

=========== =================== =====================================================
Bits        Field               Meaning
=========== =================== =====================================================
23:0        theta               θ(k|k)
43:24       freq                f
63:44       rate                r
83:64       p00                 P00
103:84      p01                 P01
123:104     p02                 P02
143:124     p11                 P11
163:144     p12                 P12
183:164     p22                 P22
239:184     descriptor          Pilot descriptor, written only from the ring
240         tracked             The user is tracked
=========== =================== =====================================================

The forward word of user u in the bank of symbol k is given in the next table.
Bits 144:0 hold only what later sweeps read. Bits 224:145 hold the stored sums and
count of user u of symbol k (``store_word_t``) from the store's write until the
sweep of symbol k writes the word, and the sweep writes bits 255:145 as zero.

=========== =================== =====================================================
Bits        Field               Meaning
=========== =================== =====================================================
59:0        p00, p01, p02       First row of P(k|k)
119:60      k0, k1, k2          K(k), zero unless the user was updated
143:120     lag1                θ(k-1|k)
144         continued           The filter ran on from symbol k-1
160:145     count               Stored element count of the group
192:161     sum_q               Stored Q correlation sum
224:193     sum_i               Stored I correlation sum
255:225                         Zero
=========== =================== =====================================================

A store write replaces the whole word, because the macros have no bit mask. Its
bits 144:0 carry no meaning, which is safe because sweep k-1 has already read the
old forward word and sweep k writes the new one only after the sums have been read
back. Whether a word holds stored sums is known only from the store's record
(section 9.2), never from the word.

The state word of a user is valid only after one sweep has closed since the core
reset. The engine keeps one flag for this, so every user of the first sweep after
a reset starts untracked and the memories need no clearing.

8.2 Banks
---------

A two-bit modulo-3 pointer names the bank of the open sweep's symbol k. It
advances when a sweep closes and returns to 0 at a core reset. Bank pointer + 2
(modulo 3) then holds k-1 and pointer + 1 holds k-2. Every user reads the bank of
k-1 with its state word and writes bank k with it, and an updated user also reads
the bank of k-2 at its first read. The store reads bank k for the users that it
vectors ahead of the sweep, and it writes the sums of symbol k into bank k and
those of symbol k+1 into bank k+1, which is the bank of k-2. Sweep k therefore
reads and writes bank k, and the rule on the banks is as follows.

- The sweep's forward reads never hit bank k.
- A store write for user u of symbol k waits until sweep k-1 has passed user u,
  because until then word u of bank k holds the forward word of symbol k-3, which
  sweep k-1 reads for the lag-2 term of an updated user. A user that sweep k-1
  only predicts never reads that word, and the write still waits until the sweep
  has passed the user (design review item U3). For symbol k+1 the same rule makes
  the write wait until sweep k has passed user u.
- The store reads word u of bank k after writing it and before sweep k writes it,
  because the sweep takes user u only from the vectored entry.

Assertions in the RTL check the first two rules: no forward read of the sweep hits
the bank of the open sweep, and no store write hits a word that the sweep before
its symbol's sweep has not passed. Further assertions check that a store access
never meets an engine access on the same bank and that no store write to the open
sweep's bank falls below the sweep's position.

The engine keeps its fixed memory cycles, and the store takes the free ones. In
each cycle ``bank_free`` tells the store which banks the engine leaves alone in
its memory decision of the next cycle, and the store's access (``acc_valid``,
``acc_bank``, ``acc_write``, ``acc_user``, ``acc_wdata``) goes only to such a
bank. The bank of k-1 is never offered, because a prediction's read of it is not
known a cycle ahead and the store never uses that bank. The engine registers the
access once, because it crosses between the bank columns, and multiplexes it into
that bank's registered chip enable, write enable and address. Bits 224:145 of the
write data come from one register that the three banks share, and a bank sees the
store's sums there only in the cycle of the store's write to it and zero in every
other cycle, so every forward write of the sweep clears them. Bits 224:145 of
every bank's read data are registered at the bank's pin edge and
returned to the store on ``rd_valid`` and ``rd_data``, in order, 4 cycles after
the access. The store registers them again on arrival, so the wire from either
column has a cycle of its own.

``read_done`` tells the store how far the most recently opened sweep has read. It
holds u when every forward-bank read of that sweep for users below u has been
made, and 256 after a reset and, after a sweep has closed, once every forward-bank
read of its users has been made, while its write-backs can still be in the
pipeline. The store takes a sweep as opened from the cycle after ``sweep_open``
rises, so ``read_done`` describes the new sweep from that cycle on, and
``sweep_open`` is low in the cycle after ``sweep_close``.

8.3 Descriptor reads and writes
-------------------------------

A waiting descriptor read is offered the state memory's port one cycle ahead, in
every cycle in which no engine access is reserved, back to back, but to at most
three reads in any eight consecutive cycles, so that predictions keep the other
free cycles. A prediction never takes a cycle offered to a read. ``desc_req_ready``
is the registered offer. ``desc_rsp_valid`` follows each accepted request by
exactly three cycles, in request order, with the descriptor in
``desc_rsp_data``.

At N = 4 an update holds the state port 17, 39 and 48 cycles after its issue,
which fall on residues 1, 7 and 0 of the interval of 8, so back-to-back updates
leave five consecutive cycles in every eight and reads take three of them (design
review item M3). The share of the port in each state of the engine is given in
the next table.

=============================== ============ ============ ===========================
Engine                          Free cycles  Reads        Rest
                                in 8         in 8         
=============================== ============ ============ ===========================
Idle                            8            3 at most    Free
Back-to-back updates            5            3 at most    2
Sweep of predictions            8            3 at most    Predictions, a user every
                                                          4 cycles when a read waits
                                                          in every cycle, every 2
                                                          without reads
=============================== ============ ============ ===========================

A read therefore returns 4 cycles after its request when the port is free and at
most 9 cycles after it between back-to-back updates. A prediction reads and writes
the state port 5 cycles apart. While a read waits in every cycle, the reads settle
on three fixed residues of 8, and only two predictions fit into the other five, so
a sweep of predictions takes up to about 1,024 cycles (design review item U5). At
N = 8 the three accesses fall on residues 1, 3 and 0 of 4 and leave one cycle in
four, which would pace three-beat groups at 4 cycles, so N stays 4.

A descriptor write is merged into the state word by a read and a write. The merge
starts only between sweeps, with no engine access pending and no descriptor read
in flight. Once the write waits between sweeps no new read is offered, so it waits
only for the reads in flight and the last write-backs (design review item U2). The
store's writes and reads of the forward banks go on during the merge, because they
do not use the state port. A pending write holds back the next sweep.
``desc_wr_ready`` is asserted in the cycle that issues the write, so the source
must hold ``desc_wr_user`` and ``desc_wr_data`` until then. The write takes effect
in the engine from the first sweep that opens after it, and a descriptor read
returns either the old or the new descriptor, never a mix. The merge keeps the
rest of the state word, except that from release 1.1 on the tracked flag is
cleared when the new descriptor's valid bit is clear.

9. Measurement store
====================

9.1 Entries and write buffer
----------------------------

The estimator hands the store one entry (``store_entry_t``) for every measured
group and every symbol end, in the order of its beat queue's head. The fields are
given in the next table.

=========== ====== ==============================================================
Field       Bits   Meaning
=========== ====== ==============================================================
symbol_end  1      The entry ends its symbol, and only the tags below are valid
pilotless   1      The entry ends a symbol without pilots
user        8      User of the group
slot        5      Slot tag
symbol      4      Symbol tag
sum_i       32     I correlation sum (pilot phase estimator chapter,
                   section 4)
sum_q       32     Q correlation sum
count       16     Present elements of the group
=========== ====== ==============================================================

Each entry enters a write buffer of ``STORE_PLACES`` = 3 places, which is read in
order. The estimator holds one credit for each place and takes one for every entry
it sends (pilot phase estimator chapter, section 7.2), and ``in_credit`` returns it
for one cycle when the entry leaves the buffer. A group's entry leaves when its
word is written, or when it is passed on as a discard, and a symbol end when it is
recorded. The front of the buffer waits while the store cannot take it, and the
credit is then the only thing that stops the estimator (design review item M1).

9.2 Record
----------

The record keeps, in flops, what the store holds for up to two symbols. Slot A is
the oldest, the symbol of the open sweep or of the next sweep to open, and slot B
the one after it. The fields of each slot are given in the next table.

=========== ====== ==============================================================
Field       Bits   Meaning
=========== ====== ==============================================================
valid       1      The slot holds a symbol
slot        5      Slot tag of the symbol
symbol      4      Symbol tag of the symbol
bank        2      Forward bank of the symbol
ended       1      The symbol's end entry has been recorded
pilotless   1      That end entry was of a symbol without pilots
opened      1      The symbol's sweep has opened
=========== ====== ==============================================================

Beside the slots, one stored map of 256 bits serves both. Bit u is set when word u
of its slot's bank holds user u's sums and they have not yet been read back. The
two slots cannot meet in the map. Slot B is written only below ``read_done``,
which never passes the open sweep's position, and the sweep never passes a stored
user of A that has not been read, so A's bits lie at or above the position and
B's below it. Before A opens only A is written, and once A's end entry has gone
to the engine only B is left. While A's sweep is open, the search for A's next
stored user ignores the bits below the position.

Entries enter the filling slot, the newest valid one. A symbol-end entry sets its
ended flag, and the next entry after it makes a new slot with the tags of that
entry, so the front of the buffer waits while both slots are in use. A new slot
takes the bank after the previous slot's, modulo 3, and the first slot after a
reset takes bank 0. The engine's bank pointer also starts at 0 and advances once
for every sweep, and every symbol end is one sweep, so the two always name the
same bank. A slot's opened flag is set when the engine opens the sweep of its
symbol (``sweep_open``), and the slot is freed when that sweep closes
(``sweep_close``), which makes B the new A. When the opened slot's end entry is
``pilotless``, ``end_opened`` pulses for one cycle, and the estimator stops
counting that end as waiting (pilot phase estimator chapter, section 6.2). A
stored bit is set when the word is written and cleared when the store reads the
word back. A slot's end entry goes to the engine only when none of its bits is
left, so a new slot starts with its bits clear.

9.3 Write rule
--------------

An entry of user u for slot S at the front of the buffer is written into word u,
bits 224:145, of S's bank when one of the conditions of the next table holds and
``bank_free`` shows the bank free in that cycle.

=============================================== ===================================
Slot                                            Condition
=============================================== ===================================
A, its sweep open                               At once
A, its sweep not yet opened                     u < ``read_done``
B                                               A's sweep opened and u < ``read_done``
=============================================== ===================================

``read_done`` belongs to the most recently opened sweep, which is the sweep of the
symbol before S in each row, so a store for user u of symbol k waits until sweep
k-1 has read user u (section 8.2). An entry of A whose sweep is open and whose
user is below the sweep's ``position`` is not written. It is placed in the order
at once as a discard and reaches the head as an entry of its user and tags, with
phase, magnitude and count zero, which the engine takes and counts as in release
3.0. No stored user of the slot can be ahead of it, because the estimator delivers
a symbol's groups in ascending user order and every user below the position has
been taken. A discard is not vectored, so it never sets ``saturated``, where
release 3.0 vectored such a group before the engine discarded it. The estimator's
order rules and the engine's use of the next entry leave no case at the ports in
which a discard occurs (design review item U4). A symbol-end entry is never
written. Nothing else bounds the wait: behind five queued pilot-less sweeps a
write can wait about 2,070 cycles, while the buffer and the credits hold the
estimator.

9.4 Read-ahead and vectoring
----------------------------

The store reads the stored users of slot A back in user order, and those of slot B
once A's end entry has gone to the engine. A read takes a cycle in which
``bank_free`` shows A's bank free, and its data come back on ``rd_data`` at a
fixed latency into a register of the store. Each read goes to one of three
iterative vectoring CORDIC units in turn, through the normalizer, with the
arithmetic of the pilot phase estimator chapter (section 5), so the phase,
magnitude and count are those of release 3.0 for the same sums. Each unit has two
places, its input register and its iteration, as in release 3.0. A read is issued
only while the unit in turn has a free place, at most one every 3 cycles, and
while fewer than five measured entries stand between their read and the engine's
pop, which a result queue of five entries holds. The count of a read word is
written beside its result as the word enters its unit. From a read to its complete
entry takes about 30 cycles (the 4 cycles of the read, the store's register and 25
cycles of normalization and CORDIC), so five entries in flight keep one user every
8 cycles, the engine's initiation interval, and a sweep of 256 measured users
takes about 2,050 cycles. A magnitude that saturates pulses ``saturated`` for one
cycle, which the estimator keeps as bit 6 of ``pilot_status``.

The head presents the complete entries (``meas_entry_t``) in the order in which
they entered the store, on ``head_valid`` and ``head_entry``, and the engine takes
one with ``head_pop``. Every entry takes a ticket in that order, a stored user as
its read is issued, a symbol end or a discard, and eight tickets are kept. The
head has no register of its own. It is formed from the front ticket and the front
of the result queue, and the engine's two held registers are the only copy of it.
A slot's symbol-end entry follows its last stored user, and a discard takes its
place in the order without a read. The read of user u of symbol k always comes
before sweep k writes word u, because the sweep takes user u only from the
complete entry.

9.5 Next entry
--------------

``next_valid``, ``next_end``, ``next_user``, ``next_slot`` and ``next_symbol``
give the identity of the oldest entry that the engine has not yet taken, once it
is recorded and before its sums have been read back. They are registered, so they
show the record of the cycle before. A store shows there about three cycles after
its write, and a slot's end entry only once the slot's last write shows. The
engine uses them only while its own held registers are empty and never in the
cycle after a pop, which makes the lag harmless, to predict the users below that
entry and to open a sweep (section 7.1). A stored user's read and vectoring then
overlap the predictions of the users below it.

9.6 Hold-back
-------------

The store counts the engine's outstanding work as

   W = 545 × V - 2 × position + 6 × M,

where 545 is the counted length of a sweep, V is the number of valid slots,
position is the next user of the open sweep (0 while no sweep of a recorded symbol
is open), and M is the number of stored users that the engine has not yet taken.
``hold`` is registered and high while W is ``HOLD_WORK`` or more, and the
estimator then keeps a group's last beat at the head. W counts a store as it is
written and the position as registered once, so ``hold`` follows the work by two
to three cycles. ``HOLD_WORK`` is a parameter of the store, 3,400 cycles, derived
from the update bound in the pilot phase estimator chapter (section 7.2). One
recorded symbol gives W of at most 545 + 6 × 256 = 2,081, and two give at most
2 × 545 + 6 × 256 = 2,626, because a store of the second waits for the first
sweep's reads (section 9.3). The hold-back therefore never acts (design review
item U4). It stays as a guard of the update bound.

10. Ports
=========

10.1 Kalman engine
------------------

The ports of ``tororo_kalman`` are listed in the next table. All run on ``clk``,
and the valid and ready pairs follow the handshake of the specification.

========================== ===== ===== ===================================================
Port                       Dir   Width Function
========================== ===== ===== ===================================================
clk                        in    1     Core clock
port_rst, rst              in    1     Staged synchronous resets of the core domain
scan_en                    in    1     Test enable of the clock gates
store_valid                in    1     One cycle: an entry from the estimator enters the
                                       store's write buffer
store_entry                in    99    The entry (``store_entry_t``)
store_credit               out   1     One cycle: one buffer place freed
store_hold                 out   1     Level: the estimator holds a group's last beat
store_saturated            out   1     One cycle: a magnitude saturated in the store
store_end_opened           out   1     One cycle: a sweep of a pilot-less symbol opens
desc_req_valid             in    1     Descriptor read request
desc_req_user              in    8     User of the request
desc_req_ready             out   1     Port offered to a read, registered, back to back,
                                       at most 3 in any 8 cycles
desc_rsp_valid             out   1     Descriptor valid, three cycles after acceptance,
                                       in request order
desc_rsp_data              out   56    Descriptor
desc_wr_valid              in    1     Descriptor write pending
desc_wr_user               in    8     User of the write
desc_wr_data               in    56    New descriptor
desc_wr_ready              out   1     Write issued, registered state
cfg_noise_scale ...        in    16    Seven configuration values of section 3
coef_bank_locked           in    2     Rotator holds the coefficient bank of that parity
smoother_open              out   1     A sweep opens, with its tags below
smoother_open_slot         out   5     Slot tag of the opening sweep
smoother_open_symbol       out   4     Symbol tag of the opening sweep
smoother_alloc             out   1     A user issues and takes the next buffer entry
smoother_space             in    1     The smoother has a free buffer entry
smoother_fill_valid        out   1     Phase of k-2 for one user
smoother_fill_index        out   4     Its buffer entry
smoother_fill_enable       out   1     User tracked through k-2, else the phase is 0
smoother_fill_base         out   24    θ(k-2|k-1)
smoother_fill_step         out   24    Lag-2 term
state_ram_*                -     -     Wrapper ports of u_state_ram
fwd_ram0_* to fwd_ram2_*   -     -     Wrapper ports of u_fwd_ram0 to u_fwd_ram2 (banks 0
                                       to 2)
kalman_status              out   16    Status of section 11
========================== ===== ===== ===================================================

10.2 Smoother
-------------

The ports of ``tororo_smoother`` beyond those shared with the engine are listed in
the next table.

================ ===== ===== =========================================================
Port             Dir   Width Function
================ ===== ===== =========================================================
clk, rst         in    1     Core clock and reset
scan_en          in    1     Test enable of the buffer's clock gate
smooth_valid     out   1     Phase of symbol k-2 for one user
smooth_user      out   8     User, 0 to 255 in order
smooth_symbol    out   4     Symbol tag of k-2
smooth_slot      out   5     Slot tag of k-2
smooth_phase     out   24    θ(k-2|k), 0 for a user not tracked through k-2
smooth_ready     in    1     Coefficient generator takes the phase
================ ===== ===== =========================================================

10.3 Measurement store
----------------------

The ports of ``tororo_kalman_store`` (u_store) are listed in the next table. All
run on ``clk``. The engine drives the sweep and bank ports, and its own
``store_*`` ports connect the estimator to ``in_valid``, ``in_entry``,
``in_credit``, ``hold``, ``saturated`` and ``end_opened``.

============== ===== ===== ===========================================================
Port           Dir   Width Function
============== ===== ===== ===========================================================
clk            in    1     Core clock
rst, port_rst  in    1     Staged synchronous resets of the core domain
scan_en        in    1     Test enable of the clock gates
in_valid       in    1     An entry enters the write buffer
in_entry       in    99    The entry (``store_entry_t``)
in_credit      out   1     One cycle: one buffer place freed
hold           out   1     Level: the hold-back of section 9.6
saturated      out   1     One cycle: a magnitude saturated
end_opened     out   1     One cycle: the sweep of a slot whose end entry is
                           ``pilotless`` opens
head_valid     out   1     A complete entry is at the head
head_entry     out   90    The head entry (``meas_entry_t``)
head_pop       in    1     The engine takes the head entry
next_valid     out   1     The oldest entry not yet taken is recorded
next_end       out   1     That entry is a symbol end
next_user      out   8     Its user
next_slot      out   5     Its slot tag
next_symbol    out   4     Its symbol tag
sweep_open     in    1     Level: a sweep is open
sweep_close    in    1     One cycle: the engine takes a symbol end and closes the sweep
position       in    9     Next user of the open sweep
read_done      in    9     Users below this value have had every forward-bank read of
                           the most recently opened sweep (section 8.2)
bank_free      in    3     The engine makes no access to bank b in this cycle
acc_valid      out   1     The store makes an access in this cycle
acc_bank       out   2     Its bank, free in ``bank_free``
acc_write      out   1     1 for a write, 0 for a read
acc_user       out   8     Word of the access
acc_wdata      out   80    Bits 224:145 of a write (``store_word_t``)
rd_valid       in    1     Read data of the store's oldest read in flight
rd_data        in    80    Bits 224:145 of that word
============== ===== ===== ===========================================================

11. Status
==========

The status vector is given in the next table. Both fields return to zero at a
core reset.

========== ====================================================================
Bits       Field
========== ====================================================================
7:0        Measurements discarded for a user below the sweep position, saturating
15:8       Sweeps closed, wrapping
========== ====================================================================

12. Reset
=========

A core reset (``rst``, with ``port_rst`` around it) stops the engine at once. The
users in flight, the entries held by the engine and the smoother's buffer are
dropped, the descriptor reads in flight are lost, and a descriptor merge in
progress is abandoned before its write, so the write stays pending at its source.
``port_rst`` holds the memory enables low, so no memory is written during the
reset.

The same reset clears the whole store: the write buffer, both slots of the record,
the stored map, the reads in flight, the CORDIC units, the result queue and the
tickets. The estimator's credits return to 3 with it. The sums that the banks
still hold in bits 224:145 are never read again, because what is stored is known
only from the record, and the stored bits are cleared as the words are read back.
A stored measurement is therefore never taken after a core reset or for a later
symbol that uses the same bank.

The memories keep their contents, the pilot descriptors included. The tracked
qualifier, the bank pointer, the sweep position and both status fields return to
0, ``read_done`` returns to 256, and the store's first slot takes bank 0 again.
Every user of the first sweep after the reset therefore starts untracked and
hands on a phase of 0 for symbol k-2, whatever its words held, and that sweep
rewrites every state word and every word of its forward bank. The configuration
is latched again when the first sweep opens.
