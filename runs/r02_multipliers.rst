.. ============================================================================
.. r02_multipliers.rst : choice of the Kalman multiplier count
.. ============================================================================

==================================
Run P2 and P3: Kalman multipliers
==================================

The plan leaves ``KALMAN_MULTIPLIERS`` open among 4, 5, 6 and 8 and asks for the
value that brings the placed cell count nearest 50,000. The same RTL was taken
through synthesis and detailed placement twice, with only the package parameter
changed, at four threads each. Placed cells exclude tap cells.

The counts by unit and the placed totals are compared below.

======================  ==============  ==============
Item                    N = 4 (P2)      N = 5 (P3)
======================  ==============  ==============
Initiation interval     8 cycles        6 cycles
Kalman engine cells     26,895          29,480
Pilot estimator cells   12,478          12,413
Rotator cells           9,917           9,849
Coefficient generator   6,021           5,917
Smoother                1,599           1,639
Control                 1,750           1,754
Placed cells            64,573          66,876
WNS at SS (ps)          -51.9           -136.3
======================  ==============  ==============

Both counts lie above 50,000, so four multipliers are nearest and were set in
the package. The update bound at four multipliers is 15,360 / 4 = 3,840 cycles
after a symbol's last pilot, and the workload run of the testbench measured 164
cycles with four, because the estimator's one vector every 24 cycles paces the
sweep and the engine trails close behind the last pilot.

The block is 29% above the planned 50,000 cells at four multipliers. The Kalman
engine alone takes 26,895 cells and 5,421 registers against the plan's 18,000
and 4,000. Neither run had setup repair at placement, and the slack of the two
was not compared path by path, so the difference in WNS is not taken as a
property of the multiplier count.
