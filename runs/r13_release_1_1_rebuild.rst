.. ============================================================================
.. r13_release_1_1_rebuild.rst : release 1.1 rebuilt from its commit
.. ============================================================================

=========================================
Run F6: release 1.1 rebuilt from history
=========================================

Once the main line had taken release 1.1's patches and dropped the first ECO's
files, ``make release-signoff RELEASE=1.1 FLOW_THREADS=4`` was run in a fresh
clone of the main line at commit a4f673a, from an empty build folder. The target
extracts commit b1a2730 from the repository's history into
``build/release-1.1`` with ``git archive`` and runs that commit's own ``make
signoff SIGNOFF_FLAGS=--release`` there, so the main line's files take no part.
It builds release 1.0, judges it, runs the ECO stage on its final database and
judges the ECO, with the project's own checks beside each. The verdicts were
these:

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 11 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tororo_cpt_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

    signoff: release 1.0 exit 0, ECO 1 exit 0

The lock check read no lock. The extracted tree lies inside the build folder, and
the sign-off command looks for the lock in a folder beside the project's root,
where there is none, so it reported the check as not applicable, compared
nothing, in both configurations (the verdict lines above name it). In run F5 the lock
was compared and passed, so run F6 passes one check fewer in each. Every other
check ran and passed as in run F5, and so did the project's own checks (clock
report, scan shift with the broken chain caught, four-state netlist with the run
without reset caught, Vt mix, utilization, views with the swapped views refused,
and the pin-access trial with the LEF without its design rule width refused).

The rebuilt files were compared with those of run F5. The synthesized netlists
and final DEFs of release 1.0 and of the ECO are byte for byte equal, and so are
all views of both (LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan chains and
the Vt-mix report). The GDS files differ only in the dates of their library and
structure headers: read record by record with those dates left out, both GDS
files are equal. All figures of both sign-off reports equal those of run F5 but
the simulation time of the bench, as the next table shows.

==================================  ===================  ===================
Figure                              Release 1.0          Release 1.1
==================================  ===================  ===================
Setup slack, SS, func (ps)          +11.006              +11.090
Hold slack, FF (ps)                 +11.75               +11.77
Power at the workload (mW)          51.420               51.420
Synthesized cells                   55,099               55,537
Update bound                        2,472                12,524
Wire length (um)                    409,455              409,504
Figures equal to run F5             100 of 101           105 of 106
Differing figure                    rtl_simulation_s     rtl_simulation_s
==================================  ===================  ===================

The target took 58 minutes 53 seconds, against 41 minutes 50 seconds in run F5,
because CI and testbench work ran beside it. Release 1.0 was not rebuilt alone
(``RELEASE=1.0``); its layout is the first half of this run and came out as in
runs F4 and F5.
