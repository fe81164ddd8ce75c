.. ============================================================================
.. r14_main_mutants.rst : mutant check of the main line, mutant 12
.. ============================================================================

=========================================
Mutants of the main line and mutant 12
=========================================

1. Check
========

The sign-off mutant check ran on the main line's RTL, which is release 1.1's, with
the testbench that judges release 2.0 (run B1, commit e5391e4). The draw is
that of release 1.1, because the draw follows each expression's own text and
only the paths of the files changed. The result is given in the next table.

========================== ============= =============== =======================
Draw                       Bar           Caught          Survivors
========================== ============= =============== =======================
All modules                26 of 30      27 of 30        2, 3, 12
Control logic              14 of 20      18 of 20        95, 106
========================== ============= =============== =======================

The lines of survivors 2, 3, 95 and 106 stand as in the mutant records of release
1.1 (runs records r08_mutant_survivors and r11_eco_mutants), because no case of
the new testbench catches them. Mutant 25 is set aside by the command's rule, as
before.

2. Mutant 12
============

Mutant 12 forces bit 7 in the leading-one search of the pilot magnitude
(``rtl/tororo_kalman_normalize.sv``, line 19), so a magnitude below 128 gets
exponent 7 and an unnormalized mantissa. It had no test and no proof in release
1.1. Both were attempted here, and neither closed it.

No test can catch it. A copy of the reference model with the mutant's
normalization gave the same state, forward word and smoothed phase as the model
for every magnitude from 0 to 127 at 32 noise scales (0, 1, 7, 0x0800, 0xFFFF and
random ones), seven counts from 1 to 65,535 and four random filter states,
114,688 updates in all. The noise alone was the same for magnitudes 1 to 127 at
every scale exponent and every 19-bit scale mantissa. The noise saturates at
2^19 - 1 in both designs for every magnitude below 128, and a zero scale gives
zero in both. The same comparison with bit 8 or bit 10 forced does show
differences, so the comparison can see a mutant of this kind.

The equivalence proof at the Kalman engine's ports was not decided. Two engines
share every input and their outputs, SRAM pins included, are compared in every
cycle (``python3 tests/proofs/prove_mutant.py mutant_12``). The first miter
compared the ports alone. The second adds 453 checks written from the engine's
schedule (every ungated register equal, each measured user's held values equal at
each stage, the reciprocal chain of magnitudes below 128 tied to tables of each
engine's own values, and the noise equal at stage 21), all asserted in the same
job. The runs are given in the next table.

================================ ======================== ========= =====================
Job                              Engine                   Time (s)  Result
================================ ======================== ========= =====================
Ports alone                      abc pdr                  2,400     Time-out, frame 95
Ports alone                      smtbmc z3, induction 10  1,200     Base case passed,
                                                                    step undecided
Ports with the 453 checks        abc pdr                  3,000     Time-out, frame 8
Ports with the 453 checks        abc scorr, then pdr      3,000     Time-out
Ports with the 453 checks        smtbmc z3, induction 6   1,500     Base case passed,
                                                                    step undecided
Magnitudes below 128 taken as    abc pdr / bmc3           66 / 71   FAIL at step 5, as
missing (``mutant_12_bad``)                                         it must
Bit 10 forced, checks of bit 7   abc bmc3                 106       FAIL at step 21
Ports, checks, reduced           abc pdr                  1,741     Time-out, no status
multipliers
Ports, checks, reduced           smtbmc z3, induction 6   1,741     Base case passed,
multipliers                                                         step undecided
Multiplier lemma                 abc dprove               2         PASS; fails with one
(``multiplier_pair``)                                               operand bit flipped
================================ ======================== ========= =====================

The induction step did not close because it must show that the two engines'
separate multipliers give the same product for equal operands, and a scratch job
of two multipliers fed through a multiplexer was not decided by any engine in five
minutes. A third attempt proved that lemma on its own (two multipliers with shared
operands, equal products from a zero start) and let the mutant engine take the
original's product two edges after equal operands, with the operand equality
checked in the job. The port proof was still undecided after 29 minutes of each
engine. That the multiplier's product depends only on its operands two edges
earlier, which carries the lemma to operands that were not equal from the start,
rests on reading its two stages. Mutant 12
therefore stays a survivor. Its equivalence rests on the model comparison and the
saturation argument (tests/proofs, README section 2), and the proof at the ports
is undecided, not passed.
