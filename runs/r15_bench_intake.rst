.. ============================================================================
.. r15_bench_intake.rst : intake figures of the release 2.0 testbench
.. ============================================================================

==============================================
Run B1: intake figures on the main line's RTL
==============================================

The testbench that will judge release 2.0 measures the pilot intake in its
timeline run and prints the figures of the specification (section 6). Run B1 ran
it on the main line's RTL, whose pilot phase estimator is that of release 1.1, at
commit e5391e4: ``signoff run signoff/tororo_cpt.toml --only
lock,design,bench,coverage,mutants,goals --record``. Lock, design, bench,
coverage and mutants passed. The twelve runs took 7.8 s of simulation together
(``rtl_simulation_s``), against the budget of 40 s.

The two intake goals fail, as they must on this estimator, so the check is seen
to fail on a bad input. The goal lines of the report were these:

::

    fail bench_min_pilot_intake_milli: 1484 (at least 1900) [open: ...]
    fail bench_pilot_intake_uniform_milli: 1558 (at least 1990) [open: ...]

The goals check also reported ``die_area_um2`` as not measured, because the run
had no layout. Both intake goals stand in ``signoff/pending`` with these figures.

The figures of the run are given in the next table beside the values that the
specification expects of release 2.0. None of them but the two goals is judged.

==================================================  =============  ===============================
Figure                                              Run B1         Release 2.0, specified
==================================================  =============  ===============================
``pilot_intake_milli`` (lowest of the timeline run)  1,484          about 1,910, 1,900 at least
``pilot_intake_uniform_milli``                      1,558          2,000, 1,990 at least
``pilot_intake_mixed_milli``                        1,484          1,907 to 1,913
``pilot_short_group_cycles``                        25             about 8.8 (9 as printed)
``serial_span_max`` (cycles)                        43,976         about 40,140
``pilot_short_heavy_intake_milli``                  1,422          about 1,825 (a limitation)
``pilot_mixed_after_pilotless_intake_milli``        1,476          about 1,870 (a limitation)
``update_bound``                                    12,524         15,360 at most
==================================================  =============  ===============================

The uniform symbol took 16,817 cycles for 13,104 beats, as in release 1.1, and
the mixed symbol (case timeline_mixed, its 128 three-beat groups in the middle)
17,650 cycles. The serial span of the mixed symbol's data symbol was 43,976
cycles, 3,799 past the next strobe. The last two figures come from the pilotless
run, so that the locked minimum over the timeline run does not take them.

``--record`` wrote these bench figures into ``runs/signoff.csv``, and
``update_bound`` moved from release 1.0's 2,472 to the 12,524 of release 1.1,
whose strobe-spacing case the main line carries. The layout figures of the
record are release 1.0's and were not renewed, since the main line has not been
laid out.

The testbench was also run on copies of the RTL whose pilot port was slowed
(``pilot_tready`` low one cycle in three) or whose beat queue held 32 entries, and
every run passed on both. A copy whose queue never refuses a beat failed the
update bound in four runs and the 24-beat bound of rc23_late_beats_rewrite,
which are rules of the specification (testbench README, section 10). The run
times of those copies are in the testbench README and were not made with the
sign-off command.
