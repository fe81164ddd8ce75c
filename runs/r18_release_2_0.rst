.. ============================================================================
.. r18_release_2_0.rst : release run of release 2.0
.. ============================================================================

==================================
Run F10: release run of release 2.0
==================================

Run F10 is the release run of release 2.0. It ran ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit bd0425f, beside the locked
files so that the lock check had something to compare, with an empty build
folder and the default 8 layout threads. The target took 32 minutes 32 seconds.
Synthesis, the layout, the Vt recovery, the sign-off command and the project's
own checks all ran from the committed files alone.

The synthesized netlist and the final DEF are byte for byte those of run F9
(SHA-256 151e1f97 and 46d41d93), so the layout repeated exactly, and every
figure of the record matched:

::

    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved
            equivalent)
    PASS  goals        8 of 8 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF FAIL tororo_cpt (not signed off): 29 passed; failed: mutants; not
    applicable: frozen, antenna, rebuilt, levels

Under the release bars nothing may be open, so the mutant row of
``signoff/pending`` does not apply and the mutant bar fails the run. The draw and
the survivors are those of run F9 (runs record r17_release_2_0_closure, section
3). Every other check passed, and so did the project's own checks beside the
command: the clock report at three corners in both modes, the scan shift through
all sixteen chains with chain 7 broken on purpose caught alone, the four-state
run of the routed netlist with its run without reset caught, the Vt mix (2.1%
SLVT, 13.0% LVT, 84.9% RVT, TT leakage 75.9 uW before the recovery and 29.1 uW
after it), utilization 65.3%, the views with the swapped views refused, and the
pin access of the LEF with its wide-rule copy refused. The figures of the run
are those of run F9 and are tabled in the README and the release notes (section
5.3, release 2.0).

Release 2.0 is therefore not signed off. The layout picture of the README was
drawn from the final DEF of this run.
