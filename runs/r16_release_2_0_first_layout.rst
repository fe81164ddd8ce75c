.. ============================================================================
.. r16_release_2_0_first_layout.rst : first layout of the release 2.0 estimator
.. ============================================================================

========================================================
Runs P6 and F7: first synthesis and layout of release 2.0
========================================================

Runs P6 and F7 took the main line with the release 2.0 pilot phase estimator
(commit f8c801f) through synthesis, placement and the full layout in the frozen
outline of release 1.0, with the flow's settings unchanged. Run P6 stopped at
detailed placement (``make place``), and run F7 continued to GDS (``make final``)
and then ran ``make signoff`` on 8 threads. Run F7 carries commit 8c4802c on top,
which changes only the Vt recovery (section 3).

1. Synthesis
============

Synthesis gave 71,369 cells, 16,101 registers and 22,213 um2 of cells and
macros, and estimated the 889 ps clock met with 2 ps to spare (FLOW-040). The
estimator took 25,131 cells and 6,822 registers, 12,793 cells more than the
12,338 of release 1.1 (run F3). The specification had estimated 8,000 to 10,000
more (section 3.1, design review item T3), so the addition came out 28% above
the top of the estimate. The parts of the estimator are given in the next table,
counted by the first level of the instance names below ``u_pilot``.

==========================================  =========  ===================
Part                                        Cells      Register bits
==========================================  =========  ===================
Measurement back end (3 CORDIC units, FIFO)  9,679      3,653
Beat queue (24 entries)                     5,851      1,934
Correlation with both generators            4,850      571
Descriptor queue (3 groups) and c_init      2,466      666
Group classifier                            962        258
Port slice, status, head sequencer          259        120
Glue at the estimator's own level           1,064      (in the parts)
Total                                       25,131     6,822 kept
==========================================  =========  ===================

The 32-entry FIFO alone took 5,056 cells, and each CORDIC unit with its input
register about 1,270. The beat queue took more than the estimate because each
entry holds the beat's marks beside its 72 bits of data and keep, and because
the head's marks are registered from the entry the pointer moves to. The other
units took 46,238 cells, against 42,761 in run F3. None of them changed, and
synthesis spent the difference on timing, most of it in the Kalman engine
(25,110 cells against 23,106).

2. Placement
============

Detailed placement reached 64.4% utilization of the core (cells, taps and
macros), against the 62 to 64% estimated, and global placement ended at an
overflow of 0.099. Placed timing at SS, with scan flops, clock gates, the 5%
derate and 27 ps of uncertainty and ideal clocks, was +20.9 ps in the ``func``
constraints, and hold at FF read -7.5 ps at the memories' inputs before the
clock tree, as in every earlier run. The worst placed paths were in the rotator
lanes and the Kalman multipliers, not in the estimator.

The estimator was not fenced. The next table gives where its cells were placed
in run F7, in three bands of the core's height.

==========================  ============  ============  ============
Part                        South band    Centre        North
==========================  ============  ============  ============
Beat queue                  5,822         6             0
Measurement back end        4,960         4,588         0
Correlation and generators  1,703         237           2,761
Descriptor queue            0             1,754         696
Group classifier            0             960           0
==========================  ============  ============  ============

The queue sits beside the west pilot pins in the south band, and the back end
runs from there up the central region toward the Kalman engine. The generators
and the c_init product were drawn north, toward the state memory's read data,
which feeds the descriptor queue from the east column. The estimator thus lies
between the pilot pins and the state memory's read path, and no macro position,
halo or keep-out was changed. Global routing ended with no overflow (52 tracks
on 51 edges after the first repair pass, 1 after the third, none at the end).

3. Vt recovery
==============

The routed database had +15.3 ps of setup at SS and +11.8 ps of hold at FF by
the flow's own timing, and no slew or capacitance violation. The Vt recovery
then moved 4,938 SLVT cells to LVT and 8,087 LVT cells to RVT and held its
margins, but one net came out over its slew limit, and the recovery failed on
its own check:

::

    Slew violations                             0          1
    FAIL slew or capacitance violations rose

The swap test of a batch reads only slack, so a slower driver on a long net can
break a slew limit unseen. Commit 8c4802c adds a step after the swap passes: the
driver of each new slew violation goes back toward its original Vt until no more
violations stand than before. In run F7 it returned one driver, and the
recovery passed with 1.4% SLVT, 12.5% LVT and 86.2% RVT.

4. Sign-off
===========

``make signoff`` on the layout of run F7 gave ``SIGNOFF FAIL``, with 25 checks
passed and four failed:

::

    FAIL  mutants      1 of 2 items passed
    FAIL  goals        8 of 10 items passed
    ERROR faults       1 of 2 items passed
    FAIL  record       14 of 27 items passed

The goals failed only on the two rows of ``signoff/pending``, because both intake
goals were met (2,000 and 1,911) and a row under which nothing fails must go. The
fault ``slot_tready_no_reset`` could not run, because the estimator's new
assertions fired in the four-state run before the core reset settled. Commit
e0d4748 disables them while the reset is unknown, as the Kalman engine's are.
The record failed because ``runs/signoff.csv`` still held the figures of run
B1. The mutants missed the bar at 23 of 30, with 18 of 20 in control logic. Five
survivors lie in the new estimator, and the locked cases reach none of them:

===========  =============================================  ===================================
Survivor     Mutant                                         Stimulus that no locked case holds
===========  =============================================  ===================================
2            place index compare of waiting symbol-ends     symbol-ends of pilot-less symbols
                                                            waiting at that place
5            PT-RS spacing code compared with bit 1 stuck   a descriptor with spacing code 3 in
                                                            a symbol without DM-RS
12           normalization shift constant                   a correlation sum wider than 24 bits
15           saturated accumulator value, bit 23            accumulator saturation
26           saturation flag of the sums stuck at 0         accumulator saturation
===========  =============================================  ===================================

Survivors 3 and 17 are the Kalman engine's survivors 3 and 12 of run B1. The
rest passed, among them the timing and the layout checks. The figures are given
in the next table.

======================================  ==================
Figure                                  Run F7
======================================  ==================
Setup slack, ``func``, SS               +14.8 ps
Setup slack, ``shift``, SS              +349.2 ps
Hold slack, FF                          +11.4 ps
Port skew                               27.0 ps
IR drop                                 0.20%
DRC (judged), router violations         0, 0
Power (``workload``)                    49.90 mW
Placed cells                            78,185
Utilization (project's script)          65.2%
Line and branch coverage                99.6%, 97.8%
======================================  ==================

The worst setup paths ran through a CORDIC unit's iteration, a Kalman
multiplier, a rotator lane and the correlation accumulators, each with about
+15 ps. The project's own checks passed beside the command: the clock report at
three corners in both modes, the scan shift through all sixteen chains (1,046
or 1,047 flops in each core chain, 400 in the ring chain) with chain 7 broken on
purpose caught alone, the four-state run of the routed netlist with its run
without reset caught, the Vt mix, the views with the swapped views refused, and
the pin access of the LEF with its wide-rule copy refused. The lock check read
nothing, because the run's checkout did not lie beside the locked files.
