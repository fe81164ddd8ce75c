.. ============================================================================
.. r28_release_4_2.rst : configuration publication under ring traffic, release 4.2
.. ============================================================================

==================================================================
Runs F27 and after: configuration publication under ring traffic
==================================================================

Release 4.2 mends the configuration publication of the control unit's ring
node, which release 4.1 had restricted to ``ring_clk`` cycles with no word in
the node, and lays the block out again in release 4.1's outline with release
4.1's floorplan, pins and flow settings. Nothing else changes.

1. Fault
========

Release 4.1 started a publication (``cfg_start``) only in a cycle with no word
in the node, to close a window that its control unit testbench had found: a
publication started by a write in the cycle that held a new frame's header, with
``rst`` falling in that cycle, was taken as the reload, and the core left reset
before that frame's last word. The term also held off every publication, and
with it the release after a core reset, for as long as frames came back to
back. A write followed by frames for another node missed the strobe of the
interface datasheet (section 4.3), and a ring that is never idle kept the core
in reset. The control unit testbench's new cases show both on release 4.1's RTL
(section 3).

2. Change
=========

The node publishes between frames again, in a cycle with no word or with a
header in it, as release 4.0 did. The window is closed on the core side, so the
core must tell whether a bank published with a header in the node comes from a
frame that entered after ``rst`` fell. Three commits got there.

- 2ad67a9 returned the node's synchronized copy of the reload request to the
  core and counted a bank only from a publication whose request rose after the
  copy had risen, about two ``ring_clk`` periods after the release. Every
  publication begun in that time was acknowledged without being applied.
- 9efefa6 held with the bank whether a header was in the node
  (``cfg_held_header``), so a bank published with no word in the node counts as
  in release 4.1, once the request has been seen low from the second cycle out
  of ``rst`` (``cfg_armed``).
- a2384a4 replaced the copy of the reload request by a header parity. The node
  flips ``header_parity`` at the edge that samples each header and holds with
  the bank the parity of the header in the node (``cfg_held_parity``). The core
  samples the synchronized parity in the third cycle out of ``rst``
  (``parity_at_release``) and notes any later change
  (``header_since_release``). A bank published with a header in the node counts
  if that header's parity differs from the sample, or if the request was seen
  low after the parity had changed (``cfg_armed_header``). With the copy, a
  Kalman write ending within two periods of the release with a frame behind it
  had its bank refused and sent again behind the frames that followed; with the
  parity, only a header that enters within one ``clk`` period after ``rst``
  falls can be taken as passing. The reload request is release 4.1's again.

Headers are at least two ``ring_clk`` periods apart, and the request of a
counted bank rose after the sample, so no second header can fall between a
bank's header and the sample. The core's sample takes one cycle of margin over
the crossing bound of 889 ps. The ring-to-core synchronizer entry of the
sign-off configuration names ``u_control.u_ring.header_parity``, and the held
data entry ``u_control.u_ring.cfg_held*`` covers the two new bank bits. The
control unit takes nine flops more than in release 4.1 (three in the node, six
on the core side), 15,834 registers in all. The locked testbench passed on each
commit.

The bounds that the interface datasheet gives in section 6 follow from the
handshake, with T the ``ring_clk`` period and t the ``clk`` period, counted
from the fall of ``rst``. With no publication under way, ``cfg_reload`` rises
one cycle after the fall, the node sees it two edges later and raises the
request at the next, and the core captures and applies the bank within about
five cycles, so the release comes within 3T + 9t (38 ns). A request that has
risen by the 5th edge is acknowledged within three cycles, the node sees the
acknowledge at its second edge and lowers the request at the third, the core
lowers the acknowledge within three cycles, and the node publishes again at
the third edge after that. The second request therefore rises within 6T of the
first, and the release comes within 6T + 8t (67.1 ns), under 7T while t is
below T/8. With frames in the node the second publication waits for the next
header, at most 8T later for frames of nine words, and the first may have
begun with a header taken as passing, one T later, so the release comes within
15T + 8t, under 16T.

The same count gives the 16 periods that the interface datasheet's section 4.3
asks of a Kalman write that ends while an earlier publication is still under
way with frames back to back behind it. The earlier request rose at most one T
after the write's last word, the handshake closes within 6T of it, and the next
header is at most 8T later, so the write's own request rises within 15T of its
last word, and its capture and the strobe's synchronizer add under 8t.

3. Control unit testbench
=========================

The control unit testbench gained five tests, written from the interface
datasheet (sections 4.1, 4.3 and 6) and the control chapter (unit testbench
README, section 13): ``write_traffic`` (a Kalman write followed back to back by
frames for another node, or five writes back to back, against a strobe 8 to 14
periods later), ``release_traffic`` (a core release behind a read frame with
three frames back to back behind it, and under 200 periods of frames),
``reset_boundary`` (the fall of ``rst`` swept across the boundary between a
Kalman write and the frame behind it), ``short_reset`` (a second reset of 5
``clk`` periods while the core waits or just after a release) and
``release_busy`` (the release with a publication under way). The earlier tests
stay as they were. Their results on release 4.1 and on the final RTL are given
in the next table, for seeds 1 to 3 without the error limit.

=================== ============================================== ========================
Test                Commit 57f9a3e (release 4.1)                   Commit a2384a4
=================== ============================================== ========================
``write_traffic``   150 of 150 trials of each kind on the values   Passes
                    from before the write
``release_traffic`` 435 of 435 releases over 6 periods after the   Passes, largest 2.36
                    read frame's last word (largest 170.32), and
                    15 of 15 runs released only once the ring was
                    idle
``reset_boundary``  399, 415 and 407 of 1,152 releases over 6       Passes, largest 6.35
                    periods (largest 11.35). No release came early
``short_reset``     512 of 768 releases over their bound (largest  Passes, largest 12.33
                    64.34). No release came early                  with frames in the node
``release_busy``    Passes, largest 6.40                           Passes, largest 6.40
=================== ============================================== ========================

The bounds of the last three tests are those of the interface datasheet's
section 6, chosen by what the testbench sent: 6 periods with no publication
under way at the release, 7 with one under way and the ring idle, and 16 with
one under way and frames in the node. Two of them were first written wrongly
and corrected on the testbench's evidence. ``short_reset`` first judged a single
bound of 7 periods from a wording that said the frames behind a passing frame
never delay the release, and failed 55, 57 and 52 of its 768 releases on
a2384a4, the largest 12.33 periods: a publication under way at the release is
sent again only at the first header or idle cycle after its handshake has
closed, which with frames back to back can end a frame that was not passing
(commit 42cf428 gave the table and limitation L33). ``release_busy`` then found
9, 6 and 6 releases at up to 6.40 periods in the class with no publication
under way, each with a publication starting less than one ``clk`` period after
``rst`` fell, which the core does not count, by its margin of one cycle (commit
1fdebd0: such a publication can be taken as under way). The release with both
resets as at power-up and with a publication under way took at most 67.47 ns
from the rise of ``rst_n`` to the fall of ``core_rst`` (6.40 periods from the
fall of ``rst``), and 68.36 ns to ``core_port_rst``.

A sixth test, ``write_behind``, was added for a weakness found by reasoning after
the release run: a short Kalman write sent right behind another ends while the
first write's publication is still under way, and its own publication then
waits for the next header or idle cycle after that handshake has closed. With
frames of eight data words back to back behind it, strobes up to 10.84, 10.77
and 10.87 periods after its last word (seeds 1 to 3) missed its values, against
the 8 periods of the interface datasheet's section 4.3, which now asks for 16 in
that case (limitation L34). With the ring idle behind it the largest miss was
5.94 periods, and a short write with no publication under way was in use from
4.06 periods. The test judges 8 periods in those two kinds and 16 in the first,
and the probe ``control_publication_after_idle`` fails it. The RTL and the
layout are those of the release; only the testbench and the documents changed.

Three probes under ``tests/probes/`` put back a fault of the mend each, and
each fails its tests for seeds 1 to 3: ``control_publication_no_word`` (release
4.1's rule) fails ``write_traffic`` and ``release_traffic``,
``control_header_unchecked`` (a bank with a header counts like one without) and
``control_parity_sampled_early`` fail ``reset_boundary``, ``publication`` and
``short_reset`` with early releases, and ``control_bound_reload_late`` (the
reload held 7 more cycles) fails ``release_busy`` and ``short_reset`` on their
bounds. ``control_reload_during_reset`` and ``control_reload_unarmed`` were
written again for the new RTL with their old faults. A probe of the reload copy
of 2ad67a9 could not be written for a2384a4, which has no such copy, so no
probe shows a fault that only ``short_reset`` finds (unit testbench README,
section 13.4). The testbench runs in about 7 s a seed.

4. Layout
=========

Runs P9 and P10 laid out commits 2ad67a9 and 9efefa6 with ``make signoff
SIGNOFF_FLAGS=--record`` and were stopped, P9 in the layout's final report and
P10 in its sign-off, once the next commit had changed the RTL. Their figures
were not read. Run F27 was ``make signoff SIGNOFF_FLAGS=--record`` on
commit a2384a4 from an empty build folder, at 8 layout threads, in 35 minutes 53
seconds, with the control unit testbench's builds at 4 threads beside it. Its
lines were these, among others:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  bench        16 of 16 items passed, 279 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  drc          3 of 3 items passed, 1257 s
    PASS  mutants      2 of 2 items passed, 1421 s
    PASS  gatesim      24 of 24 items passed, 1496 s
    PASS  ir           2 of 2 items passed, 1591 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project check beside the command passed: the clock report at three
corners in both modes, the scan shift through all sixteen chains with chain 7
broken on purpose caught alone, the four-state run of the routed netlist, the
Vt-mix and utilization reports, the views check with the SS model given as the
FF model refused, and the pin access trial with the LEF's copy without the
design rule width refused. The floorplan check and the pin check, run by hand
on run F27's layout, passed (70.5% placed, 333 pins at their computed places).
The LEF has the outline, the 335 pins and the obstruction rectangles on every
layer of run F26's LEF (release 4.1), by a comparison run once, and the SDC view
differs from F26's only in the reference register of its port budgets.

The figures are given in the next table beside those of release 4.1's record
run F24.

=============================================  ===================  ===================
Figure                                         F24 (release 4.1)    F27 (a2384a4)
=============================================  ===================  ===================
Synthesized cells, registers                   73,312, 15,825       73,568, 15,834
Synthesized standard-cell area                 10,837.0 um²         10,869.4 um²
Placed cells                                   79,702               79,910
Utilization, placed / routed                   70.4% / 71.5%        70.5% / 71.6%
Standard cells, without taps and fill          12,589.6 um²         12,631.5 um²
Setup slack at SS, func / shift                +13.8 / +357.7 ps    +13.6 / +370.0 ps
Hold slack at FF                               +10.6 ps             +12.0 ps
Port registers against the mean arrival        16.9 ps              13.5 ps
Static IR drop, VDD and VSS                    0.20%, 0.19%         0.20%, 0.19%
Power at the workload (memories)               53.2 mW (33.3 mW)    53.2 mW (33.3 mW)
TT leakage of standard cells, before / after   83.3 / 43.9 uW       95.7 / 43.4 uW
Vt mix after recovery (SLVT, LVT, RVT)         4.1%, 12.3%, 83.5%   3.9%, 12.3%, 83.8%
Wire length                                    527,460 um           531,141 um
Timed endpoints                                65,630               65,666
Global routing overflow                        3 edges, 1 track     6 GCells, 6 tracks
DRC (router, deck)                             0, 0                 0, 0
Line and branch coverage                       99.7%, 99.0%         99.7%, 99.1%
Mutants caught, all / control                  29 of 30, 17 of 20   29 of 30, 17 of 20
=============================================  ===================  ===================

The port-register figure is the project's clock report. The sign-off command's
own port skew of run F27 is 15.8 ps against its bar of 44.5 ps (18.2 ps in run
F24). The bench figures, the update bound of 3,262 × 4 and the serial span of
39,455 cycles equal release 4.1's, and the mutant check left the same four
mutants alive (16, 97, 101 and 109). In the clock report the ``clk`` registers
arrive at 424.9 ps on average at SS (403.0 to 445.2 ps) and 226.7 ps at FF, and
those of ``ring_clk`` at 240.4 ps and 127.1 ps.

Synthesis again moved the unchanged units, by up to 2.7% (``u_coefgen``), as the
cell counts by unit in the next table show. The cause inside synthesis was not
traced, as for release 4.1.

==================  ===================  ===============
Unit                F24 (release 4.1)    F27 (a2384a4)
==================  ===================  ===============
u_kalman            32,878               32,948
u_pilot             20,337               20,207
u_rotator           9,735                9,817
u_coefgen           5,677                5,831
u_smoother          1,756                1,791
u_control           1,740                1,763
Top and memories    1,189                1,211
==================  ===================  ===============

Global routing left 6 tracks over the adjusted capacity on 6 GCells, all with
free tracks, as the region report shows: 1 in the west column's halo and
channel and 5 in the central region (release notes, limitation L31). Detailed
routing took them with no violation, and the layout was not made again for
them. The deck ran on the same 80 of 396 windows and left 147,395 markers of 14
stock rules unjudged, none of them GATE.S.1 this time.

5. Release run
==============

Run F28 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
release commit 91b09dc beside the lock, with an empty build folder and 8 layout
threads, in 38 minutes 48 seconds with ``make ci`` beside it. Its last lines
were these:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 10 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Of its 122 figures, 121 equal run F27's, and the other is the RTL simulation
time (22.8 s against 17.0 s). The synthesized netlist, the final DEF, netlist
and SPEF, and the LEF, both Liberty models, the SDC, the netlist, the SPEF, the
scan chain view and the Vt-mix report of ``make views`` equal run F27's by
SHA-256. The GDS has the same 13,196,708 records, and differs only in its 280
library and structure headers, which carry dates. Every project check beside the
command passed, as in run F27. ``make ci`` in a clean clone of 91b09dc with an
empty HOME passed in 18 minutes 37 seconds with run F28 beside it.

6. Rebuild
==========

Run F29 was ``make release-signoff RELEASE=4.2`` on the main line at commit
cd5eb73, which extracted 91b09dc into ``build/release-4.2`` and ran its own
``make signoff`` there with the release bars at 8 layout threads, in 38 minutes
15 seconds with ``make ci`` beside it. It ended ``SIGNOFF PASS tororo_cpt: 29
passed; not applicable: lock, frozen, antenna, rebuilt, levels``, with the
record check 27 of 27 and the lock check not applicable in the extracted tree.
Its synthesized netlist, final DEF, netlist and SPEF and every view equal run
F28's by SHA-256, and its GDS differs only in the 280 date records. ``make ci``
in a clean clone of commit 9827768 with an empty HOME passed in 18 minutes 5
seconds beside it.

7. Not checked
==============

No top-level case of the locked testbench drives frames back to back, and it
gave release 4.1's figures on every commit; the traffic cases are judged by the
control unit testbench alone, in two-state simulation and with the crossings'
internal levels (limitation L32). The windows of section 6 in which a
publication is under way, and the bound of 16 periods, rest on the derivation
of section 2 and on these tests; the worst case with frames in
the node was not driven on purpose, and the largest release seen in that class
is 12.33 periods. The 16 periods that section 4.3 asks of a write behind a
publication under way also rest on that derivation; the largest lead missed in
the testbench is 10.87 periods. The unit placement of run F27 was not looked
at.
