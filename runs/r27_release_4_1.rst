.. ============================================================================
.. r27_release_4_1.rst : core reset of the control unit, release 4.1
.. ============================================================================

===============================================================
Runs F23 to F26: configuration reload and status across a reset
===============================================================

Release 4.1 mends two faults of the control unit's crossings, both in what a
core reset does, and lays the block out again in release 4.0's outline with
release 4.0's floorplan, pins and flow settings. Nothing else changes.

1. Faults
=========

The first fault was in the reload of the configuration after a core reset. The
core's ``rst`` set ``config_wait`` and passed it to the ring node as the reload
request, so the ring published its registers as soon as the core entered reset.
``rst`` also held ``cfg_ack`` low, so the core captured that early bank in every
cycle of the reset and applied it at the release. Registers written later in
the reset, or by a frame passing at the release, were published only after the
release and applied at the next strobe. The core therefore ran its first symbol
on values that the ring no longer held, and a frame passing at the release did
not delay the release.

The second fault was in the status crossing. ``rst`` forced ``status_ack`` low
while the synchronized request was still high, so ``status_held`` was captured
in every ``clk`` cycle of the reset, from the units' status as the reset cleared
it, while the acknowledge that was already high let the ring load the snapshot.
A status read around a core reset could return a word that mixed bits from
before and after the reset. The configuration and descriptor acknowledges were
reset the same way, so their four-phase order broke too.

2. Change
=========

Commit 80c8fa7 made the core side of the crossings keep its order through a
core reset, and commit 0a61390 closed the last window that the control unit
testbench found in it (section 3).

- ``cfg_reload``, a register that rises only once ``rst`` has fallen, is the
  reload request to the ring and replaces ``config_wait`` at the ring's port.
- A captured bank counts as fresh only once the core has seen the request low
  from the second cycle after ``rst`` fell (``cfg_armed``), so a bank whose
  publication began before the release is acknowledged but not applied.
- ``cfg_ack``, ``desc_ack`` and ``status_ack`` have no reset. Each falls only
  after its synchronized request has fallen, and the ring's reset holds every
  request low, which clears them at power-up.
- A publication starts only in a ``ring_clk`` cycle with no word in the node.
  Before 0a61390 it could start in the cycle that held a new frame's header,
  and when ``rst`` fell within that cycle the core was released on the
  registers from before the frame.

The control unit gains four flops (15,825 registers against 15,821). The
sign-off crossing entry of the core-to-ring levels names ``cfg_reload``, and the
crossing reasons and SDC comments were brought to the new rule. The locked
testbench gave release 4.0's figures on both commits, and the four-state
simulation passed.

3. Control unit testbench
=========================

``tests/units/tororo_control_tb.sv`` was written from the control chapter, the
interface datasheet and the specification, and judges the control unit at its
ports, with the internal levels that the stability checks need (unit testbench
README, section 13). Its results on the RTL before the change (commit
77b0cc9), on the first mend (80c8fa7) and on the release (0a61390) are given in
the next table, for seed 1 without the error limit.

================= ============================================== =======================
Test              Commit 77b0cc9 (release 4.0), seed 1           Commit 0a61390
================= ============================================== =======================
``case_a``        200 of 200 trials released on the values A     200 of 200 on B
                  written before the reset
``case_b``        80 of 160 trials released after 2 of 9 words,  0 of 160 early
                  every trial of the long kind
``release_bound`` Met, largest 3.02 ``ring_clk`` periods         Met, largest 3.38
``status``        17,580 changes of ``status_held`` while the    0 over 32,248 resets
                  ring's load was enabled and 16,249 four-phase
                  errors over 22,038 resets
``handshakes``    1,986 configuration and 2,445 descriptor       0, no descriptor lost,
                  four-phase errors, 643 descriptors repeated    forged or repeated
``publication``   40 of 40 trials with a publication in flight   0 of 710 early
                  released before the second frame's last word
================= ============================================== =======================

The short kind of ``case_b`` (a 12-cycle reset with a read frame sent slowly
across it) passes on release 4.0, because that reset is too short for the early
bank to matter. The long kind starts the frame 3 to 8 ``ring_clk`` periods into
the reset, which is the case that fails.

On commit 80c8fa7 every test passed but ``publication``, which failed in 59, 52
and 45 trials of seeds 1 to 3. Each failure had two frames back to back and
``rst`` falling after the second header had entered the node and before the next
``ring_clk`` edge. The first of seed 1 is given in the next table.

====================================================== ============
Event                                                  Time (ns)
====================================================== ============
Header of the second frame enters                      1,844.854
``rst`` falls                                          1,848.676
``u_ring.cfg_request`` rises, first frame's bank       1,854.860
``core_rst`` falls, 9 of the 16 words in, noise scale  1,857.565
ef9a instead of 22ac
Last word of the second frame enters                   2,095.004
====================================================== ============

``cfg_start`` tested only that ``words_left`` was 0, which holds in the cycle in
which a header sits in the input register, so the first frame's publication
began after ``rst`` fell and the core took it as the reload. Commit 0a61390
added ``word_valid`` low to ``cfg_start``. The five probes under
``tests/probes/control_*.patch`` put back one fault each on 0a61390, and each
fails its test for seeds 1 to 3 (unit testbench README, section 13.4). The same
testbench also catches mutant 97 of the sign-off draw, which the locked
testbench lets survive.

4. Layout
=========

Run F23 was ``make signoff SIGNOFF_FLAGS=--record`` on commit 80c8fa7 from an
empty build folder, at 8 layout threads, in 28 minutes 21 seconds. It ended
``SIGNOFF PASS tororo_cpt: 29 passed``. The control unit testbench then found
the header window of section 2, and run F24 repeated the same command on commit
0a61390 in 28 minutes 55 seconds. Its lines were these, among others:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  bench        16 of 16 items passed, 248 s
    PASS  slack        36 of 36 items passed, 283 s
    PASS  lvs          7 of 7 items passed, 327 s
    PASS  drc          3 of 3 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  gatesim      24 of 24 items passed, 1287 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project check beside the command passed in both runs: the clock report
at three corners in both modes, the scan shift through all sixteen chains with
chain 7 broken on purpose caught alone, the four-state run of the routed
netlist, the Vt-mix and utilization reports, the views check with the SS model
given as the FF model refused, and the pin access trial with the LEF's copy
without the design rule width refused. The floorplan check and the pin check,
run by hand on run F24's layout, passed (70.4% placed, 333 pins at their
computed places).

The figures of both runs are given in the next table beside those of release
4.0's record run F20.

=============================================  ===================  ===================  ===================
Figure                                         F20 (release 4.0)    F23 (80c8fa7)        F24 (0a61390)
=============================================  ===================  ===================  ===================
Synthesized cells, registers                   72,382, 15,821       73,835, 15,825       73,312, 15,825
Placed cells                                   78,784               79,747               79,702
Utilization, placed / routed                   70.35% / 71.3%       70.9% / 71.6%        70.4% / 71.5%
Standard cells, without taps and fill          12,522.7 um²         12,634.1 um²         12,589.6 um²
Setup slack at SS, func / shift                +11.6 / +345.1 ps    +12.5 / +210.1 ps    +13.8 / +357.7 ps
Hold slack at FF                               +12.5 ps             +6.7 ps              +10.6 ps
Port registers against the mean arrival        9.9 ps               10.3 ps              16.9 ps
Clock insertion at SS, skew                    433 ps, 46 ps        425 ps, 32 ps        423 ps, 39 ps
Static IR drop, VDD and VSS                    0.20%, 0.19%         0.20%, 0.19%         0.20%, 0.19%
Power at the workload (memories)               53.1 mW (33.3 mW)    53.1 mW (33.3 mW)    53.2 mW (33.3 mW)
TT leakage of standard cells, before / after   90.1 / 45.2 uW       86.5 / 37.2 uW       83.3 / 43.9 uW
Vt mix after recovery (SLVT, LVT, RVT)         4.5%, 12.2%, 83.4%   2.9%, 12.7%, 84.4%   4.1%, 12.3%, 83.5%
Wire length                                    520,409 um           523,427 um           527,460 um
Timed endpoints                                65,614               65,630               65,630
DRC (router, deck)                             0, 0                 0, 0                 0, 0
Line and branch coverage                       99.7%, 99.0%         99.7%, 99.0%         99.7%, 99.0%
Mutants caught, all / control                  29 of 30, 17 of 20   29 of 30, 17 of 20   29 of 30, 17 of 20
=============================================  ===================  ===================  ===================

The port-register figure is the project's clock report. The sign-off command's
own port skew of run F24 is 18.2 ps against its bar of 44.5 ps. The bench
figures, the update bound of 3,262 × 4 and the serial span of 39,455 cycles
equal release 4.0's, and the mutant check left the same four mutants alive (16,
97, 101 and 109). In the clock report of run F24 the ``clk`` registers arrive
at 425.5 ps on average at SS (405.5 to 442.5 ps) and 227.3 ps at FF, and those
of ``ring_clk`` at 244.6 ps and 132.3 ps.

Synthesis changed by more than the control unit. The control unit takes 18
cells more than in release 4.0, and every other unit moved with the same RTL, by
up to 1.8% in run F24 and 5.5% in run F23, because synthesis maps the flat
design differently when any part of its input changes. The cell counts by unit are given in the next table.

==================  ===================  ===============  ===============
Unit                F20 (release 4.0)    F23 (80c8fa7)    F24 (0a61390)
==================  ===================  ===============  ===============
u_kalman            32,306               32,796           32,878
u_pilot             19,974               20,362           20,337
u_rotator           9,769                10,002           9,735
u_coefgen           5,643                5,954            5,677
u_smoother          1,765                1,763            1,756
u_control           1,722                1,741            1,740
Top and memories    1,203                1,217            1,189
==================  ===================  ===============  ===============

Synthesis of commit 77b0cc9 on this machine gave release 4.0's 72,382 cells
again, so the spread comes from the changed input, not from the machine. Only
the control unit's RTL differs between the three columns. The cause inside
synthesis was not traced.

Global routing of run F24 left 3 GCell edges one track each over their adjusted
capacity, all with free tracks, as the region report shows: 2 in the west
column's halo and channel and 1 in the central region (run F23 the same, run F20
one edge in the central region). Detailed routing took them with no violation.
The deck ran on the same 80 of 396 windows and left 150,896 markers of 15 stock
rules unjudged, 11 of them GATE.S.1 at x = 133.9 um, y = 38.1 to 38.3 um.

5. Release run
==============

Run F25 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
release commit d99528d beside the lock, with an empty build folder and 8 layout
threads, in 28 minutes 5 seconds. Its last lines were these:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 7 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Of its 122 figures, 121 equal run F24's, and the other is the RTL simulation
time (15.2 s against 14.4 s). The synthesized netlist, the final DEF, netlist
and SPEF, and the LEF, both Liberty models, the SDC, the netlist, the SPEF and
the scan chain view of ``make views`` equal run F24's by SHA-256. The GDS has
the same 13,244,745 records, and differs only in its 274 library and structure
headers, which carry dates. Every project check beside the command passed, as
in run F24. ``make ci`` in a clean clone of d99528d with an empty HOME passed
in 12 minutes 30 seconds with run F25 beside it.

6. Rebuild
==========

Run F26 was ``make release-signoff RELEASE=4.1`` on the main line at commit
c277a34, which extracted d99528d into ``build/release-4.1`` and ran its own
``make signoff`` there with the release bars at 8 layout threads, in 25 minutes
33 seconds. It ended ``SIGNOFF PASS tororo_cpt: 29 passed; not applicable: lock,
frozen, antenna, rebuilt, levels``, with the record check 27 of 27 and the lock
check not applicable in the extracted tree. Its synthesized netlist, final DEF,
netlist and SPEF and every view equal run F25's by SHA-256, and its GDS differs
only in the 274 date records.
