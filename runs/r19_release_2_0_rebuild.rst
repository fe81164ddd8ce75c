.. ============================================================================
.. r19_release_2_0_rebuild.rst : release 2.0 rebuilt from its commit
.. ============================================================================

==========================================
Run F11: release 2.0 rebuilt from history
==========================================

``make release-signoff RELEASE=2.0`` was run once on the main line at commit
4357223, from an empty ``build/release-2.0``. The target extracts commit bd0425f
from the repository's history with ``git archive`` and runs that commit's own
``make signoff SIGNOFF_FLAGS=--release`` there at 8 layout threads, so the main
line's files take no part. The testbench is that of bd0425f, so the verdict was
expected to be that of run F10, and it is:

::

    FAIL  mutants      1 of 2 items passed, 2658 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 6 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL tororo_cpt (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels

The mutant check caught 23 of 30 and 19 of 20 in control logic, with the
survivors of run F10. The lock check read no lock, because the extracted tree lies
inside the build folder and the sign-off command looks for the lock beside the
project's root, so run F11 passes one check fewer than run F10 (as run F6 did for
release 1.1). The project's own checks after the verdict passed: the views agree
and the swapped pair was refused, and the pin-access trial routed all 333 pins
with the LEF without its design rule width refused (775 violations).

The rebuilt files were compared with those of run F10 by SHA-256. The
synthesized netlist, the final DEF and the final netlist are byte for byte equal,
and so are all views (LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan chains
and the Vt-mix report). The GDS files differ only in the dates of their 262
library and structure headers: read record by record with those dates left out,
both hold the same 13,131,113 records. Of the 122 figures of the sign-off report,
121 equal those of run F10. The other is the bench's simulation time (12.8 s
against 9.0 s).

===========================  ==========================  =========================
File                         Run F10                     Run F11
===========================  ==========================  =========================
Synthesized netlist          151e1f97...                 equal
Final DEF                    46d41d93...                 equal
Final netlist                9fd3da2d...                 equal
GDS                          97ff71a0...                 cbd2115a..., equal but
                                                         the header dates
===========================  ==========================  =========================

The target took 59 minutes 10 seconds, against 32 minutes 32 seconds in run F10,
because three testbench builds and proof jobs ran beside it.
