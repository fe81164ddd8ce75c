.. ============================================================================
.. r04_first_signoff.rst : first whole sign-off run of the routed block
.. ============================================================================

=================================
Run F1: first whole sign-off run
=================================

``make signoff`` rebuilt commit 793d9a6 from a clean checkout through synthesis,
placement with setup repair, the clock trees, routing, fill and the GDS merge, and
ran ``signoff run signoff/tororo_cpt.toml`` with the project's own checks. The
whole run took about 36 minutes at four threads.

Every check that the command judged passed except two. ``record`` failed because
``runs/signoff.csv`` did not exist yet, and ``mutants`` stood open on its pending
row at 24 of 30 caught over all modules (bar 26) and 14 of 20 in control logic.
Lock, frozen, antenna, rebuilt, levels and faults had nothing to judge here:

::

    PASS  slack        36 of 36 items passed, 538 s
    PASS  lvs          7 of 7 items passed, 543 s
    PASS  ir           2 of 2 items passed, 1630 s
    PASS  drc          3 of 3 items passed, 1587 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tororo_cpt (not signed off): 26 passed; failed: record; open: mutants

The main figures of the run are listed in the next table.

==================================  ==================
Figure                              F1
==================================  ==================
Setup slack, func, SS / TT / FF     +16.8 / +143.9 / +214.5 ps
Hold slack, func, SS / TT / FF      +28.1 / +18.2 / +9.9 ps
Setup slack, shift, SS              +390.2 ps
Clock skew, latency at SS           36.5 ps, 417.8 ps
Port registers off the mean         13.5 ps
Placed cells, synthesized cells     62,016, 57,295
Core, utilization                   173.88 x 218.16 um, 57.2%
Router violations, deck violations  0, 0
Static IR drop                      0.20% (1.38 mV)
Power at the workload               51.6 mW (33.3 mW in the memories)
Vt by instance                      SLVT 11.9%, LVT 17.2%, RVT 70.9%
TT leakage, standard cells          70.4 uW
Lines and branches covered          98.9%, 96.4%
==================================  ==================

The own checks passed: the clock report at three corners in both modes (no
clock-path slew limit is set, so none was judged), the scan shift through all
sixteen chains with the broken-chain run caught on chain 7 alone, and the
four-state run of the routed netlist, whose run without reset was caught on the
three core handshake outputs.

The static drop is measured with the block fed on all of its M9 strap pins, as
the chip's mesh joins them; it leaves out the drop in the chip's own grid. The
memory power and leakage rest on typical-only views and are estimates. The deck
ran on 83 of the die's 414 windows and left out 160,345 markers in 14 rules that
stock blocks break too.

What followed: the mutant survivors were answered with new cases and status
checks, the Kalman engine was trimmed, the outline was frozen from the scan
netlist, and the next run records its figures.
