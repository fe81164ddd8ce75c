.. ============================================================================
.. r01_first_placement.rst : first placement of the integrated RTL
.. ============================================================================

==================================
Run P1: first placement at 889 ps
==================================

The integrated RTL of 14:08, with five Kalman multipliers, was synthesized to
57,520 cells and 12,914 registers and taken through the floorplan, grid, scan
swap, global and detailed placement at four threads in 61 s. The core came to
174.15 x 218.16 um from 56% of the cell and macro area, with a south band of
48.2 um and a central region of 91.7 um between the memory columns.

The worst setup path started at the pilot input port and ran through about 600 ps
of logic into the estimator's strobe counters, with no register at the pin:

::

    Startpoint: pilot_tvalid (input port clocked by clk)
    Endpoint: u_pilot.strobe_count[5][6]$_DFF_P_
         355.0  355.0 ^ input external delay
    ...
                       975.0   data arrival time
                       819.7   data required time
                      -155.3   slack (VIOLATED)

Most other failing endpoints lay between -55 and -80 ps in the rotator lanes, the
Kalman multipliers and result registers, and the estimator's CORDIC. Hold at FF
missed by up to 8.5 ps, all at memory address inputs, which the clock tree's early
memory branch is meant to cover. A trial global route of the same placement had
no overflow at 17% usage, and a static IR estimate at a uniform input activity of
0.2 gave 1.39% on VDD and 1.24% on VSS, without a clock tree.

The figures before and after the follow-up are compared below.

===========================  ===================  ===================
Item                         P1                   P4 (commit c1a9517)
===========================  ===================  ===================
Kalman multipliers           5                    4
WNS at SS (ps)               -155.3               -85.7
TNS at SS (ps)               -38,186              -2,153
Worst hold at FF (ps)        -8.5                 -7.6
===========================  ===================  ===================

The estimator's port registers and the long paths of the other units were then
taken up in the RTL. Routing, the clock tree and parasitics were not part of
this run.
