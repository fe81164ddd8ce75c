====================================
Kalman engine and fixed-lag smoother
====================================

1. Design
=========

The Kalman engine (u_kalman) keeps a three-state filter for every user: phase θ,
frequency f and rate r, with a scalar phase measurement from the pilot phase
estimator. It sweeps users 0 to 255 once for every symbol, in ascending order,
and decides what to do with each user only from the head of the measurement FIFO.
A user with a valid measurement gets a full update on the shared multipliers. Any
other user is predicted with adds and shifts alone in two memory cycles. The
fixed-lag smoother refines each user's phase one and two symbols back with the
innovation of the current symbol, and the phase of symbol k-2 goes to the
coefficient generator.

The engine owns the state memory and the three forward-estimate memories, and
arbitrates the state memory between its own sweeps, the estimator's descriptor
reads and the descriptor writes from the ring. The smoother (u_smoother) restores
user order, adds the last lag-2 term and hands the phases on.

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
tororo_smoother            u_smoother                     Reorder buffer, lag-2 sum,
                                                          output register, symbol tags
tororo_clock_gate          u_*_gate                       Clock gates of the datapath and
                                                          the buffer
========================== ============================== ================================

2. Number formats
=================

Every quantity of the filter is a two's complement integer. The formats are given
in the next table, where s is the phase step 2\ :sup:`-24` turn and one symbol
is the time unit. Rounding is round_sat of the specification (to nearest, ties
away from zero, then saturation) unless the table says otherwise.

================= ====== ==================================== ========================
Quantity          Bits   Unit of one LSB                      Overflow
================= ====== ==================================== ========================
θ                 24     s                                    wraps
f                 20     s per symbol                         saturates
r                 20     s per symbol²                        saturates
P00 to P22        20     2\ :sup:`-30` in the square of the   saturates, diagonal
                         units of the two states (turn², ...)  terms not below 0
Measured phase z  24     s                                    wraps
Innovation ν      20     2\ :sup:`-20` turn                   saturates
R and S           20     2\ :sup:`-30` turn²                  saturate, S at least 1
Gain K0 to K2     20     2\ :sup:`-18` (per symbol for K1,    saturates
                         per symbol² for K2)
Weight w          20     ν / S × 2\ :sup:`12` (per turn)      saturates
Mantissa          19     2\ :sup:`-18`, in [1, 2)             truncated below 2\ :sup:`-18`
Reciprocal        19     2\ :sup:`-18`, in (1/2, 1]
Lag terms         24     s                                    saturate, then add with wrap
================= ====== ==================================== ========================

3. Configuration
================

The engine takes seven 16-bit values from the control unit, latched when a sweep
opens and held until it closes. Their meaning is given in the next table.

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
the FIFO magnitude (that is, after correlation and with the estimator's CORDIC
gain), noise_scale = σ² / (128 π²).

4. Filter
=========

4.1 Prediction
--------------

The transition is F = [[1, 1, 1/2], [0, 1, 1], [0, 0, 1]] and Q is diagonal, so
the prediction needs adds and shifts only. Each sum below is formed exactly and
rounded once.

- θ⁻ = θ + f + round(r / 2), wrapped to 24 bits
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

S = max(P00⁻ + R, 1) is normalized to a mantissa s and an exponent e_S, and 1/s is
formed the same way.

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

The smoother uses the cross-covariance form, which needs no matrix inverse. With
a = P00 + P01 + P02/2 of P(k-1|k-1), c the first row of P(k-2|k-2) F', and
d = c - c0 × K(k-1), the refined phases are as follows.

- θ(k-1|k) = wrap(θ(k-1|k-1) + round_sat(a × w, 8, 24))
- θ(k-2|k) = wrap(θ(k-2|k-1) + round_sat((d0 + d1 + d2/2) × w, 8, 24))

Here c = (round((2P00 + 2P01 + P02) / 2), P01 + P02, P02), each d_i is saturated to
20 bits, and d0 + d1 + d2/2 is rounded like a. A predicted user has w = 0, so its
phases of k-1 and k-2 are passed on unchanged.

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

The engine takes up to two FIFO entries into its own registers ahead of use, so
``meas_pop`` depends only on ``meas_valid`` and registers, and the rules below act
on the first of them (the head entry). A sweep opens when a head entry is held and
all of the following hold: no descriptor write is pending, every user of the
previous sweep has been written back, and the coefficient bank of the head entry's
symbol parity is not locked by the rotator. No user of the sweep issues before it
opens. The sweep takes its symbol and slot tags from the head entry and latches the
configuration.

While the sweep is open, with u the next user, the head entry decides as follows.

- A measurement of user u is taken, and u is updated, or predicted if the
  measurement is not valid.
- A measurement of a higher user, or the symbol-end entry, leaves u predicted. The
  entry stays at the head.
- A measurement of a user below u is taken and discarded, and the discard counter
  of ``kalman_status`` counts it. After user 255 every measurement is below u.
- The symbol-end entry, once user 255 has been issued, is taken and closes the
  sweep. The forward-bank pointer then advances.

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

The forward word of a user in the bank of symbol k is given in the next table. It
holds only what later sweeps read, and bits 255 to 145 are written as zero.

=========== =================== =====================================================
Bits        Field               Meaning
=========== =================== =====================================================
59:0        p00, p01, p02       First row of P(k|k)
119:60      k0, k1, k2          K(k), zero unless the user was updated
143:120     lag1                θ(k-1|k)
144         continued           The filter ran on from symbol k-1
=========== =================== =====================================================

The state word of a user is valid only after one sweep has closed since the core
reset. The engine keeps one flag for this, so every user of the first sweep after
a reset starts untracked and the memories need no clearing.

8.2 Banks
---------

A two-bit modulo-3 pointer names the bank of the open sweep's symbol k. It
advances when a sweep closes and returns to 0 at a core reset. Bank pointer + 2
(modulo 3) then holds k-1 and pointer + 1 holds k-2. Every user reads k-1 and k-2
with its state word and writes k with its state word, so a bank is never read and
written by one sweep. An assertion in the RTL checks this.

8.3 Descriptor reads and writes
-------------------------------

A waiting descriptor read is offered the port one cycle ahead, in a cycle in
which no engine access is reserved, and at most every other cycle, so that the
engine's predictions go on between reads. ``desc_req_ready`` is that registered
offer. ``desc_rsp_valid`` follows the accepted request by exactly three cycles,
with the descriptor in ``desc_rsp_data``.

A descriptor write is merged into the state word by a read and a write. The merge
starts only between sweeps, with no engine access pending and no descriptor read in
flight, and a pending write holds back the next sweep. ``desc_wr_ready`` is asserted
in the cycle that issues the write, so the source must hold ``desc_wr_user`` and
``desc_wr_data`` until then. The write takes effect in the engine from the first
sweep that opens after it, and a descriptor read returns either the old or the new
descriptor, never a mix. The merge keeps the rest of the state word, except that
from release 1.1 on the tracked flag is cleared when the new descriptor's valid
bit is clear.

9. Ports
========

9.1 Kalman engine
-----------------

The ports of ``tororo_kalman`` are listed in the next table. All run on ``clk``,
and the valid and ready pairs follow the handshake of the specification.

========================== ===== ===== ===================================================
Port                       Dir   Width Function
========================== ===== ===== ===================================================
clk                        in    1     Core clock
port_rst, rst              in    1     Staged synchronous resets of the core domain
scan_en                    in    1     Test enable of the clock gates
meas_valid                 in    1     FIFO holds an entry
meas_entry                 in    90    Head entry (``meas_entry_t``)
meas_pop                   out   1     Entry taken into the engine's buffer
desc_req_valid             in    1     Descriptor read request
desc_req_user              in    8     User of the request
desc_req_ready             out   1     Port offered to a read, registered
desc_rsp_valid             out   1     Descriptor valid, three cycles after acceptance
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
kalman_status              out   16    Status of section 10
========================== ===== ===== ===================================================

9.2 Smoother
------------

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

10. Status
==========

The status vector is given in the next table. Both fields return to zero at a
core reset.

========== ====================================================================
Bits       Field
========== ====================================================================
7:0        Measurements discarded for a user below the sweep position, saturating
15:8       Sweeps closed, wrapping
========== ====================================================================

11. Reset
=========

A core reset (``rst``, with ``port_rst`` around it) stops the engine at once. The
users in flight, the FIFO entries held by the engine and the smoother's buffer are
dropped, and a descriptor merge in progress is abandoned before its write, so the
write stays pending at its source. ``port_rst`` holds the memory enables low, so
no memory is written during the reset.

The memories keep their contents, the pilot descriptors included. The tracked
qualifier, the bank pointer, the sweep position and both status fields return to
0. Every user of the first sweep after the reset therefore starts untracked and
hands on a phase of 0 for symbol k-2, whatever its words held, and that sweep
rewrites every state word and every word of its forward bank. The configuration
is latched again when the first sweep opens.
