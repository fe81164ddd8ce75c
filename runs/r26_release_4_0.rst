.. ============================================================================
.. r26_release_4_0.rst : sign-off, area account and release run of release 4.0
.. ============================================================================

==============================================
Runs C2, F20 and F21: release 4.0 signed off
==============================================

Release 4.0 lays the RTL of the measurement store (runs record
r25_release_4_0_rtl, commit 54e41bd) into release 3.0's outline of 170.046 ×
211.680 um with release 3.0's floorplan, pins, channels, placement density and
flow settings. The layout scripts, the constraints and the pin list are those of
release 3.0, and only the synthesized netlist is new (72,382 cells against
69,325). The four intake goals were met in the function checks of run B3, so
``signoff/pending`` is empty from commit c27bb21 on.

1. Sign-off run
===============

Run F20 was ``make signoff SIGNOFF_FLAGS=--record`` on the main line at commit
c27bb21 with ``signoff/pending`` empty, at 8 layout threads, in 25 minutes 56
seconds. Make found the layout up to date and reused it, since ``make final``
had made it from the same RTL and settings just before (10 minutes 3 seconds at
8 threads). The run reported these lines, among others:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  slack        36 of 36 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 411 s
    PASS  bench        16 of 16 items passed, 632 s
    PASS  coverage     3 of 3 items passed, 904 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  mutants      2 of 2 items passed, 1404 s
    PASS  gatesim      24 of 24 items passed, 1413 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals check read the four intake goals as met (lowest intake 2,000,
short-heavy 2,000 and mixed behind a pilot-less symbol 1,997 elements a
kilocycle, against at least 1,990, and 4 cycles a three-beat group against at
most 4), the update bound at 3,262 × 4 = 13,048 against 15,360 and the die at
35,995 um² against 36,000 um². With ``--record`` the record check compares
nothing, so it is not applicable in run F20.

Every project check beside the command passed. The clock report ran at three
corners in both modes. The scan shift passed through all sixteen chains and
caught chain 7 broken on purpose alone. The four-state run of the routed netlist
found ``pilot_tready``, ``slot_tready``, ``comb_tvalid`` and ``ring_out_valid``
known throughout, and its run without reset was caught. The Vt-mix report and
the utilization report (71.3%) were written, the views agreed and the SS model
given as the FF model was refused, and the pin access trial routed all 333 pins
of the LEF and refused its copy without the design rule width (1,093
violations). The figures of run F20 are given in the next table beside those of
release 3.0's record run F17, which equal those of its release run F18.

=============================================  ===================  ===================
Figure                                         F17 (release 3.0)    F20 (release 4.0)
=============================================  ===================  ===================
Synthesized cells, registers                   69,325, 16,493       72,382, 15,821
Placed cells                                   76,365               78,784
Utilization (cells, taps and macros)           70.9%                71.3%
Standard cells, without taps and fill          12,406.3 um²         12,522.7 um²
Setup slack at SS, func / shift                +13.5 / +402.8 ps    +11.6 / +345.1 ps
Hold slack at FF                               +12.1 ps             +12.5 ps
Port registers against the mean arrival        18.7 ps              9.9 ps
Clock insertion at SS, skew                    402 ps, 56 ps        433 ps, 46 ps
Static IR drop, VDD and VSS                    0.20%, 0.19%         0.20%, 0.19%
Power at the workload (memories)               50.7 mW (33.3 mW)    53.1 mW (33.3 mW)
TT leakage of standard cells, before / after   78.3 / 35.5 uW       90.1 / 45.2 uW
Vt mix after recovery (SLVT, LVT, RVT)         3.1%, 12.4%, 84.5%   4.5%, 12.2%, 83.4%
Wire length                                    516,994 um           520,409 um
Timed endpoints                                67,910               65,614
DRC (router, deck)                             0, 0                 0, 0
Line and branch coverage                       99.8%, 99.0%         99.7%, 99.0%
Mutants caught, all / control                  28 of 30, 19 of 20   29 of 30, 17 of 20
Update bound (worst judged span × N)           3,140 × 4            3,262 × 4
Serial span of the timeline run                40,056 cycles        39,455 cycles
=============================================  ===================  ===================

The port-register figure is the project's clock report, the largest distance of
a port register's arrival from the mean of its clock's registers. The sign-off
command's own port skew of run F20 is 13.0 ps. In the clock report of run F20
the ``clk`` registers arrive at 434.0 ps on average at SS (420.1 to 466.6 ps),
and those of ``ring_clk`` at 250.9 ps (247.1 to 253.5 ps), 68 ps earlier than in
release 3.0.

The cells leak 9.7 uW more after the Vt recovery than in release 3.0, and 11.8
uW more before it. The flow's own timing read 13.3 ps of setup slack before the
recovery and 10.0 ps after it, and 3,508 cells stay SLVT against 2,354. Power at
the workload rose by 2.5 mW, all of it outside the memories, whose estimate is
unchanged. The causes of both rises were not traced by unit. Every path met
setup, those of the store's new read and write registers included, with the
CORDIC units and the store placed without a region (section 4). The bench,
coverage and mutant figures equal those of run B3, and the mutant check left
mutants 16, 97, 101 and 109 alive (runs record r25_release_4_0_rtl, section 3).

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
rebuilt logic (114.3 um²) and upsizing (77.9 um²). The paths that this repair
served were not traced. The placed design fills 70.35% of the core, within the
floorplan check's window of 68 to 73%.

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

3. Global routing
=================

Global routing of run F20's layout was judged with ``make region-density`` on
its ``5_1_grt`` database after the run. The regions' densities are given in the
next table beside those of run G7, the global route of the first integration
(runs record r25, section 4).

===============================================  ===============  ===============
Region                                           Run G7           Run F20
===============================================  ===============  ===============
South band, west of the coefficient memory       65.6%, 0         62.0%, 0
Coefficient memory, halo and channel             18.2%, 0         15.1%, 0
South band, east of the coefficient memory       64.9%, 0         61.5%, 0
West column halo and channel                     7.6%, 0          10.4%, 0
East column halo and channel                     9.4%, 0          8.0%, 0
Central region                                   65.7%, 0         64.0%, 1
===============================================  ===============  ===============

Each entry gives the cell density and the overflow in tracks. In run F20 the
global router's last pass left one GCell edge of the central region one track
over its adjusted capacity, with free tracks on the edge (``GRT-9010 1 gcell
edges exceed the adjusted capacity by 1 tracks; all have free tracks``), and the
detailed router routed it with no violation. The layout was not made again for
it, so release 4.0 misses the plan's judgement of no overflow in any region by
this one track, and the edge was not traced to the nets that cross it.

4. Placement of the CORDIC units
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

5. Pins against release 3.0
===========================

The pin list, the scripts of the floorplan and the pins, and the constraints are
unchanged since release 3.0's commit b656efc. The pin check
(``scripts/check_pins.py`` with ``flow/pins.tsv``), run by hand on the final DEF
of run F20, found all 333 pins at their computed places, with every range and
every group's first and last pin as on release 3.0 (integration notes, section
8). The LEF of run F20 agrees with its final DEF at every signal pin, in layer
and centre. Its pin groups have the counts, edges, layer split, first and last
pin centres and pin sizes that the integration notes give for the LEF of run F17
(sections 2 and 3), with the same 255, 40, 249 and 39 obstruction rectangles on
M4 to M7 and the same 15 VDD and 16 VSS straps on M9. Release 3.0's LEF itself
was not at hand, so the two LEF files were not compared. The PINS section of
run F20's final DEF was compared once, pin by pin, with that of release 3.0's
placed DEF (commit b656efc built to global placement in a clone): all 333
signal pins have the same layer, shape, position and orientation. The
comparison's script was not kept.

6. Release run
==============

Run F21 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of the release commit e497331 beside the lock, with an empty build folder
and 8 layout threads, in 32 minutes 20 seconds. Its verdict was this:

::

    PASS  bench        16 of 16 items passed, 704 s
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1317 s
    PASS  ir           2 of 2 items passed, 1322 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project check beside it passed, as in run F20. Of the report's 122
figures, 121 equal those of run F20, and the other is the RTL simulation time
(15.1 s against 15.2 s). The synthesized netlist, the final DEF, netlist and
SPEF and every view of run F21 equal run F20's by SHA-256. The GDS files differ
only in the dates of their 277 library and structure headers and are equal
record by record otherwise (13,107,568 records), so every figure of this record
holds for the release run. ``make release-signoff RELEASE=4.0`` has not been
run.

7. Rebuild of the release
=========================

Run F22 was ``make release-signoff RELEASE=4.0`` on the main line at commit
c29b3f4, which extracts the release commit e497331 into
``build/release-4.0`` and runs its own ``make signoff`` there with the release
bars at 8 layout threads, in 33 minutes 10 seconds, with a CI run beside it for
its first 20 minutes. It ended this way:

::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check reads no lock in the extracted tree and is not applicable there,
as in the rebuilds of the earlier releases. Every project check beside it
passed. Its synthesized netlist, final DEF, final netlist, SPEF, LEF, Liberty
views at SS and FF and SDC equal run F21's by SHA-256, and its GDS equals run
F21's record by record apart from the 277 date records.

8. Not checked
==============

The DRC deck ran on 80 of the die's 396 windows and left 149,688 markers of 15
stock rules unjudged, and the memories were checked as their LEF pins only.
Among the unjudged markers are 11 of GATE.S.1 at one cell abutment at x = 117.6
um, y = 46.2 to 46.5 um, which were not traced to their cause, as release 3.0's
11 at x = 133.7 um were not. The ``rtl`` check rests 789 of its 48,707 compare
points on 20,000 random cycles. The static drop is taken with the block fed on
all of its M9 strap pins. The causes of the higher leakage and power and of the
larger repair after the clock tree were not traced by path or unit, and release
3.0's routed layout was not accounted by unit. The CORDIC units' positions are
percentiles of cell origins, and no path from a bank to a unit was reported on
its own.
