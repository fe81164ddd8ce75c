.. ============================================================================
.. r21_release_2_1.rst : record and release runs of release 2.1
.. ============================================================================

============================================
Runs F12 to F15: release 2.1 signed off
============================================

1. Release run
==============

Release 2.1 keeps the RTL, constraints, layout scripts and sign-off settings of
release 2.0 (commit bd0425f) and adds top-level testbench cases (runs record
r20_mutants_2_1). Its release run F14 ran ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of the release commit e3fd7f7 beside
the lock, with an empty build folder and 8 layout threads. It took 39 minutes 50
seconds, with a CI run beside it for the first 10 minutes. The verdict was this:

::

    PASS  bench        16 of 16 items passed, 576 s
    PASS  coverage     3 of 3 items passed, 605 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  ir           2 of 2 items passed, 1594 s
    PASS  mutants      2 of 2 items passed, 1616 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project check that ``make signoff`` runs beside the command passed: the
clock report at three corners in both modes, the scan shift through all sixteen
chains with chain 7 broken on purpose caught alone, the four-state run of the
routed netlist with its run without reset caught, the Vt mix before and after
the recovery, utilization (65.3%), the views with the swapped pair refused, and
the pin-access trial with the LEF without its design rule width refused.

The first candidate for release 2.1, commit 96754e3, had the same RTL, testbench
and layout. Its release run F13 (38 minutes 26 seconds, alone on the machine)
gave the same verdict, ``SIGNOFF PASS tororo_cpt: 30 passed``, the same mutant
outcome and the same files. Its ``make ci`` then failed in one step:

::

    re4_strobe_overrun       sweeps 771  coefficients      1  mismatches      1  MISMATCH
    ==== ci: model against the cases took 24 s, exit 1

The reference model has no timing, so it cannot lose the strobe that the case
overruns, and it keeps the last coefficient of tags that later frames repeat,
while the case's generator models both. Commit e3fd7f7 leaves that case out of
the model's check and adds ``make check-corner-cases``, which writes the corner
cases again with their generator and compares the folders. It changes nothing
that the layout or the sign-off command reads, and release 2.1 was cut again
there.

2. Comparison with run F10
==========================

The files of runs F13 and F14 were compared with those of release 2.0's run F10 by
SHA-256, as the next table gives. The GDS files were also read record by record
with the modification and access dates of their library and structure headers
left out, and both then hold the same 13,131,113 records.

=========================  ====================  ==========================================
File                       Run F10               Runs F13 and F14
=========================  ====================  ==========================================
Synthesized netlist        151e1f97...           equal
Final DEF                  46d41d93...           equal
Final netlist              9fd3da2d...           equal
GDS                        97ff71a0...           fac4e267... and 57f1657c..., equal but
                                                 the 262 header dates
Views                      each file             equal, each file
=========================  ====================  ==========================================

The views compared are the LEF, the Liberty at SS and FF, the netlist, the SPEF,
the SDC, the scan chains and the Vt-mix report.

Of the report's 122 figures, 118 equal those of run F10 in both runs. The other
four are given in the next table.

========================  ============  ============  ============
Figure                    Run F10       Run F13       Run F14
========================  ============  ============  ============
Line coverage             99.57%        99.78%        99.78%
Branch coverage           97.91%        99.03%        99.03%
Mutants caught, all       23 of 30      28 of 30      28 of 30
Bench simulation time     9.0 s         15.9 s        22.2 s
========================  ============  ============  ============

3. Record run
=============

Run F12 ran ``make signoff SIGNOFF_FLAGS=--record`` on the main line at commit
2ff9c6d, with ``signoff/pending`` empty, on the layout already built in the
main line's build folder, which is that of run F10. It gave ``SIGNOFF PASS
tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record`` and wrote the 25 figures of ``runs/signoff.csv``, which came out equal
to those recorded from run F9. The new case files of re2_ends_trailing (commit
ae67c35) were merged at 15:18 while its mutant check ran, and that check read
them for mutant 3, so its mutant figure (28 of 30) belongs to no single commit.
Run F14 is the run of record for the verdict and the mutants.

4. Rebuild from history
=======================

Run F15 ran ``make release-signoff RELEASE=2.1`` once on the main line at commit
7ec1d01, from an empty ``build/release-2.1``. The target extracts commit e3fd7f7
with ``git archive`` and runs its own ``make signoff SIGNOFF_FLAGS=--release``
there at 8 layout threads. It took 38 minutes 42 seconds and ended with
``SIGNOFF PASS tororo_cpt: 29 passed; not applicable: lock, frozen, antenna,
rebuilt, levels``, one check fewer than run F14, because the extracted tree lies
inside the build folder, where the sign-off command finds no lock to compare, as
in runs F6 and F11. The mutant check passed as in run F14, and so did every
project check beside the command. The synthesized netlist, the final DEF, the
final netlist and every view are byte for byte those of run F10, and the GDS
differs only in its header dates.
