.. ============================================================================
.. r07_release_signoff.rst : whole sign-off run with Vt recovery
.. ============================================================================

=============================================
Run F3: whole sign-off run with Vt recovery
=============================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt commit 21e4769 in the project's
own checkout from an empty build folder, with the Vt recovery stage inside
``make final``. Every check that had something to judge passed, the lock and the
planted faults included, and the figures were recorded in ``runs/signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  gatesim      22 of 22 items passed, 935 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1311 s
    PASS  faults       2 of 2 items passed, 14 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The netlist and placement are those of run F2, since the RTL, synthesis and
flow up to routing did not change; the recovery swapped cells of one footprint
only. The figures that moved are compared below.

==================================  ========================  ========================
Figure                              F2 (no recovery)          F3 (recovered)
==================================  ========================  ========================
Setup slack, func, SS / TT / FF     +27.2 / +143.9 / +205.1   +11.0 / +133.5 / +200.1
Hold slack, func, SS / TT / FF      +32.9 / +23.4 / +11.8     +32.9 / +23.4 / +11.8
SLVT / LVT / RVT by instance        11.5 / 16.9 / 71.6%       3.1 / 13.8 / 83.1%
TT leakage, standard cells          65.9 uW                   28.7 uW
Leakage in sign-off's power         0.723 mW                  0.678 mW
Power at the workload               51.6 mW                   51.4 mW
==================================  ========================  ========================

The leakage before recovery is read from ``tororo_cpt_unrecovered.def``, which the
stage keeps, by the same Vt-mix report. The recovery held 10 ps of setup at SS as
its floor, and sign-off read 11.0 ps. Sign-off's leakage is at its default
power corner and includes the memories' typical-only estimate, which is why it
moves less than the standard cells' TT figure. The own checks passed as in F2:
clock report, scan shift with the broken chain caught, four-state run of the
routed netlist with the run without reset caught, utilization 57.5%, and the
hand-off views, which agree on 333 signal pins (FF clock-to-output 165 to 387
ps, SS 327 to 759 ps).
