.. ============================================================================
.. r09_release_1_0.rst : release sign-off run of release 1.0
.. ============================================================================

=====================================
Run F4: release sign-off of 1.0
=====================================

``make signoff SIGNOFF_FLAGS=--release`` rebuilt commit 10d358b in a fresh clone
from an empty build folder, at four layout threads as in run F3. The release
option applies the release bars, under which nothing may stay open and the
figures are compared with ``runs/signoff.csv``. The record had been renewed at
that commit by ``signoff run --only bench,placement,goals --record`` on the
layout of run F3, because the update goal now takes the worst span over every
bench run (2,472 against 648). The lines of the verdict were these:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 257 s
    PASS  lvs          7 of 7 items passed, 317 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 885 s
    PASS  gatesim      24 of 24 items passed, 898 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 9 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals include the outline of the locked limits, ``die_area_um2`` at most
39,000 um2, which read 38,999 um2. The project's own checks passed beside the
command: the clock report at three corners in both modes, the scan shift through
all sixteen chains with chain 7 broken on purpose caught alone, the four-state
run of the routed netlist with its run without reset caught, the Vt mix before
and after recovery, utilization 57.5%, and the views with their check, which
refused the SS view given as the FF view. The whole target took 23 minutes 50
seconds.

The synthesized netlist and the final DEF of run F4 are byte for byte those of
run F3, so the layout repeated exactly, and the layout picture stands. The
figures that moved come from the testbench, and are compared in the next table.

==================================  ========================  ========================
Figure                              F3 (21e4769)              F4 (10d358b)
==================================  ========================  ========================
Bench runs                          11                        12 (timeline added)
Worst update span, all runs         162 (workload only)       618 (config_reset)
Update bound, cycles x multipliers  648                       2,472
Mutants caught, all / control       26 of 30 / 18 of 20       27 of 30 / 18 of 20
Gate simulation items               22                        24
RTL simulation time, all runs       2.78 s                    3.31 s
Checks passed                       29 (record not compared)  30 (record compared)
==================================  ========================  ========================

Every other figure equals that of run F3: setup slack +11.0 ps at SS (func) and
+357.8 ps (shift), hold +11.8 ps at FF, 51.4 mW at the workload, 0.20% static
drop, 55,099 synthesized and 60,379 placed cells, 0 router and 0 deck
violations. The deck again ran on 83 of the die's 414 windows and set aside
158,550 markers in 14 rules that stock blocks break too. The checks named not
applicable in the verdict line had nothing to judge: the configuration freezes
nothing, the kit has no antenna rules, no rebuilt view is listed and no macro is
a hardened block.
