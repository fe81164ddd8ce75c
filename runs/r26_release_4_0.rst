.. ============================================================================
.. r26_release_4_0.rst : sign-off, area account and release run of release 4.0
.. ============================================================================

==============================================
Runs C2, F20 and F21: release 4.0 signed off
==============================================

Release 4.0 lays the RTL of the measurement store (runs record r25, commit
54e41bd) into release 3.0's outline of 170.046 × 211.680 um with release 3.0's
floorplan, pins, channels, placement density and flow settings. The layout
scripts, the constraints and the pin list are those of release 3.0, and only the
synthesized netlist is new (72,382 cells against 69,325). The four intake goals
were met in the function checks of run B3, so ``signoff/pending`` is empty from
commit c27bb21 on.

1. Sign-off run
===============

Run F20 was ``make signoff SIGNOFF_FLAGS=--record`` on the main line at commit
c27bb21, at 8 layout threads, in F20_TIME. Make found the layout of the same RTL
and settings up to date and reused it. The run reported these lines, among
others:

::

    F20_VERDICT

F20_NOTES

The figures of run F20 are given in the next table beside those of release
3.0's record run F17, which equal those of its release run F18.

F20_TABLE

2. Area account before and after
================================

Run C2 was ``make area-account`` on the stage databases of run F20's layout, in
56 seconds. Both of its sum checks were exact in database units, and its DEF
check found the 160,525 components of the final DEF with the masters of the
final database. The standard-cell area of the final stage is given in the next
table by the step that added it, beside release 3.0's account of run F17 (runs
record r24, section 3), in cells and um².

=========================================  =====================  =====================
Step                                       Release 3.0 (F17)      Release 4.0 (F20)
=========================================  =====================  =====================
Synthesis                                  68,135  10,428.8       70,501  10,581.1
Floorplan (scan swap, timing repair)       83  1,202.4            111  1,154.7
Taps and row ends                          3,142  91.6            3,142  91.6
Global placement (port buffers, repair)    3,923  340.3           3,716  270.6
Placement repair                           383  17.2              139  6.4
Setup repair after detailed placement      468  51.3              457  57.0
Clock tree, timing and hold repair         2,017  256.1           2,912  379.4
Repair at global routing                   1,356  110.2           948  73.6
Fill and decap                             78,668  8,010.6        78,594  7,894.2
Vt recovery (swaps of equal width)         12,811 swaps  0.0      12,298 swaps  0.0
Total                                      158,175  20,508.5      160,520  20,508.5
=========================================  =====================  =====================

Cells count under a step only where the step added them, and the area includes
the change of the cells that the step resized. The design area is given in the
next table.

=============================================  ===================  ===================
Area (um²)                                     Release 3.0 (F17)    Release 4.0 (F20)
=============================================  ===================  ===================
Die                                            35,995.3             35,995.3
Core                                           34,364.9             34,364.9
Rows                                           20,508.5             20,508.5
Macros                                         11,874.2             11,874.2
Cells without taps and fill, placed / routed   12,118.9 / 12,406.3  12,209.5 / 12,522.7
Taps and row-end cells                         91.6                 91.6
Fill and decap                                 8,010.6              7,894.2
Cells, taps and macros over the core, routed   70.92%               71.26%
Cells and taps over the rows, routed           60.94%               61.51%
=============================================  ===================  ===================

The routed standard cells grew by 116.4 um² (0.9%) and took that much from the
fill and decap. Synthesis added 152.3 um² more to the final stage than in
release 3.0 (232.0 um² more in the synthesized netlist, of which repair later
removed or rebuilt part), and the scan swap 49.0 um² less, because release 4.0
has 15,821 flops against 16,493. Global placement, placement repair and the
repair at global routing added 117.1 um² less than in release 3.0, and the
timing and hold repair after the clock tree 123.3 um² more, most of it as
rebuilt logic (114.3 um²) and upsizing (77.9 um²). The paths that this repair served were not traced. The
placed design fills 70.35% of the core, within the floorplan check's window of
68 to 73%.

The standard cells of each unit are given in the next table. Release 3.0's
synthesized netlist is release 2.1's, so its column is that of run C1 (runs
record r22, section 3). Release 3.0's routed layout was accounted by step only,
so the routed column of release 2.1 (run C1, in the larger outline of release
2.1) is given as the nearest measured figure. The memory wrappers are counted
without their macros.

==============================  ==================  ==================  ==================  ==================
Unit (cells, um²)               Synthesized,        Synthesized,        Routed, release     Routed, release
                                release 3.0         release 4.0 (F20)   2.1 (C1)            4.0 (F20)
==============================  ==================  ==================  ==================  ==================
u_pilot                         26,228  4,186.5     19,974  3,021.5     25,808  4,675.6     19,480  3,288.8
u_kalman, with u_store          23,132  3,420.7     32,306  4,806.8     22,487  3,714.8     31,334  5,222.4
u_smoother                      1,761  259.1        1,765  258.8        1,734  290.7        1,735  289.7
u_coefgen                       5,954  917.5        5,643  905.2        5,852  1,014.3      5,509  999.0
u_rotator                       9,674  1,415.2      9,769  1,410.3      9,541  1,534.1      9,615  1,524.6
u_control without the ring      698  122.5          696  122.4          702  149.2          703  149.3
u_control.u_ring                1,025  177.3        1,026  177.0        1,022  206.6        1,022  205.8
Memory wrappers (five)          138  6.8            424  30.3           489  23.6           534  35.9
Top level                       715  39.3           779  44.6           103,350  11,836.2   90,588  8,792.9
Sum                             69,325  10,544.9    72,382  10,776.9    170,985  23,445.1   160,520  20,508.5
==============================  ==================  ==================  ==================  ==================

The estimator lost 1,165.0 um² in synthesis and 1,386.7 um² routed, and the
engine with the store gained 1,386.1 um² in synthesis and 1,507.6 um² routed
against release 2.1's layout. The forward-bank and state-memory wrappers hold
the pin-edge registers of the stored fields and their bank selects (runs record
r25, section 2). The routed top level holds the fill, decap, taps and the repair
buffers, which are named at the top level whatever unit they serve, so its
change follows the fill.

3. Placement of the CORDIC units
================================

The CORDIC units were not fenced. Their positions were measured on the final
DEF of run F20 from the origins of the cells whose instance names begin with
``u_kalman.u_store.g_unit``, against the rest of the store, the rest of the
engine and the estimator. The next table gives the 10th to 90th percentile of
each group's cell origins and their mean.

===========================  =======  ================  ================  ==============
Group                        Cells    x (um)            y (um)            Mean (um)
===========================  =======  ================  ================  ==============
CORDIC units (three)         3,839    46.3 to 69.0      38.9 to 71.3      56.3, 54.2
Rest of the store            4,220    49.0 to 79.7      61.8 to 117.5     65.9, 92.2
Rest of the engine           23,275   77.2 to 123.9     51.0 to 148.2     102.5, 95.2
Estimator                    19,480   47.5 to 101.5     125.5 to 201.7    71.7, 168.3
===========================  =======  ================  ================  ==============

The west column's pin-edge channel lies at x = 35.4 to 41.4 um and the east
column's at x = 128.6 to 134.6 um. The CORDIC units therefore lie between the
columns on the west side of the central region, south-west of the engine and
beside the rest of the store, which reaches north toward the estimator. The
paths from the banks of both columns to the units met timing without a region
of their own (section 1).

4. Release run
==============

F21_SECTION

5. Not checked
==============

F20_NOT_CHECKED
