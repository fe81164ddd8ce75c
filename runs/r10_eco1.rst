.. ============================================================================
.. r10_eco1.rst : first ECO on the released layout, release 1.1
.. ============================================================================

=======================================
Runs E1 and E2: ECO 1 on release 1.0
=======================================

Release 1.1 ends a user's tracking when its descriptor is written with the
valid bit clear (design review item P5, interface datasheet section 5.1). The
change was made as a functional ECO on the database that run F4 signed off,
after its Vt recovery, without rebuilding the block.

1. Change
=========

The RTL patch (``eco/01_p5_release_rtl.patch``) changes one line of the Kalman
engine. The descriptor merge writes the tracked flag of the state word as the
flag it read AND the new descriptor's valid bit, where it used to write the
flag back unchanged. The merge runs only between sweeps, so no user of a sweep
is between its read and its write-back when it lands.

In the routed netlist the read flag is the QN output of
``u_kalman.state_data[240]`` (net ``u_kalman._00289_``, the inverted flag) and
the valid bit is the QN output of ``u_control.desc_wr_data[49]`` (net
``_0651_``, inverted). The ECO stage (``eco/p5_release_layout.tcl``) finds the
combinational fan-in cone of ``u_kalman.state_write_word[240]`` (31 cells) and
the loads of the read flag inside it (pins ``u_kalman._14125_/A2`` and
``u_kalman._14124_/B2``). It checks that these loads reach no register but the
write flop, so substituting the flag there changes that flop's next state alone.
One OR2 (``eco1_p5_tracked``, OR2x2 in RVT) forms the inverted merged flag from
the two inverted inputs, and the two loads move to its output. The gate was
written by hand from the patch. The equivalence check of the sign-off command
proved the routed netlist equal to the patched RTL resynthesized as release 1.0
was (55,537 cells).

The gate and its three nets are shown in the next picture, drawn by
``scripts/layout_picture.tcl`` from the final DEF of run E1 over a window of
32 x 40 um with the routing of other nets hidden.

.. image:: ../doc/images/tororo_cpt_eco1_gate.png
   :alt: The ECO's gate and its three nets in the Kalman engine's area

The gate takes the sites of the nearest run of fill cells to the mean of its
nets' pins. A first version looked for filler cells alone and stopped with
``no run of fillers takes the gate``, because the flow's fill puts decaps in
every gap of six sites or more. Fill and decap cells both count as free sites
now. The gate replaced one DECAPx2 of exactly its width at (116.586, 177.390) um,
0.29 um from its target, so no fill was added back. The three nets at the
gate's pins lost their wires and were routed again by incremental global
routing and the detailed router, which found no violation. No timing repair was
needed: on global-route parasitics the paths through the gate kept +336.4 ps of
setup slack at SS and +96.7 ps of hold at FF, and the stage stops if either
falls below the flow's margins. The stage takes about 10 seconds at four
threads, and the final report and GDS another 20. Run twice, it wrote byte for
byte the same DEF.

2. Frozen figures
=================

The ECO's sign-off configuration (``signoff/tororo_cpt_eco1.toml``) compares the
final layout with the final DEF of release 1.0 and keeps ports, pins, pin order,
outline, clock tree and placement. Its targets were set from the size of the
change before the first run. The figures of run E1 are given in the next table.

==================  ======  ======  ====================================================
Figure              Target  E1      Derivation of the target
==================  ======  ======  ====================================================
cells_added         12      1       The gate, and at most 11 fill cells after it
cells_removed       6       0       At most one fill cell for each of the gate's sites
cells_moved         0       0       No start cell moves
nets_rerouted       3       3       The nets at the gate's three pins
cells_resized       none    0       Not a target. No repair was needed
==================  ======  ======  ====================================================

The sign-off command counts neither fill nor decap cells, so the DECAPx2 that
the gate replaced shows in no figure.

3. Before and after
===================

Run E1 was ``signoff run signoff/tororo_cpt_eco1.toml`` at commit 0bdf357 on the
ECO's layout, with the project's own checks run beside it by ``make
ECO_LAYOUT=1``. Its figures are compared with those of run F4 in the next table.

==================================  ====================  ====================
Figure                              F4, release 1.0       E1, ECO 1
==================================  ====================  ====================
Setup slack, SS, func (ps)          +11.0                 +11.1
Setup slack, SS, shift (ps)         +357.8                +357.9
TNS (ps)                            0                     0
Hold slack, FF (ps)                 +11.8                 +11.8
Placed cells, without taps          60,379                60,380
Vt mix, SLVT / LVT / RVT            3.1% / 13.8% / 83.1%  3.1% / 13.8% / 83.1%
TT leakage of standard cells (uW)   28.7                  28.7
Power at the workload (mW)          51.42                 51.42
Wire length (um)                    409,455               409,504
Static drop per rail                0.20%                 0.20%
Router and deck violations          0 and 0               0 and 0
Utilization of the core             57.5%                 57.5%
==================================  ====================  ====================

Every check of the command passed in run E1 but the comparison with the
record, which failed because ``runs/signoff.csv`` had no row for the ECO's
configuration yet::

    PASS  frozen       6 of 6 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 768 s
    PASS  slack        36 of 36 items passed, 936 s
    PASS  drc          3 of 3 items passed, 2488 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tororo_cpt_eco1: run once with --record, and commit it
    SIGNOFF FAIL tororo_cpt_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on the ECO's layout: the clock report at three
corners in both modes (no tree cell changed), the scan shift through all sixteen
chains with chain 7 broken on purpose caught alone, the four-state run of the
routed netlist with its run without reset caught, the Vt mix against the limits,
and utilization. Run E2 (commit 5c3c0fe) repeated the whole run with
``--record`` to write the ECO's rows of the record, and passed every check::

    SIGNOFF PASS tororo_cpt_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Once the testbench patches of the release cases had landed, ``signoff run
--only lock,design,bench,coverage,mutants,placement,goals --record`` renewed the
bench's figures at commit 073eaf2: the worst judged update span rose from 618 to
3,131 cycles (five pilot-less symbols 10 cycles apart, case
rc20_strobe_spacing), so the update bound is 12,524 against 15,360. That run's
goals check failed on the four frozen figures, which only a run with the frozen
check measures, and it judged nothing else of the layout.

4. Not checked
==============

The deck ran on the same 83 of 414 windows as in run F4 and set aside 158,553
markers in the 14 rules that stock blocks break too. The window of the new gate
lies in a sampled window only by chance, so the router's own check (no
violation) is what covers it. The equivalence proof compares the functional
mode only (scan enable held at 0), and the scan shift is covered by the
project's own run.
