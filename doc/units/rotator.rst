=========================================
Coefficient generator, banks and rotator
=========================================

1. Design
=========

The coefficient generator (u_coefgen) turns the smoothed phase θ(k-2 | k) of every
user into the 16-bit cos and sin of the correction angle φ = -θ. It pairs users 2i
and 2i+1 into one 64-bit word and writes it into the coefficient memory u_coef_ram
(fakeram_256x64), which holds one bank for each parity of the symbol tag. The
rotator (u_rotator) multiplies every element of a user's data symbol by that user's
coefficient in two lanes, one element per lane and cycle, and passes the result to
the combiner with the latency given in the interface datasheet, section 3.4. A bank
tracker inside the rotator (u_coef_bank) keeps the state of both banks, arbitrates
the single memory port and locks the bank that a data symbol is using.

The models are ``model/coefgen.py`` and ``model/rotator.py``. They are bit-exact
against the RTL, and the rounding is that of the rest of the block: round to
nearest with ties away from zero, then saturate.

2. Coefficient generator
========================

2.1 Algorithm
-------------

The phase is a 24-bit two's complement fraction of a turn, so φ = -θ wraps, and
half a turn maps to itself. The angle φ + 1/8 turn is formed by one adder. Its top
two bits give the nearest quarter turn q, and its low 22 bits less 1/8 turn give
the residual z in [-1/8, 1/8) turn. The CORDIC starts from the vector
(START_LENGTH, 0) turned by q quarter turns and rotates it by z in 18 iterations.
Iteration i (i = 0 to 17) computes the following, with d = +1 when z ≥ 0 and d = -1
otherwise, and arithmetic right shifts.

- x' = x - d × (y >> i)
- y' = y + d × (x >> i)
- z' = z - d × A(i)

The vector is held in 21 bits with 19 fraction bits (Q2.19). START_LENGTH is the
reciprocal of the CORDIC gain, so the vector leaves the last iteration with unit
length and needs no multiplier. The results are rounded by 4 bits and saturated to
Q1.15, which gives cos = x and sin = y. A phase of 0 gives (32767, 0), a quarter
turn gives (0, -32768) and half a turn gives (-32768, 0). Over all 2\ :sup:`24`
phases the error against cos and sin of the exact angle, rounded and saturated to
Q1.15, is at most one LSB. The magnitudes of x and y stay within
2\ :sup:`19` + 6, so only +1 is ever saturated.

The constants are given in the next table. A(i) is atan(2\ :sup:`-i`) / 2π in units
of 2\ :sup:`-24` turn, rounded to nearest, and START_LENGTH is 2\ :sup:`19` divided
by the product of sqrt(1 + 2\ :sup:`-2i`) over i = 0 to 17, rounded to nearest.

============== ========= ============== =========
Constant       Value     Constant       Value
============== ========= ============== =========
START_LENGTH   318375    A(9)           5215
A(0)           2097152   A(10)          2608
A(1)           1238021   A(11)          1304
A(2)           654136    A(12)          652
A(3)           332050    A(13)          326
A(4)           166669    A(14)          163
A(5)           83416     A(15)          81
A(6)           41718     A(16)          41
A(7)           20860     A(17)          20
A(8)           10430
============== ========= ============== =========

Iteration 0 turns by exactly 1/8 turn toward zero, so the residual after it is the
low 22 bits of φ + 1/8 turn and the vector is one of eight constants. Ahead of
iteration i ≥ 2 the residual lies within ±A(i-1), so only its low 24 - i bits are
stored.

2.2 Pipeline
------------

The generator has one input register, 18 iteration stages, a rounding stage and a
write buffer. An entry accepted on ``smooth_*`` at a clock edge reaches the
rounding register 19 edges later. An even user's coefficient is then held until
the odd user of its pair arrives, and the pair's word enters the write buffer one
edge after the odd user's rounding. The write buffer holds one word, its address
{symbol[0], user[7:1]} and its symbol tag.

The pipeline has one enable for all its stages, which also drives its clock gate.
It holds while an odd user's coefficient waits for a full write buffer, and
``smooth_ready`` is that enable, so it never depends on ``smooth_valid`` in the
same cycle. The engine hands over users 0 to 255 of every sweep in ascending
order, and the pairing relies on it. When the write of pair 127 of a bank is
granted, ``coef_bank_done`` pulses for that bank on the next cycle and
``coef_bank_symbol`` holds the bank's symbol tag.

3. Coefficient memory and banks
===============================

3.1 Word layout
---------------

One memory word holds a user pair, as the next table shows. Each coefficient is
{sin[15:0], cos[15:0]} in Q1.15.

========== ======== ==========================================
Field      Bits     Contents
========== ======== ==========================================
Address    7:0      {symbol[0], user[7:1]}
Data       31:0     Coefficient of user 2i
Data       63:32    Coefficient of user 2i+1
========== ======== ==========================================

3.2 Bank state
--------------

The tracker keeps the state of the next table for each bank b (b = symbol[0]). All
of it is cleared by a core reset, and the memory contents are kept.

========== ====== =============================================================
State      Bits   Meaning
========== ====== =============================================================
complete   1      Set by ``coef_bank_done[b]``. Cleared by any write into the
                  bank and when a data symbol that used the bank has its
                  ``slot_tlast`` beat accepted.
tag        4      Symbol tag reported with ``coef_bank_done[b]``
locked     1      Set when a data symbol's first beat is let in on this bank.
                  Cleared when that symbol's ``slot_tlast`` beat is accepted.
                  Exported as ``coef_bank_locked[b]``.
========== ====== =============================================================

The data port carries no slot tag, so a bank is used by at most one data symbol
between two sweeps. Symbol 2 of slot 1 therefore never matches the coefficients of
symbol 2 of slot 0. At most one bank is locked at a time.

3.3 Memory port
---------------

The memory has one port. A rotator read always takes it. A generator write is
granted in a cycle without a read, unless its bank is locked or is being locked in
the same cycle. The second condition covers a sweep that the engine started just
before the lock became visible, whose words then wait in the generator and stall
it, instead of overwriting a bank in use. The memory's enables are low while the
core's port reset is asserted.

A write that loses 15 cycles to reads holds ``slot_tready`` low in the next cycle,
so the rotator has no read two cycles later and the write is granted after losing
16 cycles. The count restarts with every granted write, and cycles in which the
bank is locked do not count. Data runs of at least six beats leave free cycles
between the reads, so this happens only with shorter runs.

4. Rotator
==========

4.1 Input handshake
-------------------

``slot_tready`` is a register, and it is low in the cycle after every
``slot_tlast`` beat is accepted. While low, the tags of the waiting beat are
sampled. In the next cycle the beat is checked against the bank of parity
symbol[0]: when that bank is complete and its tag equals the beat's symbol tag, the
bank is locked and ``slot_tready`` rises. A symbol whose coefficients are ready
therefore costs two idle cycles after the previous symbol's last beat. Otherwise
the beat waits, with ``slot_tready`` low, until the bank completes with that tag,
and the symbol is counted once in ``rotator_status``. After a core reset, no bank
is complete, so the first data symbol waits for a sweep.

Every beat up to ``slot_tlast`` is rotated from the bank chosen at the first beat.
A later beat whose symbol tag differs from the first beat's sets a sticky flag in
``rotator_status``, and it keeps its own tag on the output.

4.2 Pipeline
------------

Each accepted beat passes through the registers of the next table. The edge that
accepts a beat is edge 0, so with ``comb_tready`` high the beat is transferred on
``comb_*`` at edge 7.

====== ===================== ==================================================
Edge   Register              Contents
====== ===================== ==================================================
0      Input slice           Beat and tags. The user and the symbol's bank
                             address the memory.
1      Memory access         Beat and tags, memory read in flight
2      Coefficient register  Read data of the pair word, next to the memory pins.
                             Beat and tags.
3      Multiply stage 1      Eight 16 × 8 products of xI and xQ with the signed
                             high and unsigned low bytes of cos and sin
4      Multiply stage 2      Exact sums xI·c - xQ·s and xI·s + xQ·c (33 bits)
5      Round and saturate    Rotated elements
6      Output register       ``comb_*`` ports
====== ===================== ==================================================

The coefficient register keeps the pair word of the last read. A read is made
only for the first beat of a symbol and for a beat whose user pair differs from the
last read, so one read serves both users of a pair. The user's half of the word is
chosen by user[0] in multiply stage 1.

4.3 Arithmetic
--------------

Each element x = xI + j·xQ is multiplied by its user's coefficient c + j·s as
follows.

- yI = round_sat(xI × c - xQ × s, 15, 16)
- yQ = round_sat(xI × s + xQ × c, 15, 16)

Both sums are exact in 33 bits. The rounding adds one to the sum shifted right by
15 bits when bit 14 is set, unless the sum is negative and bits 13 to 0 are all
zero. This equals the block's round_sat. Saturation is reached only by elements
near full scale, for example x = -32768 - j32768 with (c, s) = (0, -32768) gives
yQ = 32767.

4.4 Output and back pressure
----------------------------

Behind the rounding stage, an output register drives the ``comb_*`` ports and an
eight-entry FIFO absorbs beats while ``comb_tready`` is low. ``comb_tready`` only
decides whether the output register holds or loads the next beat, which is chosen
from registers alone, and moves the FIFO's read pointer and count. No input port
has a combinational path to an output port.

``slot_tready`` is held by credits. A credit is taken when a beat is accepted and
returned one cycle after its transfer on ``comb_*``. The decision for the next
cycle assumes that a beat offered in the current cycle is accepted, so no input
port enters it. A credit comes back nine cycles after it was taken, so nine
credits (output register and FIFO) keep the input at one beat a cycle while
``comb_tready`` stays high. A full 16-layer symbol of 26,208 beats then takes
26,208 cycles from its first to its last accepted beat.

5. Ports
========

Both units run on ``clk``. The generator takes the core's ``rst``, and the rotator
takes both staged core resets: ``port_rst`` clears ``slot_tready``,
``comb_tvalid`` and the memory enables, and ``rst`` clears the rest. The
generator's ports are given in the next table.

==================== ===== ====== ==================================================
Port                 Dir   Bits   Function
==================== ===== ====== ==================================================
clk                  in    1      Core clock
rst                  in    1      Core reset, synchronous, active high
scan_en              in    1      Test enable of the clock gate
smooth_valid         in    1      Smoothed phase valid
smooth_ready         out   1      Smoothed phase accepted
smooth_user          in    8      User, 0 to 255 ascending within a sweep
smooth_symbol        in    4      Symbol tag of symbol k-2
smooth_phase         in    24     θ(k-2 | k) in turns
coef_wr_valid        out   1      Pair word waiting to be written
coef_wr_ready        in    1      Write granted in this cycle
coef_wr_addr         out   8      {symbol[0], user[7:1]}
coef_wr_data         out   64     {coefficient of user 2i+1, coefficient of user 2i}
coef_bank_done       out   2      One-cycle pulse per bank, all 128 words written
coef_bank_symbol     out   4      Symbol tag of the completed bank
==================== ===== ====== ==================================================

The rotator's ports are given in the next table. The ``slot_*`` and ``comb_*``
ports are the block's data streams and are listed in the interface datasheet.

==================== ===== ====== ==================================================
Port                 Dir   Bits   Function
==================== ===== ====== ==================================================
clk                  in    1      Core clock
port_rst             in    1      Core port reset, synchronous, active high
rst                  in    1      Core reset, synchronous, active high
scan_en              in    1      Test enable of the clock gate
slot_*               in    82     Data input stream, ``slot_tready`` out
comb_*               out   82     Data output stream, ``comb_tready`` in
coef_wr_valid        in    1      From the generator
coef_wr_ready        out   1      Write granted in this cycle
coef_wr_addr         in    8      From the generator
coef_wr_data         in    64     From the generator, passed to the memory
coef_bank_done       in    2      From the generator
coef_bank_symbol     in    4      From the generator
coef_bank_locked     out   2      Bank in use by a data symbol, to the engine
coef_ram_ce          out   1      Memory chip enable
coef_ram_we          out   1      Memory write enable
coef_ram_addr        out   8      Memory address
coef_ram_wdata       out   64     Memory write data
coef_ram_rdata       in    64     Memory read data, one cycle after the read
rotator_status       out   16     Status vector (section 6)
==================== ===== ====== ==================================================

6. Status
=========

``rotator_status`` covers the generator, the banks and the rotator. Its bits are
given in the next table. A core reset clears them.

======= ================== ========================================================
Bits    Name               Meaning
======= ================== ========================================================
7:0     waited_symbols     Data symbols whose first beat found its bank incomplete
                           or holding another tag, saturating at 255
8       symbol_mismatch    Sticky. A beat's symbol tag differed from its symbol's
                           first beat.
15:9                       Zero
======= ================== ========================================================

7. Resets
=========

A core reset empties the generator pipeline, the write buffer, the rotator
pipeline and the output FIFO, and beats inside them are lost. It clears the bank
state and the status, and the memory contents are kept but unused until a sweep
completes a bank again. ``slot_tready`` and ``comb_tvalid`` are low from the first
edge of ``port_rst``. ``slot_tready`` rises after the reset only when the first
beat of a data symbol matches a bank completed after the reset. A ring reset has no
effect on these units.
