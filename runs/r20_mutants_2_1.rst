.. ============================================================================
.. r20_mutants_2_1.rst : mutant check with the release 2.1 cases
.. ============================================================================

=====================================================
Runs B2 and F14: mutants of the release 2.1 testbench
=====================================================

1. Runs
=======

Release 2.0 missed the mutant bar at 23 of 30 (runs F9 and F10), because no
top-level case reached five mutants of the revised estimator. Release 2.1 keeps
the RTL of bd0425f, so the sign-off command draws the same 30 mutants over all
modules and the same 20 in control logic, and adds the corner cases at the end
of the strobes run and the saturation cases at the end of the reference run.
Run B2 ran ``signoff run signoff/tororo_cpt.toml --only
lock,design,bench,coverage,mutants`` on commit 6661251, the first with both sets
of cases, in 7 minutes 45 seconds:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        16 of 16 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 362 s
    FAIL  mutants      2 of 3 items passed, 463 s
            fail pending/*: nothing fails under the pending row tororo_cpt:mutants: remove the row

B2 caught 27 of 30 and 19 of 20. The bar was met, and the check failed only
because the pending row for the bar had become stale, so the row was removed.
Mutant 3 still survived, although the case re2_ends_trailing failed on the probe
patch ``tests/probes/mutant_f9_3.patch``. The sign-off command mutates the RTL as
Yosys reads it, where the loop over the 32 places of waiting symbol-ends in
``tororo_pilot_classify.sv`` is unrolled, and its mutant 3 inverts
``slice_valid`` in the position written to place 9 alone, while the patch
inverted it in every place. The corner cases used only the first places. The
command's own mutant bench, run with ``+signoff_mutant=3`` on the strobes run,
passed. re2_ends_trailing was then given 41 pilot-less symbol-ends, each parted
from the last by an accepted one-beat group, so that every place holds one with
a one-beat group behind it and place 9 also holds the last one, with no beat
behind it (commit ae67c35). The same mutant bench then failed with ``watchdog:
no transfer for 30000 cycles`` in re2_ends_trailing for seeds 1 to 3 and passed
without a mutant (top testbench README, section 12.4).

The release run F14, on the release commit e3fd7f7, ran the whole mutant check
again with the final cases and passed:

::

    PASS  mutants      2 of 2 items passed, 1616 s
            note: survivor 2 (all): rtl/tororo_kalman.sv:581: u_kalman.desc_pending[1] stuck at 0 ...
            note: survivor 18 (all): rtl/tororo_kalman_normalize.sv:19: u_kalman.entry_magnitude[7] stuck at 1 ...
            note: survivor 97 (control): rtl/tororo_ring.sv:286: u_control.u_ring.status_load inverted ...

It caught 28 of 30 over all modules and 19 of 20 in control logic, against bars
of 26 and 14. Run F12 (section 3 of runs record r21_release_2_1) had also caught
28, but the new case files of re2_ends_trailing were merged while its mutant
check ran, so its figure belongs to no single commit.

2. Former survivors
===================

The survivors of run F9 and the cases that catch them in run F14 are given in
the next table, with the first error that the sign-off command's run printed.

======  ============================  ==============================  =============================================
Mutant  Change                        Case that catches it            First error in run F14
======  ============================  ==============================  =============================================
3       ``slice_valid`` inverted in   re2_ends_trailing (strobes)     ``watchdog: no transfer for 30000 cycles``
        the position of place 9
5       ``ptrs_spacing`` bit 1 stuck  re3_ptrs_code3 (strobes)        ``output data 8000b6fa5c7b1b0a, expected
        at 0                                                          8000b49f5c0d1c78 (user 70 layer 0 symbol 2)``
12      normalizing shift constant    rs1_wide_sums (reference)       ``output data 1f61e361a3d494fd, expected
                                                                      dfae1b8d58876e0b (user 10 layer 0 symbol 2)``
15      clipped sum value, bit 0      rs2_clip_q (reference)          ``output data 26b51b67283eb4e2, expected
                                                                      26b11b6d2849b4e7 (user 1 layer 0 symbol 2)``
26      ``sum_saturated`` stuck at 0  rs2_clip_q (reference)          ``rs2_clip_q: PILOT_STATUS 0000, expected
        in the saturation flag                                        0040``
2       merge ignores                 none                            survives
        ``desc_pending[1]``
18      bit 7 forced in the           none                            survives
        magnitude normalizer
======  ============================  ==============================  =============================================

Mutant 18 is proved equivalent on the noise chain of one lane, and mutant 2 is
not equivalent at the Kalman engine's ports, because it starts a descriptor
merge two cycles earlier, which the interface datasheet leaves free, while a
separate proof shows that it keeps the descriptor port's rules (mutant proofs
README, sections 3 and 4). Control mutant 97, in the register ring, is survivor
95 of the earlier draws (runs record r11_eco_mutants).

3. Draw
=======

Every mutant of the draw is given in the next table, with the run that the
report's ``mutants/mutants.csv`` names for it in run F14. Run F13, the release run
of the first candidate commit 96754e3, gave the same verdict for every mutant.

======  =======  ========  ============  ============================================
Mutant  Draw     Verdict   Caught by     Place
======  =======  ========  ============  ============================================
0       all      caught    reset_random  tororo_ring.sv:251
1       all      caught    reset_random  tororo_coefgen.sv:232
2       all      survived                tororo_kalman.sv:581
3       all      caught    strobes       tororo_pilot_classify.sv:337
4       all      caught    config_reset  tororo_pilot_fifo.sv:82
5       all      caught    strobes       tororo_pilot_descriptor.sv:220
6       all      caught    reset_random  tororo_pilot_cordic.sv:140
7       all      caught    reset_random  tororo_pilot_status.sv:44
8       all      caught    reset_random  tororo_rotator.sv:261
9       all      caught    reset_random  tororo_pilot_gold.sv:63
10      all      caught    reset_random  tororo_pilot_queue.sv:141
11      all      caught    back_to_back  tororo_coef_bank.sv:122
12      all      caught    reference     tororo_pilot_measure.sv:142
13      all      caught    reset_random  tororo_control.sv:92
14      all      caught    reset_random  tororo_smoother.sv:111
15      all      caught    reference     tororo_pilot_correlate.sv:367
16      all      caught    workload      tororo_rotator_lane.sv:84
17      all      caught    keep_busy     tororo_pilot_sequence.sv:172
18      all      survived                tororo_kalman_normalize.sv:19
19      all      caught    reset_random  lib/tororo_reset_sync.sv:22
20      all      caught    reset_random  lib/tororo_clock_gate.sv:12
21      all      caught    reset_random  tororo_kalman_multiplier.sv:31
22      all      caught    reset_random  lib/tororo_sync.sv:18
23      all      caught    reset_random  tororo_pilot_slice.sv:39
24      all      caught    reset_random  tororo_kalman_hold.sv:17
25      all      caught    reset_random  lib/tororo_ram_256x256.sv:14
26      all      caught    reference     tororo_pilot.sv:391
27      all      caught    reset_random  lib/tororo_ram_256x64.sv:14
28      all      caught    reset_random  u_kalman.tail_tag (memory write)
29      all      caught    reset_random  tororo_coefgen.sv:179
90      control  caught    back_to_back  tororo_coef_bank.sv:123
91      control  caught    reset_random  tororo_smoother.sv:74
92      control  caught    reset_random  tororo_pilot_cordic.sv:159
93      control  caught    reset_random  tororo_pilot_queue.sv:119
94      control  caught    reset_random  tororo_kalman_hold.sv:18
95      control  caught    reset_random  tororo_pilot_descriptor.sv:269
96      control  caught    reset_random  tororo_pilot_descriptor.sv:269
97      control  survived                tororo_ring.sv:286
98      control  caught    reset_random  tororo_kalman.sv:592
99      control  caught    reset_random  tororo_pilot_classify.sv:202
100     control  caught    reset_random  tororo_pilot_correlate.sv:300
101     control  caught    reset_random  tororo_pilot_measure.sv:105
102     control  caught    keep_busy     tororo_pilot_classify.sv:106
103     control  caught    reset_random  tororo_pilot_queue.sv:141
104     control  caught    reset_random  tororo_kalman.sv:420
105     control  caught    reset_random  tororo_control.sv:271
106     control  caught    reset_random  tororo_pilot_cordic.sv:74
107     control  caught    reset_random  tororo_kalman.sv:458
108     control  caught    reset_random  tororo_coef_bank.sv:105
109     control  caught    reset_random  tororo_pilot_descriptor.sv:317
======  =======  ========  ============  ============================================
