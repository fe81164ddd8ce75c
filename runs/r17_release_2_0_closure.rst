.. ============================================================================
.. r17_release_2_0_closure.rst : closure of the release 2.0 layout
.. ============================================================================

=================================================
Runs F8 and F9: closure of the release 2.0 layout
=================================================

Run F7 (runs record r16_release_2_0_first_layout) left four checks failed:
mutants, goals, faults and record. Runs F8 and F9 closed them by class, each
with ``make signoff`` on 8 threads from an emptied build folder in the main
checkout. Neither run needed an ECO stage, because timing, slew and the layout
checks passed from the flow as it stands.

1. Changes between the runs
===========================

The changes that each run carried are given in the next table.

=====  ========  =============================================================
Run    Commit    Change since the run before
=====  ========  =============================================================
F8     3670a91   32 places for the symbol-ends of pilot-less symbols (design
                 review item T11, commit 0577f47); the estimator's assertions
                 disabled while the core reset is unknown (e0d4748); the two
                 intake rows taken off ``signoff/pending`` and the mutant row
                 added
F9     bd0425f   hold register at the beat queue's head, so late beats no
                 longer stall the port (item T10, commit 99610e5); the layout
                 threads pinned at 8; ``--record``
=====  ========  =============================================================

2. Results
==========

Run F8 gave ``SIGNOFF FAIL`` with 28 checks passed, the record failed (the
record still held run B1's figures) and the mutants open. The fault
``slot_tready_no_reset`` now ran and was caught, and both intake goals passed
with nothing on their rows. Run F9 gave ``SIGNOFF OPEN``:

::

    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tororo_cpt (not signed off): 28 passed; open: mutants; not
    applicable: frozen, antenna, rebuilt, levels, record

The figures of both runs are given in the next table beside run F7's.

======================================  ===========  ===========  ===========
Figure                                  F7           F8           F9
======================================  ===========  ===========  ===========
Synthesized cells                       71,364       69,428       69,325
Placed cells                            78,185       77,307       76,175
Utilization (project's script)          65.2%        65.5%        65.3%
Setup slack, ``func``, SS               +14.8 ps     +15.3 ps     +14.7 ps
Setup slack, ``shift``, SS              +349.2 ps    n/a          +368.8 ps
Hold slack, FF                          +11.4 ps     +12.6 ps     +7.0 ps
Port skew                               27.0 ps      n/a          27.9 ps
IR drop                                 0.20%        0.20%        0.20%
Power (``workload``)                    49.90 mW     50.64 mW     50.37 mW
SLVT, LVT, RVT after recovery           1.4, 12.5,   2.5, 12.7,   2.1, 13.0,
                                        86.2%        84.8%        84.9%
TT leakage of the cells, before and     69.6, 25.3   77.0, 32.5   75.9, 29.1
after recovery (uW)
Mutants caught, all and control         23, 18       23, 19       23, 19
                                        of 30, 20    of 30, 20    of 30, 20
======================================  ===========  ===========  ===========

Cells marked n/a were not read from run F8's reports before run F9 overwrote
its build folder. The hold slack of run F9 is lower because the flow's hold
repair stops at its own margin of 10 ps, which the flow's timing read as 9.8 ps,
and sign-off reads its own extraction about 3 ps lower. The worst setup paths
stayed in a CORDIC unit's iteration, a Kalman multiplier, a rotator lane and the
correlation accumulators.

The project's checks after run F9 reran the layout, because the pinned thread
count changed ``flow/flow.mk``, which the layout's input sums include. The final
DEF came out byte for byte the one that sign-off had judged (SHA-256 46d41d93),
so the layout repeats exactly at 8 threads, and the checks passed on it: the
clock report, the scan shift through all sixteen chains (1,072 or 1,073 flops
in each core chain, 400 in the ring chain) with chain 7 broken on purpose caught
alone, the four-state run of the routed netlist with its run without reset
caught, the Vt mix, utilization 65.3%, the views and the pin access.

3. Mutants
==========

The draw of run F9 differs from run F7's, because the estimator's text changed.
Survivors 3, 5, 12, 15 and 26 lie in the estimator, and 2 and 18 are the Kalman
engine's survivors 2 and 12 of run B1 (the merge that ignores ``desc_pending[1]``
and bit 7 forced in the magnitude normalizer). Control logic caught 19 of 20, with
survivor 97 in the register ring as before. The estimator's survivors need
stimulus that the locked cases do not hold, and each is caught by the unit
testbenches of ``tests/units`` on a patched copy of the RTL (unit testbench
README, section 8). The locked testbench is not changed in this release, so the
bar stays missed and the item stays in ``signoff/pending``.
