.. ============================================================================
.. r21_release_2_1.rst : record and release runs of release 2.1
.. ============================================================================

============================================
Runs F12 and F13: release 2.1 signed off
============================================

1. Release run
==============

Release 2.1 keeps the RTL, constraints, layout scripts and sign-off settings of
release 2.0 (commit bd0425f) and adds top-level testbench cases (runs record
r20_mutants_2_1). Its release run F13 ran ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of the release commit 96754e3 beside
the lock, with an empty build folder and 8 layout threads, alone on the machine.
It took 38 minutes 26 seconds, of which the sign-off command's checks took about
28 minutes. The verdict was this:

::

    PASS  bench        16 of 16 items passed, 666 s
    PASS  coverage     3 of 3 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 1541 s
    PASS  ir           2 of 2 items passed, 1573 s
    PASS  gatesim      24 of 24 items passed, 1662 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 8 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project check that ``make signoff`` runs beside the command passed: the
clock report at three corners in both modes, the scan shift through all sixteen
chains with chain 7 broken on purpose caught alone, the four-state run of the
routed netlist with its run without reset caught, the Vt mix before and after
the recovery, utilization (65.3%), the views with the swapped pair refused, and
the pin-access trial with the LEF without its design rule width refused (775
violations).

2. Comparison with run F10
==========================

The files of run F13 were compared with those of release 2.0's run F10 by
SHA-256, as the next table gives. The GDS files were also read record by record
with the modification and access dates of their library and structure headers
left out, and both then hold the same 13,131,113 records.

=========================  ====================  ==========================================
File                       Run F10               Run F13
=========================  ====================  ==========================================
Synthesized netlist        151e1f97...           equal
Final DEF                  46d41d93...           equal
Final netlist              9fd3da2d...           equal
GDS                        97ff71a0...           fac4e267..., equal but the 262 header dates
Views                      each file             equal, each file
=========================  ====================  ==========================================

The views compared are the LEF, the Liberty at SS and FF, the netlist, the SPEF,
the SDC, the scan chains and the Vt-mix report.

Of the report's 122 figures, 118 equal those of run F10. The other four are
given in the next table.

========================  ============  ============
Figure                    Run F10       Run F13
========================  ============  ============
Line coverage             99.57%        99.78%
Branch coverage           97.91%        99.03%
Mutants caught, all       23 of 30      28 of 30
Bench simulation time     9.0 s         15.9 s
========================  ============  ============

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
Run F13 is the run of record for the verdict and the mutants.
