.. ============================================================================
.. r03_synthesis_margin.rst : placed slack against the synthesis draw
.. ============================================================================

=======================================
Run P5: RTL paths and synthesis margin
=======================================

After run P4 the long paths of the estimator, rotator and coefficient generator
were shortened in the RTL. Placed at SS, the changed RTL came out worse than the
original in three synthesis draws (-96, -191 and -167 ps), and the untouched Kalman
engine moved with it. Synthesis stops when its own layout estimate meets 889 ps
(always +0 to +8 ps) and then recovers area and leakage, so slack freed in the RTL
went into slower cells: the netlist's RVT share rose from 63-65% to 68-70%. Its
estimate read 25 to 190 ps better than placed timing on full-adder chains and long
select nets.

A setup margin of 75 ps on the core clock in synthesis alone, with the constraints
unchanged, made the comparison fair. Placed WNS, TNS and failing endpoints at SS
are compared below for the same snapshot.

=======  =======================  ======================
Draw     Original unit RTL        Changed unit RTL
=======  =======================  ======================
0        -49.4 / -3,412 / 177     -37.8 / -183 / 19
1        -138.6 / -11,390 / 425   -95.7 / -618 / 50
2        -60.7 / -1,703 / 124     -29.9 / -286 / 38
=======  =======================  ======================

The margin costs about 1% of cell area. With it and the changed RTL, the checkout
of commit 3c891ff placed at -0.3 ps WNS with one failing endpoint, in a rotator
lane's first product stage. By unit the worst slack was Kalman engine +26.4 ps,
estimator +2.3 ps, coefficient generator +21.0 ps and rotator -0.3 ps, with 57,300
synthesized cells and 71.9% RVT, 18.5% LVT and 9.6% SLVT by instance.

The flow had no setup repair between the floorplan and the clock tree. A repair
after detailed placement, tried on the -96 ps draw, reached +18.0 ps with no
placement violation and under 0.2% more area; it goes into the placement stage.
Hold at FF stays at -7.7 ps on the memory address inputs until the clock tree's
early memory branch exists. Clock tree, routing and extraction were not part of
this run.
