.. ============================================================================
.. r12_release_1_1.rst : release sign-off run of release 1.1
.. ============================================================================

=====================================
Run F5: release sign-off of 1.1
=====================================

``make signoff SIGNOFF_FLAGS=--release`` rebuilt commit b1a2730 in a fresh clone
from an empty build folder, at four layout threads. The target builds release
1.0 and judges it with ``signoff/tororo_cpt.toml``, then synthesizes the patched
RTL, runs the ECO stage on release 1.0's final database and judges the result
with ``signoff/tororo_cpt_eco1.toml``, each with the project's own checks beside
it. The record of both configurations had been written beforehand (runs E2 and
the bench renewal of record r10_eco1). The verdicts were these:

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 9 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       6 of 6 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  drc          3 of 3 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 960 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 5 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tororo_cpt_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    signoff: release 1.0 exit 0, ECO 1 exit 0

The whole target took 41 minutes 50 seconds. The synthesized netlist and the
final DEF of release 1.0 came out byte for byte those of run F4, and the ECO's
final DEF byte for byte that of runs E1 and E2, so both layouts repeated
exactly. For each release the project's own checks passed: the clock report at
three corners in both modes, the scan shift through all sixteen chains with
chain 7 broken on purpose caught alone, the four-state run of the routed netlist
with its run without reset caught, the Vt mix against the limits, utilization
57.5%, the views with their check (the SS view given as the FF view refused),
and the pin-access trial of the LEF (every pin reached, and the LEF without its
design rule width refused).

The figures of the two releases are compared in the next table.

==================================  ========================  ========================
Figure                              Release 1.0               Release 1.1
==================================  ========================  ========================
Setup slack, SS, func / shift (ps)  +11.0 / +357.8            +11.1 / +357.9
Hold slack, FF (ps)                 +11.8                     +11.8
Placed cells, without taps          60,379                    60,380
Synthesized cells                   55,099                    55,537 (patched RTL, for
                                                              the equivalence proof)
Frozen figures                      none                      1 added, 0 removed,
                                                              0 moved, 3 nets rerouted
Power at the workload (mW)          51.42                     51.42
Static drop per rail                0.20%                     0.20%
Router and deck violations          0 and 0                   0 and 0
Worst judged update span (cycles)   618                       3,131
Update bound (cycles x 4)           2,472                     12,524
Mutants, all / control              27 of 30 / 18 of 20       27 of 30 / 18 of 20
Line and branch coverage            99.3% / 97.5%             99.3% / 97.5%
RTL simulation time, all runs       2.32 s                    5.97 s
Checks passed                       30                        31 (frozen added)
==================================  ========================  ========================

The worst update span of release 1.1 comes from case rc20_strobe_spacing, five
pilot-less symbols 10 cycles apart, which the patched bench judges under the
spacing rule of the interface datasheet (section 3.5). Release 1.0's bench
judges spans only behind at most one queued pilot-less sweep.

The deck again ran on 83 of the die's 414 windows and set aside the markers of
the 14 rules that stock blocks break too. The checks named not applicable had
nothing to judge: the kit has no antenna rules, no view is listed for
``rebuilt``, the block has no hardened partition, and release 1.0 freezes
nothing.
