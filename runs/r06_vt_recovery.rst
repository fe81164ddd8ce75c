.. ============================================================================
.. r06_vt_recovery.rst : Vt recovery by slack on the routed block
.. ============================================================================

==============================================
Run F1-R: Vt recovery on the routed database
==============================================

The routed database of run F1 (commit 793d9a6) met the Vt limits with 11.9% SLVT
and 70.9% RVT, and its standard cells leaked 70.4 uW at TT, 56.4 uW of it in the
7,358 SLVT cells. Sign-off read +16.8 ps of setup slack at SS and +9.9 ps of hold
at FF.

The recovery stage (``flow/scripts/vt_recovery.tcl``) reads ``6_final.odb`` in the
router with the extraction loaded for both corners and the functional constraints
on top, as the final report does. Logic and tie cells on data nets are swapped to
the next slower Vt of the same footprint, first every SLVT cell toward LVT and then
every LVT cell toward RVT. Flops, clock gates and cells on clock nets are never
touched. Cells are taken in batches of 2,000 with the highest setup slack first,
and then in batches of 250 for the cells that went back. After each batch, a cell
whose worst path misses 10 ps of setup slack, or drops below its hold floor (10 ps,
or the cell's own hold slack if that was lower), goes back one step. Only every
second cell of a failing path goes back in each round, so a path keeps the swaps
it can afford. The routing is untouched, so the flow's final report and GDS merge
run again in the flow variant ``recovered``, and ``build/tororo_cpt/final/`` is
copied from there. The unrecovered DEF is kept beside it as
``tororo_cpt_unrecovered.def``.

The first working version checked only the cells moved in the current pass. It
left a path through cells moved in an earlier pass under the margin, and the
stage's own final check refused to write the database:

::

    Setup slack, slow (ps)                   13.0        8.1
    FAIL setup slack at slow is 8.1 ps

Every cell moved in any pass is now checked after each batch, and the stage ends
at the margin:

::

    Pass SL to L , batches of 2000:   7358 offered,   4927 moved,   1094 returned
    Pass SL to L , batches of  250:   2431 offered,    569 moved,    721 returned
    Pass L  to R , batches of 2000:  16187 offered,   6234 moved,   3380 returned
    Pass L  to R , batches of  250:   9921 offered,    934 moved,   3334 returned

The figures before and after recovery are compared in the next table. Leakage and
the Vt mix come from ``scripts/vt_mix.tcl`` on the two DEFs, the flow's timing from
its final report, and sign-off's timing from ``signoff run ... --only
slack,electrical,clocks`` on the recovered layout.

====================================  =================  =================
Figure                                Before             After
====================================  =================  =================
TT leakage, standard cells            70.4 uW            29.6 uW
TT leakage, SLVT cells                56.4 uW            16.2 uW
SLVT by instance                      7,358 (11.9%)      1,901 (3.1%)
LVT by instance                       10,691 (17.2%)     8,982 (14.5%)
RVT by instance                       43,967 (70.9%)     51,133 (82.5%)
Flow setup slack, func, SS            +13.0 ps           +10.0 ps
Flow hold slack, func, FF / SS        +9.6 / +31.4 ps    +9.6 / +31.4 ps
Sign-off setup slack, func, SS        +16.8 ps           +14.6 ps
Sign-off hold slack, func, FF         +9.9 ps            +9.9 ps
Slew and capacitance violations       0                  0
====================================  =================  =================

The stage took 4 min 39 s at four threads, of which the swap passes took about 4
minutes and the final report and GDS merge under a minute. At sign-off the worst
setup path still ends at ``u_coefgen.stage_x[13][20]``, now at +14.6 ps, and the
worst hold at FF is still ``u_rotator.in_data[13]`` at +9.9 ps. The tightest output
budget at SS fell from +176 ps (``slot_tready``) to +111 ps (``pilot_tready``).
Sign-off's setup slack reads 4.6 ps above the flow's, against 3.8 ps in run F1.
The three sign-off checks passed in both modes at every corner in 15.5 minutes:

::

    PASS  electrical   13 of 13 items passed, 263 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  clocks       16 of 16 items passed, 928 s
    figures: period_ns=0.889 setup_slack_ns=0.014567 hold_slack_ns=0.00994

The checkout of commit 07c41d6 with this stage added was also built with ``make
final`` from an empty build folder in 9 minutes at four threads. There the stage
took setup at SS from +21.7 to +10.0 ps with hold at FF unchanged at +13.2 ps, and
the TT leakage of the standard cells from 65.9 to 28.7 uW (SLVT 11.5% to 3.1%, RVT
71.6% to 83.1%). Sign-off was not run on that layout.

A setup margin of 6 ps instead of 10 ps, tried on the database of run F1, moved
only 175 more SLVT cells and saved 1.3 uW more, so the margin stays at 10 ps.

The memories leak an estimated 644.5 uW on their typical-only views, which the
recovery cannot change. Not run on the recovered layout: the DRC deck, LVS,
equivalence, the gate-level bench, power and IR drop at the workload, and the
project's own clock, scan and four-state checks. The swap keeps every cell's
function, size and pins, and the GDS merge reported no orphan cell, but these
wait for the next whole sign-off run.
