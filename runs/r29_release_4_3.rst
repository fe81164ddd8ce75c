.. ============================================================================
.. r29_release_4_3.rst : configuration publication behind a write and at a release
.. ============================================================================

==================================================================================
Runs F30 and after: configuration publication behind a write and at a release
==================================================================================

Release 4.3 lets the control unit's ring node start a configuration publication
in any ``ring_clk`` cycle, and lays the block out again in release 4.2's outline
with release 4.2's floorplan, pins and flow settings. Nothing else changes.

1. Fault
========

In release 4.2 a publication started only between frames, in a cycle with no word
in the node or with a header in it, so that the registers written by one frame
reached the core together. When a publication became due while the handshake of
an earlier one was still open, it could start only at the first header or idle
cycle after the handshake had closed, and with frames back to back that was the
end of the frame then in the node, up to 9 periods later, whatever that frame
was. Two cases followed. A short Kalman write that ended while the publication
of the write ahead of it was under way, with frames back to back behind it,
missed strobes up to 10.87 periods after its last word, against the 8 periods of
the interface datasheet's section 4.3. After a core reset with a publication
under way at the release, the publication sent again waited behind frames that
had entered after the release, up to 12.33 periods from the passing frame's last
word in the testbench, against 7. Release 4.2's documents carried both as
limitations L33 and L34 with bounds of 16 periods.

2. Change
=========

Commit 96dc5f6 changes ``tororo_ring.sv`` and ``tororo_control.sv``.

- The node commits the registers that a frame wrote into a second bank
  (``cfg_commit``) with the frame's last word, and a publication copies that bank.
  A publication can therefore start in any cycle and still carries whole frames.
  One that starts at the edge of a commit copies the committed values, so it
  takes that frame with it.
- The header parity becomes a two-bit Gray-coded header count
  (``header_count``). The core samples it in the third cycle out of ``rst`` as
  before (``reload_count``), raises the reload request two cycles after the
  sample has settled (five cycles after the fall of ``rst`` instead of one), and
  sends the sample to the node with the request.
- While the request is up, the node holds back a publication as long as a frame
  is open whose count equals the sample, until a header with another count has
  entered (``reload_hold``, ``reload_past``), because a bank taken inside the
  passing frame would not count. A new sample clears ``reload_past``.
- The bank holds whether a frame was open (``cfg_held_open``) and its count
  (``cfg_held_count``), and the core counts a bank begun with a frame open only
  when the count differs from the sample or the request was seen low after a
  header had entered since, as it did with the parity.

The control unit takes 126 registers more than in release 4.2, 112 of them in
the committed bank. The crossing entries of the sign-off configuration name
``header_count`` from the ring and ``reload_count`` to it, both two-flop
synchronizers of a Gray code, and the SDC comment on the crossings says so.

The bounds follow from the handshake, with T the ``ring_clk`` period and t the
``clk`` period. A Kalman write's last word enters at an edge e and is committed
at e + T. A publication under way then began at e at the latest, since one that
begins at e + T takes the commit. The node raises the next request 6T after the
earlier one, so the write's request rises within 6T of its last word, its
capture takes under 3t and the strobe's synchronizer 3t to 4t, and the values
are in use from a strobe 8T after the last word with more than T to spare. The
write's publication is under way until its handshake has closed 5T later, which
gives the window of 2 to 11 periods in the interface datasheet's section 6.

At a core release with the ring idle and no publication under way, the reload
request rises 5 cycles after the fall of ``rst``, the node sees it within 2T and
raises its request at the next edge, and the core captures and applies the bank
within about 5 cycles, so the release comes within 3T + 10t (38.9 ns). A
publication under way at the release was acknowledged without being applied,
its request rose by the 5th ``clk`` edge, and the node raises the next within
6T of it, so the release comes within 6T + 8t (67.1 ns), under 7T while t is
below T/8, unless the passing frame is still open then. The node holds the
publication until that frame's last word and starts it with the last word, and
the release follows within T + 8t. A frame behind the passing one shows another
count and no longer holds the publication. A publication that the node starts
inside the passing frame before the reload request has reached it begins at the
frame's last word at the latest and is refused, and the release then follows
within 6T + 8t of its start, so within 7T of the last word.

3. Control unit testbench
=========================

``write_behind`` now judges every kind at 8 periods, and a new test,
``release_behind``, releases the core 2 to 5.9 periods after a Kalman write of 1
to 7 registers, with the rise of ``rst_n`` inside a short frame for another node
that has three frames of eight data words back to back behind it, and judges the
release at 7 periods from that frame's last word. The class rules of the other
release tests lost the class of 16 periods, and a write whose last word enters
while an earlier publication is under way has the window of 2 to 11 periods
(unit testbench README, section 13). Their results on release 4.2's RTL and on
commit 96dc5f6 are given in the next table, for seeds 1 to 3 without the error
limit.

=================== ============================================== ========================
Test                Commit 91b09dc (release 4.2)                   Commit 96dc5f6
=================== ============================================== ========================
``write_behind``    46, 45 and 46 of 224 trials with frames behind Passes, every trial on C
                    C missed it at 8 periods or more (largest      from 5.57 to 5.91
                    missed lead 10.87)
``release_behind``  88, 92 and 94 of 128 releases over 7 periods   Passes, largest 5.35
                    (largest 11.35)
``short_reset``     55, 57 and 52 of 768 releases over 7 periods   Passes, largest 6.34
                    (largest 12.33)
=================== ============================================== ========================

Every other test passes on both. The largest release with the ring idle grew
from 3.38 to 3.73 periods after ``rst``, since the reload request rises four
cycles later, against a bound of 6. Runs of the testbench on the first draft of
the change, before it was committed, found two faults. After a second core reset
the node kept its note of a header from the first release, and a release came
6.28 periods after the passing frame in the class with no publication under way.
With the frames class judged at 7 periods, a publication that started at the
edge of a passing frame's commit took the committed bank without that frame, was
refused, and the release came after 7.20 periods. The held bank now takes the
commit, and a new sample clears the note.

Twelve probes put back a fault of the control unit each (unit testbench README,
section 13.4). Six are release 4.2's probes written again for this RTL, and six
are new, among them release 4.2's rule of starting only in a header or idle
cycle, which fails ``short_reset``, ``write_behind`` and ``release_behind``. Two
of the new ones are caught by no test: a node that keeps ``reload_past`` when the
sample changes only makes releases after a second core reset later (largest 5.33
periods against 6), and a reload request that rises before the sample has
settled is hidden in a zero-delay simulation, where the node sees both on the
same edge.

4. Layout
=========

Run F30 was ``make signoff SIGNOFF_FLAGS=--record`` on commit 96dc5f6 from an
empty build folder, at 8 layout threads, in about 43 minutes with the
control unit testbench's builds at 4 threads beside it. Its lines were these,
among others:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  slack        36 of 36 items passed, 517 s
    PASS  drc          3 of 3 items passed, 1457 s
    PASS  bench        16 of 16 items passed, 1489 s
    PASS  mutants      2 of 2 items passed, 1817 s
    PASS  ir           2 of 2 items passed, 1850 s
    PASS  gatesim      24 of 24 items passed, 1896 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project check beside the command passed: the clock report at three
corners in both modes, the scan shift through all sixteen chains with chain 7
broken on purpose caught alone, the four-state run of the routed netlist, the
Vt-mix and utilization reports, the views check with the SS model given as the
FF model refused, and the pin access trial with the LEF's copy without the
design rule width refused. The floorplan check and the pin check, run by hand
on run F30's layout, passed (71.0% placed, 333 pins at their computed places).
The LEF has the outline, the 335 pins and the obstruction rectangles of run
F27's LEF, by a comparison run once, and the SDC view differs from F27's only in
the reference register of its port budgets.

The figures are given in the next table beside those of release 4.2's record
run F27.

=============================================  ===================  ===================
Figure                                         F27 (release 4.2)    F30 (96dc5f6)
=============================================  ===================  ===================
Synthesized cells, registers                   73,568, 15,834       75,112, 15,960
Synthesized standard-cell area                 10,869.4 um²         11,018.5 um²
Placed cells                                   79,910               81,270
Utilization, placed / routed                   70.5% / 71.6%        71.0% / 72.0%
Standard cells, without taps and fill          12,631.5 um²         12,760.2 um²
Setup slack at SS, func / shift                +13.6 / +370.0 ps    +13.3 / +326.7 ps
Hold slack at FF                               +12.0 ps             +8.9 ps
Port registers against the mean arrival        13.5 ps              11.0 ps
Static IR drop, VDD and VSS                    0.20%, 0.19%         0.20%, 0.19%
Power at the workload (memories)               53.2 mW (33.3 mW)    53.1 mW (33.3 mW)
TT leakage of standard cells, before / after   95.7 / 43.4 uW       86.5 / 36.3 uW
Vt mix after recovery (SLVT, LVT, RVT)         3.9%, 12.3%, 83.8%   2.8%, 12.4%, 84.8%
Wire length                                    531,141 um           526,648 um
Timed endpoints                                65,666               66,172
Global routing overflow                        6 GCells, 6 tracks   3 GCells, 3 tracks
DRC (router, deck)                             0, 0                 0, 0
Line and branch coverage                       99.7%, 99.1%         99.7%, 99.1%
Mutants caught, all / control                  29 of 30, 17 of 20   29 of 30, 17 of 20
=============================================  ===================  ===================

The port-register figure is the project's clock report. The sign-off command's
own port skew of run F30 is 12.2 ps against its bar of 44.5 ps (15.8 ps in run
F27). The bench figures, the update bound of 3,262 × 4 and the serial span of
39,455 cycles equal release 4.2's, and the mutant check left the same four
mutants alive (16, 97, 101 and 109). In the clock report the ``clk`` registers
arrive at 445.4 ps on average at SS (433.1 to 462.0 ps) and 235.5 ps at FF, and
those of ``ring_clk`` at 248.5 ps and 131.5 ps. The ``clk`` tree's mean arrival
is 20.5 ps later than in run F27 and its skew 28.9 ps against 42.2 ps. The
cause was not traced.

Synthesis again moved the unchanged units, by up to 2.2% (``u_pilot``), as the cell counts by unit in the next table show. The cause
inside synthesis was not traced.

==================  ===================  ===============
Unit                F27 (release 4.2)    F30 (96dc5f6)
==================  ===================  ===============
u_kalman            32,948               33,429
u_pilot             20,207               20,649
u_rotator           9,817                9,893
u_coefgen           5,831                5,865
u_smoother          1,791                1,764
u_control           1,763                2,320
Top and memories    1,211                1,192
==================  ===================  ===============

Global routing left 3 tracks over the adjusted capacity on 3 GCells, all in the
central region and all with free tracks, as the region report shows (release
notes, limitation L31). Detailed routing took them with no violation, and the
layout was not made again for them. The deck ran on the same 80 of 396 windows
and left 147,872 markers of 14 stock rules unjudged, none of them GATE.S.1.

5. Release run
==============

Run F31 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
release commit 5dc58de beside the lock, with an empty build folder and 8 layout
threads, in about 38 minutes with ``make ci`` beside it. Its last lines were
these:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 12 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Of its 122 figures, 121 equal run F30's, and the other is the RTL simulation
time (21.7 s against 21.4 s). The synthesized netlist, the final DEF, netlist
and SPEF, and the LEF, both Liberty models, the SDC, the netlist, the SPEF, the
scan chain view and the Vt-mix report of ``make views`` equal run F30's by
SHA-256. The GDS has the same 13,232,551 records and differs only in its 273
library and structure headers, which carry dates. Every project check beside the
command passed, as in run F30, and the floorplan and pin checks passed in the
release clone. ``make ci`` in a clean clone of 5dc58de with an empty HOME passed
in 17 minutes 0 seconds with run F31 beside it.

6. Rebuild
==========

Run F32 was ``make release-signoff RELEASE=4.3`` on the main line at commit
dfa9410, which extracted 5dc58de into ``build/release-4.3`` and ran its own
``make signoff`` there with the release bars at 8 layout threads, in about 50
minutes with ``make ci`` beside it. It ended ``SIGNOFF PASS tororo_cpt: 29
passed; not applicable: lock, frozen, antenna, rebuilt, levels``, with the
record check 27 of 27 and the lock check not applicable in the extracted tree.
Its synthesized netlist, final DEF, netlist and SPEF and every view equal run
F31's by SHA-256, and its GDS differs only in the 273 date records. ``make ci``
in a clean clone of commit dfa9410 with an empty HOME passed in 24 minutes 43
seconds beside it.

7. Not checked
==============

No top-level case of the locked testbench drives frames back to back, and it
gave release 4.2's figures; the traffic cases are judged by the control unit
testbench alone, in two-state simulation and with the crossings' internal levels
(limitation L32). The bounds of section 2 rest on their derivation and on these
tests, and the case of a publication that the node starts inside the passing
frame before the reload request reaches it was not driven on purpose. The
crossings of the two Gray counts are checked for their structure by the sign-off
command, and their coding and the order of the sample against the reload request
by reasoning only. The unit placement of run F30 was not looked at.
