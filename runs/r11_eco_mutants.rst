.. ============================================================================
.. r11_eco_mutants.rst : mutant survivors of the first ECO
.. ============================================================================

=====================================
Mutant survivors of the first ECO
=====================================

The mutant check was run on the patched RTL of release 1.1, which the ECO's patches
build under ``build/tororo_cpt_eco1/src``. The one-line RTL change of the ECO
(a descriptor merge with the valid bit clear also clears the user's tracked flag)
lies in none of the mutated expressions, and the draw, which depends only on the
text of each expression, gives the same five survivors as release 1.0. Each was
traced again on the patched RTL. One was proved equivalent at a cut inside the
coefficient generator, and four stay survivors with their reasons. No bench or
case change came out of this work, because no test that keeps to the source rules
of the interface datasheet can tell any of the five from the unmutated design.

1. Result
=========

``signoff run signoff/tororo_cpt_eco1.toml --only mutants -v -j 4`` on commit
32d3d2f, with the ECO's patches 01 to 03 applied, reported the following:

::

    PASS  mutants      2 of 2 items passed, 333 s
            pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The same command at three threads on commit e5305b5, which holds main's commit
eab1c06 with the ECO's patches 01, 02, 03 and 06 (the cases of the release 1.1
review), reported the same counts and the same five survivors in 411 s. So did the
command at four threads on commit a4e7c96, which holds main's commit bf679ed with
patches 01 to 04 and 06, in 340 s. The cases of patches 04 and 06 catch none of
the five.

The figures against release 1.0 are given in the next table. The release 1.0
figures are those of the runs record of the mutant survivors, on commit ca7f0fe.

=============================== ============== ============== ============== ==============
Figure                          1.0 (ca7f0fe)  ECO (32d3d2f)  ECO (e5305b5)  ECO (a4e7c96)
=============================== ============== ============== ============== ==============
ECO patches applied             none           01 to 03       01 to 03, 06   01 to 04, 06
Mutants caught, all modules     27 of 30       27 of 30       27 of 30       27 of 30
Mutants caught, control logic   18 of 20       18 of 20       18 of 20       18 of 20
Survivors                       2, 3, 12, 95,  2, 3, 12, 95,  2, 3, 12, 95,  2, 3, 12, 95,
                                106            106            106            106
=============================== ============== ============== ============== ==============

The survivors and their outcome on the patched design are listed in the next
table. The sign-off command still counts all five as survivors, since its own
proof leaves each undecided.

====== ============================================ ============================== ===========
Mutant Change                                       Answer                         Outcome
====== ============================================ ============================== ===========
2      ``merge_start`` ignores ``desc_pending[1]``  Timing left free by the        Survives
                                                    interface datasheet, 2.1
3      A symbol-end entry keeps a stale magnitude   Argument, 2.2, proof not       Survives
                                                    reached, 3.3
12     A magnitude below 128 gets exponent 7        Argument, 2.3                  Survives
95     ``status_request`` falls without the         Crossing scheme only, 2.4      Survives
       acknowledge
106    The bank symbol loads in every cycle but     Proof at the round register    Equivalent
       the completing write                         cut, 3.1 and 3.2               at the cut
====== ============================================ ============================== ===========

2. Causes on the patched design
===============================

2.1 Mutant 2
------------

The merge of a descriptor may start two core cycles after a descriptor read is
granted instead of four. The read's answer is in the read register three cycles
after the grant, and the word of the earliest merge read arrives there three
cycles later, so the two never meet. The ECO's change computes the tracked flag from the
same read register in the merge's data cycle, so it moves with the merge and sees
the word that the merge read. What changes at the ports is the time at which
``desc_busy`` clears and at which the next sweep may open, by two core cycles. The
interface datasheet leaves both free: ``desc_busy`` clears about 5 ``ring_clk``
periods after the engine takes the descriptor (section 4.3), software waits for
it before that user's next group, and a group that meets the write uses the old
or the new descriptor (section 7). A test that keeps to those rules cannot see the
mutant, and a proof of equivalence at the ports would fail on the timing.

2.2 Mutant 3
------------

The measurement FIFO passes the stale magnitude of its slot with a symbol-end
entry instead of zero. The Kalman engine reads the magnitude in two places:
``head_bad``, which the issue logic reads only for an entry that is not a symbol
end, and the entry register of the measurement pipeline. That register is loaded
at every initiation phase 0 while the measurement clock runs, and its value goes
only into the noise terms of the user issued in that phase. A symbol-end entry is
never issued as a measurement, so its stale magnitude feeds a pipeline slot whose
results no write-back reads. The ECO touches neither path.

2.3 Mutant 12
-------------

The leading-one search of the pilot magnitude sees bit 7 as set, so a magnitude
below 128 gets exponent 7. The normalized magnitude feeds only the measurement
noise, which saturates for every such magnitude in both designs, as the runs
record of the mutant survivors derives (section 2.4). The ECO does not change the
noise path. The argument rests on the reference model's arithmetic and stays an
argument.

2.4 Mutant 95
-------------

The ring drops ``status_request`` in every cycle that does not load the snapshot,
so the request pulses and the handshake is no longer four-phase. In zero-delay
simulation every status read returns a value that the unmutated design also
shows, refreshed at another rate. The runs record of the mutant survivors puts the
largest delay from a status change to the snapshot at 7.8 ``ring_clk`` periods
for the mutant and 8.8 for the design (section 2.5), both within the 12 periods
of the interface datasheet (section 4.2). The ring and the core's status path are
unchanged by the ECO. What breaks is the crossing scheme of the control chapter, which a
crossing or timing check of the mutated logic would see and the testbench cannot.

3. Proofs
=========

The proofs are run by ``tests/proofs/prove_mutant.py NAME``, which copies the
patched sources, writes the mutant as a one-line text change of a renamed copy of
its module, and hands a miter of the original and the mutant to the formal tool
with the property-directed reachability engine of ABC. Every register starts at
zero with the core reset asserted, and the reset is free afterwards. Clock gates
are the testbench's behavioural model of the kit's cell. A proof that
ends in a time-out or without a result is reported as such.

3.1 Mutant 106 at the round register
------------------------------------

The mutant changes only ``coef_bank_symbol``, and the coefficient bank samples that
register only in a cycle in which ``coef_bank_done`` is set. The miter
(``tests/proofs/coefgen_bank_miter.sv``) holds two copies of the coefficient
generator and compares ``smooth_ready``, the coefficient write port and
``coef_bank_done`` in every cycle, and ``coef_bank_symbol`` whenever
``coef_bank_done`` is set. This is a proof at a cut and not at the block's ports.
The cut is the round register at the end of the CORDIC pipeline
(``round_valid``, ``round_user``, ``round_symbol``, ``round_cos`` and
``round_sin``), whose outputs are left free and equal in both copies. The write
buffer and the bank completion behind it are proved as written.

The cut carries an assumption, the order in which the smoother hands users over.
The users taken from the round register after a core reset are numbered 0, 1, 2
and so on, wrapping at 256, and every user but user 0 has the symbol of the user
taken before it. The round register is empty in the cycle after a reset. These
hold in the design for the following reasons:

- The smoother numbers its output with a counter that only the core reset clears,
  and the CORDIC pipeline carries user and symbol through its stages under one
  clock enable and clears every valid bit at the reset, so the order at the round
  register is the order of the smoother's output. Section 3.2 gives the proof
  that was attempted for this step.
- The smoother takes the symbol tag of a sweep before its user 0 and changes it
  only after user 255, except where a sweep opens while it holds no sweep. The
  engine issues exactly 256 users in every sweep and opens the next only after
  closing the last, so the smoother holds a sweep whenever one of users 1 to 255
  is still to be handed over. This step is an argument.

``python3 tests/proofs/prove_mutant.py mutant_106`` gave ``PASS`` (``Property
proved``) in under a second, on the sources of commit e568fae and again on those
of a4e7c96. The same job with the order assumption taken out
(``--define FREE_ORDER``) failed, as it must, at its fourth step on the comparison
of ``coef_bank_symbol``: two odd users of different symbols enter the write buffer
one after the other before the completing write. Every assumption only restricts
values that are free at the cut in that cycle, so the assumptions cannot
contradict each other and make the proof empty. A cover of a completed bank,
which needs 256 users, was not reached by bounded search in the time available.

3.2 User order through the CORDIC pipeline
------------------------------------------

``python3 tests/proofs/prove_mutant.py coefgen_order`` checks on one copy of the
coefficient generator that the order assumed in section 3.1 at the round register
follows from the same order at its input. The CORDIC clock is gated, so the job
runs with a modelled clock at two steps a cycle. Without help the reachability
engine was still at frame 43 after about a quarter of an hour and was stopped.
The check (``tests/proofs/coefgen_order_check.sv``) then got invariants over the
20 places of the pipeline: the users in flight are numbered in order, and places
of one sweep carry one symbol. K-induction of depth 6 with Z3
(``--engine "smtbmc z3" --depth 6``) first failed its induction step on a
missing invariant, which was added (the symbol last handed over equals the symbol
last taken while both belong to one sweep). Its base case then passed, and the
induction step ran into the 20-minute time-out of the job. This step is
therefore not proved and stays the argument of section 3.1.

3.3 Mutant 3 at the Kalman engine
---------------------------------

The miter ``tests/proofs/kalman_entry_miter.v`` holds two copies of the Kalman
engine with every input shared and free, except the magnitude of a symbol-end
entry at the FIFO head, which is zero in one copy and free in the other. This is
the only difference that the mutant makes at the engine's input, because the FIFO
loads the magnitude and the symbol-end flag of its head register together, and
the head feeds the engine alone. It compares every output of the engine in every
cycle, and the engine's clock gate needs the modelled clock of section 3.2.
After the equal logic of the two copies is merged, 33 of their 34 multipliers
remain apart, because every shared multiplier sees the free magnitude through the
noise terms. ``python3 tests/proofs/prove_mutant.py mutant_3 --timeout 1800``
reached frame 38 and ended in its 30-minute time-out without a result, so mutant 3
is not proved. A first form of the miter failed at once, because the engine's
small memories started with different contents in the two copies; they are now
mapped to registers that start at zero like the rest.

4. Not checked
==============

No test was added, since none of the five can be caught under the source rules of
the interface datasheet. Mutants 2 and 95 differ at the ports only in timing that
the datasheet leaves free. For mutant 12 no proof was attempted, because it needs
the arithmetic of the noise reciprocal over all 127 magnitudes through shared
multipliers. The proof of mutant 106 is at a cut, and its order assumption is
proved neither through the CORDIC pipeline nor from the engine's sweep of 256
users.
