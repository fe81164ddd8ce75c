.. ============================================================================
.. r05_signoff_pass.rst : whole sign-off run of the frozen RTL
.. ============================================================================

================================================
Run F2: whole sign-off run of the frozen RTL
================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt commit c9eeeb0 from a clean
checkout: the RTL frozen at commit c692fad, the outline fixed at 172.692 x
216.000 um, and the bench that answers the mutant survivors. The command's
verdict was SIGNOFF PASS, and its figures were written to ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed, 438 s
    PASS  lvs          7 of 7 items passed, 473 s
    PASS  gatesim      22 of 22 items passed, 1047 s
    PASS  rtl          7 of 7 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 1167 s
    PASS  routing      6 of 6 items passed, 1204 s
    PASS  mutants      2 of 2 items passed, 1218 s
    PASS  ir           2 of 2 items passed, 1297 s
    PASS  clocks       16 of 16 items passed, 1483 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tororo_cpt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made in a clone outside the project's own folder, and the lock was
not compared in that clone, so the verdict line lists the check as not applicable
(its own line is left out above). The lock was compared in the project's own
checkout by ``signoff lock``, which passed, and again in run F3. The faults were
added in a later commit and pass on their own (``--only faults``, 2 of 2). The
main figures against run F1 are listed in the next table.

==================================  ==========================  ==========================
Figure                              F1 (793d9a6)                F2 (c9eeeb0)
==================================  ==========================  ==========================
Setup slack, func, SS / TT / FF     +16.8 / +143.9 / +214.5 ps  +27.2 / +143.9 / +205.1 ps
Hold slack, func, SS / TT / FF      +28.1 / +18.2 / +9.9 ps     +32.9 / +23.4 / +11.8 ps
Setup slack, shift, SS              +390.2 ps                   +357.8 ps
Clock skew, latency at SS           36.5, 417.8 ps              33.4, 443.2 ps
Port registers off the mean         13.5 ps                     20.4 ps
Synthesized, placed cells           57,295, 62,016              55,099, 60,379
Cell area, macro area               9,715, 11,874 um2           9,471, 11,874 um2
Core, utilization                   173.88 x 218.16 um, 57.2%   172.69 x 216.00 um, 57.5%
Router and deck violations          0, 0                        0, 0
Static IR drop                      0.20%                       0.20% (1.37 mV)
Power at the workload               51.6 mW                     51.6 mW (33.3 in memories)
Vt by instance                      11.9 / 17.2 / 70.9%         11.5 / 16.9 / 71.6%
TT leakage, standard cells          70.4 uW                     65.9 uW
Mutants caught                      24 of 30, 14 of 20          26 of 30, 18 of 20
Lines, branches covered             98.9%, 96.4%                99.3%, 97.5%
==================================  ==========================  ==========================

Vt shares are SLVT, LVT and RVT by instance of standard cells, from the project's
Vt-mix report on the final DEF, which also gives the TT leakage; memory leakage
(644.5 uW) rests on typical-only views and is an estimate. The own checks
passed: the clock report at three corners in both modes, the scan shift through
all sixteen chains (chain 7 broken on purpose was caught alone), the four-state
run of the routed netlist (its run without reset was caught), and the hand-off
views, which agree on 333 signal pins with FF clock-to-output of 165 to 364 ps
against 327 to 693 ps at SS.

The mutant figure sits exactly on its bar of 26. Survivors 2, 3, 12 and 29 and
control survivors 95 and 106 change nothing that the ports show under the
interface datasheet's rules, by reasoning that was not proved; they stay listed
as weaknesses of the bench. The static drop is measured with the block fed on
all its M9 strap pins and leaves out the chip's own grid.
