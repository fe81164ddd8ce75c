==========================
Tororo-CPT release notes
==========================

Tororo-CPT, the pilot-aided common-phase and Doppler tracker, is handed over as
one flat ASAP7 hard macro (cell ``tororo_cpt``) at 1.125 GHz with five SRAM
macros. Release 4.3, commit 5dc58de, is the current design and is signed off by
its release run F31. It is release 4.2 with the control unit's configuration
publication free to start in any ``ring_clk`` cycle, so that a publication that
falls due while an earlier one is under way, or the reload after a core reset,
no longer waits for frames that follow a write or the passing frame (section 1).
Its ports, pins, outline, clocks, modes and memories are those of release 4.2,
and its block was laid out again. Release 4.2, commit 91b09dc, is signed off by
its release run F28. It is release 4.1 with the control unit's configuration
publication and its reload after a core reset changed, so that frames sent back
to back no longer hold off every publication or the core's release (section 2).
Release 4.1, commit d99528d, is signed off by its release run F25. It is release
4.0 with the control unit's handling of a core reset mended: the configuration
that the core leaves reset on is the one that the ring holds at the release, and
the status, configuration and descriptor handshakes keep their order through the
reset (section 3). Releases 4.2 and 4.1 keep the ports, pins, outline, clocks,
modes and memories of release 4.0, and each block was laid out again. Release
4.0, commit e497331, is signed off by its release run F21. It takes every full
DM-RS symbol at two elements a cycle, whatever its group lengths, with the
function, ports, pins, outline, clocks, modes and memories of release 3.0
(section 4). It is rebuilt with ``make release-signoff RELEASE=4.0``. Release
3.0, commit b656efc, is signed off by its release run F18. It lays the netlist
of release 2.1 into a die of 35,995 um² instead of 38,999 um², with the same
function, ports, pin edges, clocks, modes and memories (section 5). Release 2.1,
commit e3fd7f7, is signed off by its release run F14. It has the RTL,
constraints, layout and views of release 2.0 (commit bd0425f) and adds top-level
testbench cases for the corners of the revised pilot phase estimator, with which
the sign-off command's mutant bar is met. Release 2.0 revised the estimator so
that the pilot port takes two elements a cycle, and its release run F10 passed
every check but the mutant bar, so release 2.0 itself is not signed off. Section
1 describes release 4.3, section 2 release 4.2, section 3 release 4.1, section 4
release 4.0, section 5 release 3.0, section 6 release 2.1, section 7 release
2.0, section 8 release 1.1 and section 9 release 1.0.

Release 1.1, commit b1a2730, is release 1.0 with its first functional ECO, made
on the routed database that release 1.0 signed off. Run F5 gave SIGNOFF PASS for
release 1.0 (30 checks passed) and for the ECO (31 checks passed). Both are
rebuilt with ``make release-signoff RELEASE=1.0`` or ``RELEASE=1.1``, which
extracts the release commit (10d358b or b1a2730) from the repository's history
into ``build/release-1.0`` or ``build/release-1.1`` and runs that commit's own
``make signoff`` there with the release bars, at the 4 layout threads they were
made with. Run F6 did so for release 1.1 in a fresh clone and gave SIGNOFF PASS
for both configurations, with netlists, DEFs and views byte for byte those of
run F5. The lock check reads no lock in the extracted tree and is not applicable
there (runs record r13_release_1_1_rebuild). Release 2.0 is rebuilt the same way
with ``make release-signoff RELEASE=2.0`` at its 8 layout threads. Run F11 did
so and repeated run F10's verdict, with netlists, DEF and views byte for byte
those of run F10 (runs record r19_release_2_0_rebuild). Release 2.1 is rebuilt
with ``RELEASE=2.1``, and run F15 did so with SIGNOFF PASS and the same files
(runs record r21_release_2_1). Release 3.0 is rebuilt with ``make
release-signoff RELEASE=3.0``, also at 8 layout threads, and run F19 did so with
SIGNOFF PASS and the files of run F18 (runs record r24_release_3_0). Release
4.0 is rebuilt with ``make release-signoff RELEASE=4.0`` at 8 layout threads,
and run F22 did so with SIGNOFF PASS and the files of run F21 (runs record
r26_release_4_0). The targets of sections 5 to 9 are those of the
release commits, run inside their extracted folders.

1. Release 4.3
==============

1.1 Change
----------

Release 4.3 changes the control unit alone, in its configuration publication
(runs record r29_release_4_3). The ring node commits the registers that a frame
writes together with the frame's last word, and a publication copies the
committed registers, so it can start in any ``ring_clk`` cycle and still carries
whole frames. A publication that falls due while an earlier one is under way
starts as soon as that handshake has closed, and no longer waits for the end of
the frame then in the node. Values written by a frame whose last word enters the
block at least 8 ``ring_clk`` periods before a rising edge of ``symbol_strobe``
are in use from that strobe on, whatever frames follow it (interface datasheet,
section 4.3).

After a core reset the node holds back the reload only while the frame that is
passing at the release is open, and frames that follow it no longer delay the
release. The core logic is released within 6 ``ring_clk`` periods with no
publication under way and within 7 with one under way, counted from the 4th
``clk`` edge after ``rst_n`` rises or from the passing frame's last word,
whichever is later (interface datasheet, section 6). To tell the passing frame
from the frames behind it, the node keeps a two-bit Gray-coded header count in
place of release 4.2's header parity, and the core sends the count that it
sampled at its release back to the node with the reload request, which rises
four ``clk`` periods later than in release 4.2 (control chapter, sections 5 and
8). In release 4.2 a publication started only in a cycle with no word in the
node or with a header in it, so it could wait up to 9 periods for the frame then
in the node.

1.2 Sign-off
------------

Run F30 ran ``make signoff SIGNOFF_FLAGS=--record`` on the main line at commit
96dc5f6, from an empty build folder at 8 layout threads, and ended ``SIGNOFF
PASS tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record``. Every project check beside the
command passed. The clock report, the Vt-mix report and the utilization report
were written, the scan shift passed through every chain and caught the chain
broken on purpose, and the four-state run of the netlist caught its run without
reset. The views agreed and refused the swapped SS and FF pair, and the pin
access trial refused the LEF's copy without the design rule width. The floorplan
check (71.0% placed) and the pin check passed on the same layout. The figures
that moved are given in the next table beside those of release 4.2's run F27.

=========================================================  ======================  ======================
Figure                                                     Release 4.2 (F27)       Release 4.3 (F30)
=========================================================  ======================  ======================
Synthesized cells, registers                               73,568, 15,834          75,112, 15,960
Standard-cell area (placed cells)                          12,631.5 um² (79,910)   12,760.2 um² (81,270)
Utilization, placed and routed                             70.5%, 71.6%            71.0%, 72.0%
Setup slack, ``func`` and ``shift``, SS                    +13.6 ps, +370.0 ps     +13.3 ps, +326.7 ps
Hold slack, FF                                             +12.0 ps                +8.9 ps
Port registers against the mean ``clk`` arrival at SS      13.5 ps                 11.0 ps
Power at the workload (memories)                           53.2 mW (33.3 mW)       53.1 mW (33.3 mW)
TT leakage of the cells, before and after the Vt recovery  95.7, 43.4 uW           86.5, 36.3 uW
SLVT, LVT, RVT after the recovery                          3.9, 12.3, 83.8%        2.8, 12.4, 84.8%
Wire length                                                531.1 mm                526.6 mm
Global routing overflow (tracks)                           6                       3
=========================================================  ======================  ======================

The port-register figure is that of the project's clock report, and the sign-off
command's own port skew reads 12.2 ps against its bar of 44.5 ps (15.8 ps in run
F27). Die, IR drop (0.20% and 0.19%), DRC (0 judged, 0 router violations),
coverage (99.7% and 99.1%), mutants (29 of 30 and 17 of 20, with the same
survivors 16, 97, 101 and 109), the goals and the bench figures equal release
4.2's. The control unit takes 126 registers more than in release 4.2, 112 of
them in the committed bank, and synthesis moved the unchanged units again
(runs record r29_release_4_3, section 4).

The release run F31 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of the release commit 5dc58de beside the lock, with an empty build folder
and 8 layout threads. The run took about 38 minutes with ``make ci`` beside it
and ended ``SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, with the record check comparing its figures with run
F30's (27 of 27 items passed), and every project check beside it passed. Of its
122 figures, 121 equal those of run F30, and the other is the RTL simulation
time. Its synthesized netlist, final DEF, netlist and SPEF and every view equal
run F30's by SHA-256, and its GDS differs from run F30's only in the dates of its
273 library and structure headers, so every figure of this section holds for the
release run. Release 4.3 is rebuilt with ``make release-signoff RELEASE=4.3`` at
8 layout threads. Run F32 did so on the main line and gave SIGNOFF PASS with 29
checks passed and the lock check not applicable in the extracted tree, with the
netlists, DEF, SPEF and views of run F31 byte for byte and its GDS but for the
header dates.

1.3 Views
---------

``make views`` writes the views of release 4.3 into ``build/tororo_cpt/views``,
with the files of section 9.1. The LEF has release 4.0's outline, obstructions
and pins, and the pin check found all 333 pins of run F30's final DEF at their
computed places. The netlist, the SPEF, the GDS, the timing models and the scan
chain view are new. The scan chains hold 1,029 flops on ``clk`` (15,435 in all,
chains 0 to 14) and 525 on ``ring_clk``, against 15,431 and 403 in release 4.2,
so scan patterns must follow the scan chain view of release 4.3. The
max_clock_tree_path arc of ``clk`` is 442.5 ps at SS and 239.9 ps at FF (429.0
and 231.4 ps in release 4.2), and that of ``ring_clk`` 237.4 and 130.4 ps (228.6
and 124.6 ps) (integration notes, section 12). Clock-to-output delays are 367.7
to 821.8 ps at SS and 187.4 to 423.3 ps at FF. The SDC view holds the same
budgets.

1.4 Known limitations
---------------------

The limitations of release 4.2 (section 2.4) and those that it carries forward
stand for release 4.3, with the figures of run F30 where they differ. The setup
slack is +13.3 ps and hold at FF +8.9 ps (L7 and L17). The layout holds 81,270
placed cells (L6 and L15). The TT leakage of the cells after the Vt recovery is
36.3 uW, and the block's, memories included, an estimated 680.8 uW (L22). The
``ring_clk`` registers arrive at 248.5 ps on average at SS (L23). The DRC deck
ran on 80 of the die's 396 windows and left 147,872 markers of 14 stock rules
unjudged (L21). Global routing left 3 tracks of overflow on 3 GCells, all in the
central region. Detailed routing took them with no violation, and the layout was
not made again for them (L31). Release 4.3 adds no limitation.

2. Release 4.2
==============

2.1 Change
----------

Release 4.2 changes the control unit alone, in the configuration publication and
in the reload after a core reset. A publication starts between frames again, in
a ``ring_clk`` cycle with no word in the node or with a header in it, as in
release 4.0, so frames sent back to back no longer hold off every publication. A
frame that is passing at the release of a core reset delays the release until
its last word.

The node flips a header parity at each header and holds with the published bank
the parity of a header that is in the node as the publication starts. The core
samples the parity at its release, and it counts a bank published with a header
in the node only once that header is shown to have entered after the release.
In release 4.1 a publication started only in a cycle with no word in the node,
so frames sent back to back held it off, and with it the release after a core
reset. Release 4.3 replaces the parity by a header count and lets a publication
start in any cycle (section 1.1).

2.2 Sign-off
------------

Run F27 ran ``make signoff SIGNOFF_FLAGS=--record`` on the main line at commit
a2384a4, from an empty build folder at 8 layout threads, and ended ``SIGNOFF
PASS tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record``. Every project check beside the command passed. The clock report, the
Vt-mix report and the utilization report were written, the scan shift passed
through every chain and caught the chain broken on purpose, and the four-state
run of the netlist caught its run without reset. The views agreed and refused
the swapped SS and FF pair, and the pin access trial refused the LEF's copy
without the design rule width. The floorplan check (70.5% placed) and the pin
check passed on the same layout. The figures that moved are given in the next
table beside those of release 4.1's run F24.

=========================================================  ======================  ======================
Figure                                                     Release 4.1 (F24)       Release 4.2 (F27)
=========================================================  ======================  ======================
Synthesized cells, registers                               73,312, 15,825          73,568, 15,834
Standard-cell area (placed cells)                          12,589.6 um² (79,702)   12,631.5 um² (79,910)
Utilization, placed and routed                             70.4%, 71.5%            70.5%, 71.6%
Setup slack, ``func`` and ``shift``, SS                    +13.8 ps, +357.7 ps     +13.6 ps, +370.0 ps
Hold slack, FF                                             +10.6 ps                +12.0 ps
Port registers against the mean ``clk`` arrival at SS      16.9 ps                 13.5 ps
Power at the workload (memories)                           53.2 mW (33.3 mW)       53.2 mW (33.3 mW)
TT leakage of the cells, before and after the Vt recovery  83.3, 43.9 uW           95.7, 43.4 uW
SLVT, LVT, RVT after the recovery                          4.1, 12.3, 83.5%        3.9, 12.3, 83.8%
Line and branch coverage                                   99.7%, 99.0%            99.7%, 99.1%
Wire length                                                527.5 mm                531.1 mm
Global routing overflow (tracks)                           3                       6
=========================================================  ======================  ======================

The port-register figure is that of the project's clock report, and the sign-off
command's own port skew reads 15.8 ps against its bar of 44.5 ps (18.2 ps in run
F24). Die, IR drop (0.20% and 0.19%), DRC (0 judged, 0 router violations),
mutants (29 of 30 and 17 of 20, with the same survivors 16, 97, 101 and 109), the
goals and the bench figures equal release 4.1's. The control unit takes nine
flops more than in release 4.1, three in the ring node and six on the core side.

The release run F28 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of the release commit 91b09dc beside the lock, with an empty build folder
and 8 layout threads. The run took 38 minutes 48 seconds with ``make ci`` beside
it and ended ``SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, with the record check comparing its figures with run
F27's (27 of 27 items passed), and every project check beside it passed. Of its
122 figures, 121 equal those of run F27, and the other is the RTL simulation
time. Its synthesized netlist, final DEF, netlist and SPEF and every view equal
run F27's by SHA-256, and its GDS differs from run F27's only in the dates of its
280 library and structure headers, so every figure of this section holds for the
release run. Release 4.2 is rebuilt with ``make release-signoff RELEASE=4.2`` at
8 layout threads. Run F29 did so on the main line and gave SIGNOFF PASS with 29
checks passed and the lock check not applicable in the extracted tree, with the
netlists, DEF, SPEF and views of run F28 byte for byte and its GDS but for the
header dates.

2.3 Views
---------

``make views`` writes the views of release 4.2 into ``build/tororo_cpt/views``,
with the files of section 9.1. The LEF has release 4.0's outline, obstructions
and pins, and the pin check found all 333 pins of run F27's final DEF at their
computed places. The netlist, the SPEF, the GDS, the timing models and the scan
chain view are new. The scan chains hold 1,028 or 1,029 flops on ``clk`` (15,431
in all, chains 0 to 14) and 403 on ``ring_clk``, against 15,425 and 400 in
release 4.1, so scan patterns must follow the scan chain view of release 4.2.
The max_clock_tree_path arc of ``clk`` is 429.0 ps at SS and 231.4 ps at FF
(428.0 and 236.3 ps in release 4.1), and that of ``ring_clk`` 228.6 and 124.6 ps
(228.0 and 127.7 ps) (integration notes, section 4). Clock-to-output delays are
346.3 to 770.9 ps at SS and 178.4 to 392.4 ps at FF. The SDC view holds the same
budgets.

2.4 Known limitations
---------------------

The limitations of release 4.1 (section 3.4) and those that it carries forward
stand for release 4.2, with the figures of run F27 where they differ. The setup
slack is +13.6 ps and hold at FF +12.0 ps (L7 and L17). The layout holds 79,910
placed cells (L6 and L15). The TT leakage of the cells after the Vt recovery is
43.4 uW, and the block's, memories included, an estimated 687.9 uW (L22). The
``ring_clk`` registers arrive at 240.4 ps on average at SS (L23). The DRC deck
ran on 80 of the die's 396 windows and left 147,395 markers of 14 stock rules
unjudged, none of them GATE.S.1 (L21). Global routing left 6 tracks of overflow
on 6 GCells, 1 in the west column's halo and channel and 5 in the central
region. Detailed routing took them with no violation, and the layout was not
made again for them (L31).

3. Release 4.1
==============

3.1 Change
----------

Release 4.1 changes the control unit alone (runs record r27_release_4_1). The
core asks the ring for the reload of its configuration copy only once its own
``rst`` has fallen, and takes as the reload only a bank whose publication began
after that. Registers written during a core reset are therefore in use from the
release. A frame that is passing at the release delays it until its last word,
and its registers are in use from the release too (control chapter, sections 2
and 5). The core reset no longer clears ``cfg_ack``, ``desc_ack`` or
``status_ack``, so each falls only after its request and every held bank is
stable while it is captured. A status register read during a core reset shows
its value from before the reset or zero (interface datasheet, section 4.2). The
release of the core units stays within 6 ``ring_clk`` periods of ``rst`` when
the ring is idle and no publication is under way, and within 7 with one under
way (interface datasheet, section 6). The control unit testbench measured at
most 3.38 periods with the ring idle.

In release 4.0 the core left reset on the configuration published as the reset
began, a frame passing at the release did not delay it, and a status read
around a core reset could return a word mixed from before and after the reset.
A new unit testbench of the control unit judges both at the unit's ports and
crossings, with the internal levels of the crossings (unit testbench README,
section 13). The locked testbench gives release 4.0's figures.

3.2 Sign-off
------------

Run F24 ran ``make signoff SIGNOFF_FLAGS=--record`` on the main line at commit
0a61390, from an empty build folder at 8 layout threads, in 28 minutes 55
seconds, and ended ``SIGNOFF PASS tororo_cpt: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record``. Every project check beside the command
passed. The figures that moved are given in the next table beside those of
release 4.0's run F20.

======================================  ======================  ======================
Figure                                  Release 4.0 (F20)       Release 4.1 (F24)
======================================  ======================  ======================
Synthesized cells, registers            72,382, 15,821          73,312, 15,825
Standard-cell area (placed cells)       12,522.7 um² (78,784)   12,589.6 um² (79,702)
Utilization, placed and routed          70.35%, 71.3%           70.4%, 71.5%
Setup slack, ``func`` and ``shift``,    +11.6 ps, +345.1 ps     +13.8 ps, +357.7 ps
SS
Hold slack, FF                          +12.5 ps                +10.6 ps
Port registers against the mean         9.9 ps                  16.9 ps
``clk`` arrival at SS
Power at the workload (memories)        53.1 mW (33.3 mW)       53.2 mW (33.3 mW)
TT leakage of the cells, before and     90.1, 45.2 uW           83.3, 43.9 uW
after the Vt recovery
SLVT, LVT, RVT after the recovery       4.5, 12.2, 83.4%        4.1, 12.3, 83.5%
Wire length                             520.4 mm                527.5 mm
======================================  ======================  ======================

Die, IR drop (0.20% and 0.19%), DRC (0 judged, 0 router violations), coverage
(99.7% and 99.0%), mutants (29 of 30 and 17 of 20, the same four survivors), the
goals and the bench figures equal release 4.0's. The control unit takes 18
synthesized cells and four flops more, and the other units moved by up to 1.8%
with the same RTL, because synthesis maps the flat design differently (runs
record r27_release_4_1, section 4). The port-register figure is that of the
project's clock report, and the sign-off command's own port skew reads 18.2 ps
against its bar of 44.5 ps.

The release run F25 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of the release commit d99528d beside the lock, with an empty build folder
and 8 layout threads. The run took 28 minutes 5 seconds and ended ``SIGNOFF PASS
tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with
the record check comparing its figures with run F24's (27 of 27 items passed),
and every project check beside it passed. Of its 122 figures, 121 equal those of
run F24, and the other is the RTL simulation time. Its synthesized netlist,
final DEF, netlist and SPEF and every view equal run F24's by SHA-256, and its
GDS differs from run F24's only in the dates of its 274 library and structure
headers, so every figure of this section holds for the release run. Release 4.1
is rebuilt with ``make release-signoff RELEASE=4.1`` at 8 layout threads. Run
F26 did so on the main line and gave SIGNOFF PASS with 29 checks passed and the
lock check not applicable in the extracted tree, with the netlists, DEF, SPEF
and views of run F25 byte for byte and its GDS but for the header dates.

3.3 Views
---------

``make views`` writes the views of release 4.1 into ``build/tororo_cpt/views``,
with the files of section 9.1. The LEF has release 4.0's outline, obstructions
and pins, and the pin check found all 333 pins of run F24's final DEF at their
computed places. The netlist, the SPEF, the GDS, the timing models and the scan
chain view are new. The scan chains hold 1,028 or 1,029 flops on ``clk`` (15,425
in all, chains 0 to 14) and 400 on ``ring_clk``, against 15,421 on ``clk`` in
release 4.0. The max_clock_tree_path arc of ``clk`` is 428.0 ps at SS and 236.3
ps at FF (448.1 and 240.3 ps in release 4.0), and that of ``ring_clk`` 228.0 and
127.7 ps (230.8 and 126.7 ps) (integration notes, section 4). Clock-to-output
delays are 363.9 to 797.1 ps at SS and 188.0 to 402.3 ps at FF. The SDC view
holds the same budgets.

3.4 Known limitations
---------------------

The limitations of release 4.0 (section 4.5) and those that it carries forward
stand for release 4.1, with the figures of run F24 where they differ. The
setup slack is +13.8 ps and hold at FF +10.6 ps (L7 and L17). The layout holds
79,702 placed cells (L6 and L15). The TT leakage of the cells after the Vt
recovery is 43.9 uW, and the block's, memories included, an estimated 688.4 uW
(L22). The ``ring_clk`` registers arrive at 244.6 ps on average at SS (L23). The
DRC deck ran on 80 of the die's 396 windows and left 150,896 markers of 15
stock rules unjudged, 11 of them GATE.S.1 at x = 133.9 um, y = 38.1 to 38.3 um
(L21). Mutant 97 of L24 is now caught by the control unit testbench, which the
sign-off command does not count (unit testbench README, section 13.4). The next
table adds the limitations found for release 4.1.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Id
     - Limitation
     - Consequence and handling
   * - L31
     - Global routing of run F24 left 3 GCell edges one track each over their
       adjusted capacity, with free tracks: 2 in the west column's halo and
       channel and 1 in the central region. The plan asks for no overflow in
       any region.
     - Detailed routing took them with no violation, and the layout was not
       made again for them (runs record r27_release_4_1, section 4).
   * - L32
     - The control unit testbench reads the crossings' internal levels and
       runs in two-state simulation, so its unknown-value checks cannot fire.
     - The crossing rules of the control chapter (section 8) are judged there
       at every load and capture over about 32,000 core resets a seed. The
       four-state simulation of the top, with its reset and crossing runs,
       passes on release 4.1.

4. Release 4.0
==============

4.1 Change
----------

Release 4.0 changes the pilot path from the correlation to the Kalman engine.
In release 3.0 a full DM-RS symbol made mostly of groups shorter than 8 beats
was paced by the Kalman engine's initiation interval of 8 cycles, by the CORDIC
units and the 32-entry measurement FIFO in front of it, by the two Gold
generators and by the single descriptor read (design review item T5). Release
4.0 keeps each group's correlation sums and element count in the forward memory
until the sweep of its symbol reaches the user, so that every stage up to the
memory takes a three-beat group every 3 cycles and the engine no longer paces
the port. The new path is given in the specification (sections 3.1, 4 and
6), the pilot phase estimator chapter (sections 6 and 7) and the Kalman engine
chapter (sections 8.3 and 9). Its parts are given in the next table beside those
of release 3.0.

======================== ================================ ================================
Part                     Release 3.0                      Release 4.0
======================== ================================ ================================
Measurement storage      32-entry FIFO in the estimator   Measurement store in the Kalman
                                                          engine: bits 224:145 of word u
                                                          of forward bank k, behind a
                                                          write buffer of three places
Flow control             FIFO places for every vector in  Three store credits, taken by a
                         flight                           group's last beat or a symbol
                                                          end as it leaves the beat queue
Vectoring CORDIC         Three units ahead of the FIFO    The same three units behind the
                                                          store, fed as the sweep nears
                                                          the user
Gold generators          Two, taking groups in turn       Four, taking groups in turn
Descriptor reads         One outstanding                  Pipelined, at most 3 in any 8
                                                          cycles, each answered 3 cycles
                                                          after acceptance, 8 queued
Kalman engine            Takes the FIFO's head            Takes the store's head, offers
                                                          the state port to descriptor
                                                          reads, 4 multipliers, 8 cycles
                                                          a measured user as before
======================== ================================ ================================

A store for user u of symbol k is written into bank k only once the sweep of
symbol k-1 has passed user u, by the bank rule of the Kalman engine chapter
(section 8.2), which assertions in the RTL check. Which users are stored is
known only from the store's record in flops, which a core reset clears with the
estimator's credits, so a word left in a bank is never taken after a reset or
for a later symbol. The engine takes the same measurement entries in the same
order as from release 3.0's FIFO, and every result is bit-exact against the
reference model and the locked cases. The estimator's hold-back of a group's
last beat guards the update bound but never acts, because the store's record of
two symbols bounds the work that it counts at 2,626 cycles, below ``HOLD_WORK``
of 3,400 (design review item U4).

The design review of the revised chapters and RTL (design review, section 9)
lists the three findings on the plan (items M1 to M3) and five of its own (U1 to
U5), each with its fix and the test or run that covers it. Synthesis gives
72,382 standard cells and 10,776.9 um² against 69,325 and 10,544.9 um² in
release 3.0, 232.0 um² more where the plan expected about 500 um² less, because
the store's read-back path and the generators' jump matrices were larger than
planned (runs record r25_release_4_0_rtl). The block has 15,821 flops against
16,493.

4.2 At the ports
----------------

Release 4.0 keeps the ports, their timing and every outcome of release 3.0 but
three. The first is ``pilot_tready``. It is registered and high while a beat
accepted in the next cycle finds an entry of the 24-beat queue, as before, but
once the first group of a symbol has been set up the port now takes every group
of three beats or more at one beat a cycle, with no gap at a group boundary,
whatever the mix of group lengths. It falls behind only while the measurements of
a symbol cannot yet be stored because the sweep of the symbol before has not
passed the users concerned, which happens behind a pilot-less symbol or behind
queued sweeps (interface datasheet, section 3.2). The testbench printed the
intake figures of the next table. Intake counts 1,000 times the pilot elements
accepted over the cycles from the first offered to the last accepted beat, with
each symbol offered at one beat a cycle.

==================================================== ============ ============= ==============
Figure                                               Release 3.0  Release 4.0   Goal
                                                     (run F18)    (run F20)
==================================================== ============ ============= ==============
Lowest of the timeline run (elements a kilocycle)    1,911        2,000         1,990 at least
Uniform full 16-layer DM-RS symbol                   2,000        2,000         1,990 at least
Mixed full DM-RS symbol, 128 short and 128 long      1,911        2,000
groups
Short-heavy full DM-RS symbol (252 short groups)     1,829        2,000         1,990 at least
Mixed symbol behind a pilot-less symbol              1,872        1,997         1,990 at least
256 three-beat groups behind a pilot-less symbol     9            4             4 at most
(cycles a group, rounded up)
Serial span of intake, update and rotation (cycles)  40,056       39,455        40,180
==================================================== ============ ============= ==============

The goals of the lowest, short-heavy, behind-pilot-less and three-beat figures
are locked limits, the uniform symbol's goal is the project's own, and the serial
span must stay within one symbol period. The uniform, mixed and short-heavy
symbols were each taken in 13,103 cycles for their 13,104 beats, and the mixed
symbol behind a pilot-less symbol in 13,119. The 256 three-beat groups behind a
pilot-less symbol take 810 cycles, 3.2 cycles a group, because each
store waits until the pilot-less sweep has passed its user and that sweep takes
up to 4 cycles a user while descriptor reads hold three cycles in eight (design
review items U3 and U5). A pilot-less sweep can therefore last up to about 1,024
cycles instead of about 520.

The second is the strobe-spacing rule of the interface datasheet (section 3.5),
derived again because the port now takes a symbol of short groups much faster
than the engine updates it (design review item M2). A sweep ahead counts 545
cycles and 6 more for each measured group of its symbol, and the update bound
holds for a symbol while at most 3,200 cycles of sweeps are queued at its start.
The queue stays at 620 cycles or less when each symbol starts at least 545 + 6g
cycles after the one before, g being that symbol's measured groups. Release
3.0's statement that strobes 560 cycles apart never queue a pilot-less sweep is
withdrawn, because 184 three-beat groups in the first 560 cycles count about
1,650 cycles, so pilot-less symbols behind such a symbol at 560-cycle spacing
queue one behind another. In the SoC the strobes are one symbol period apart,
and no sweep waits.

The third is the count of waiting pilot-less symbols for the strobe overrun
(pilot phase estimator chapter, section 6.2, design review item U1). A pilot-less
symbol's end counts as waiting from the strobe that closes it until the engine
opens its sweep, including while the store's write buffer and record hold it. Up
to 765 can wait, and a strobe that would add one more is lost and sets
``strobe_overrun``, the same strobe that release 3.0 loses in the testbench's
case ``re4_strobe_overrun``.

Pins, outline, supply straps, clocks, modes, port budgets and memories are those
of release 3.0. The layout scripts, the pin list and the constraints are
unchanged since the release 3.0 commit. The pin check found every pin of run
F20's final DEF at its computed place, and the LEF has the pin groups, layers,
pin sizes, obstructions and supply straps that release 3.0's LEF has (runs
record r26_release_4_0, section 5), so a chip that integrated release 3.0 keeps
its pin connections.

4.3 Sign-off
------------

Run F20 ran ``make signoff SIGNOFF_FLAGS=--record`` on the main line at commit
c27bb21 with ``signoff/pending`` empty, at 8 layout threads, in 25 minutes 56
seconds. It reported these lines, among others:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 411 s
    PASS  bench        16 of 16 items passed, 632 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  mutants      2 of 2 items passed, 1404 s
    PASS  gatesim      24 of 24 items passed, 1413 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals check read the four intake goals as met, the update bound at 3,262 × 4
= 13,048 against 15,360 and the die at 35,995 um² against 36,000 um². The
figures of run F20 are given in the next table beside those of release 3.0's run
F17, which equal those of its release run F18.

======================================  ======================  ======================
Figure                                  Release 3.0 (F17)       Release 4.0 (F20)
======================================  ======================  ======================
Die area                                35,995 um²              35,995 um²
Utilization (cells, taps and macros)    70.9%                   71.3%
Synthesized cells                       69,325                  72,382
Standard-cell area (placed cells)       12,406.3 um² (76,365)   12,522.7 um² (78,784)
Setup slack, ``func``, SS               +13.5 ps                +11.6 ps
Hold slack, FF                          +12.1 ps                +12.5 ps
Port registers against the mean         18.7 ps                 9.9 ps
``clk`` arrival at SS
IR drop, VDD and VSS                    0.20%, 0.19%            0.20%, 0.19%
Power at the workload (memories)        50.7 mW (33.3 mW)       53.1 mW (33.3 mW)
TT leakage of the cells, before and     78.3, 35.5 uW           90.1, 45.2 uW
after the Vt recovery
SLVT, LVT, RVT after the recovery       3.1, 12.4, 84.5%        4.5, 12.2, 83.4%
DRC (judged), router violations         0, 0                    0, 0
Wire length                             517.0 mm                520.4 mm
Line and branch coverage                99.8%, 99.0%            99.7%, 99.0%
Mutants caught, all and control         28 of 30, 19 of 20      29 of 30, 17 of 20
======================================  ======================  ======================

The port-register figure is that of the project's clock report, and the sign-off
command's own port skew reads 13.0 ps. The standard cells take 116.4 um² more
than in release 3.0, from the fill and decap of the same rows, and the area
account by step and by unit is given in the runs record r26_release_4_0 (section
2). The cells leak 9.7 uW more after the Vt recovery, with 3,508 cells left SLVT
against 2,354, and power at the workload is 2.5 mW higher outside the memories.
The causes of both rises were not traced. The memories add an estimated 644.5 uW
of leakage and 33.3 mW at the workload, as before.

The project's own checks beside the command passed. The clock report ran at
three corners in both modes, the scan shift passed through all sixteen chains
and caught chain 7 broken on purpose alone, and the four-state run of the routed
netlist passed with its run without reset caught. The Vt-mix report and the
utilization report (71.3%) were written, the views agreed and the SS model given
as the FF model was refused, and the pin access trial routed every pin of the
LEF and refused its copy without the design rule width. The pin check, run by
hand on the final DEF of run F20, found all 333 pins at their computed places.

The release run F21 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of the release commit e497331 beside the lock, with an empty build folder
and 8 layout threads. The run took 32 minutes 20 seconds and ended ``SIGNOFF
PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels``,
with the record check comparing its figures with run F20's (27 of 27 items
passed), and every project check beside it passed. Of its 122 figures, 121 equal
those of run F20, and the other is the RTL simulation time. Its synthesized
netlist, final DEF, netlist and SPEF and every view equal run F20's by SHA-256,
and its GDS differs from run F20's only in the dates of its 277 library and
structure headers, so every figure of this section holds for the release run.

4.4 Views
---------

``make views`` writes the views of release 4.0 into ``build/tororo_cpt/views``,
with the files of section 9.1: the GDS, the LEF, the Liberty models at SS and
FF, the netlist, the SPEF, the SDC, the scan chain view and the Vt-mix and
leakage report. The LEF has release 3.0's outline, obstructions and pins
(section 4.2). The netlist, the SPEF, the GDS and the timing models are new,
since the logic changed. The SDC view holds the same budgets.
The scan chains hold 1,028 or 1,029 flops on ``clk`` (15,421 in all, chains 0
to 14) and 400 on ``ring_clk``, against 1,072 or 1,073 in release 3.0, so scan
patterns must follow the scan chain view of release 4.0. The timing models give
other clock insertion delays. The max_clock_tree_path arc of ``clk`` rises from
419.8 to 448.1 ps at SS and from 225.4 to 240.3 ps at FF, and that of
``ring_clk`` falls from 314.8 to 230.8 ps at SS and from 170.1 to 126.7 ps at FF
(integration notes, section 4). Clock-to-output delays are 393.8 to 760.4 ps at
SS and 202.6 to 389.5 ps at FF.

4.5 Known limitations
---------------------

Limitation L13 of release 2.0 is closed. Every full DM-RS symbol is taken at two
elements a cycle, and run F20 met the four locked intake goals: 2,000 elements a
kilocycle for the lowest symbol of the timeline run and for the short-heavy
symbol, 1,997 for the mixed symbol behind a pilot-less symbol and 4 cycles a
group for the three-beat groups behind a pilot-less symbol. What remained of L9
closes with it, because the serial span of intake, update and rotation stays
within one symbol period whatever the group lengths (39,455 cycles in the
timeline run). L18 is replaced by L24, since release 3.0's survivors 2 and 18
are not in release 4.0's draw. L19 does not apply between releases 3.0 and 4.0,
whose pins are the same.

The other limitations of release 3.0 (section 5.4) and those that it carries
forward stand for release 4.0, with the figures of run F20 where they differ.
Among them are the release rules for software of L11 (design review items E3 and
E4), the cycle margins of release cases rc6, rc13, rc17 and rc24 of L14, and the
DRC windows of L21: the deck ran on 80 of the die's 396 windows and left 149,688
markers of 15 stock rules unjudged, 11 of them GATE.S.1 at one cell abutment at
x = 117.6 um, y = 46.2 to 46.5 um. The setup slack of +11.6 ps leaves little
margin for an ECO (L7), and hold at FF is +12.5 ps with the flow's hold repair
stopping at its margin of 10 ps (L17). The estimator now takes 19,974
synthesized cells, but the layout holds 78,784 placed cells, 58% above the
statement of work's 50,000 (L6 and L15). The TT leakage of the cells after the
Vt recovery is 45.2 uW, and the block's, memories included, an estimated 689.7
uW (L22). The ``ring_clk`` pin stays at the west end of the ring group (L23), and
its registers now arrive at 250.9 ps on average at SS. The pin check still
recomputes the ranges from the placed design's own memory columns (L20). The
next table adds the limitations found for release 4.0.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Id
     - Limitation
     - Consequence and handling
   * - L24
     - The mutant check leaves mutants 16, 97, 101 and 109 alive and catches 29
       of 30 and 17 of 20 in control logic. Mutant 16 forces bit 7 of the
       engine's magnitude normalizer, and its proof passes on the noise chain
       of one lane. The argument that carries that lane to the ports was made
       for release 3.0's engine and not repeated. Mutant 101 moves only the
       cycle in which some predictions issue. Mutant 109 pops the store's head
       around a reset, which the reset then clears, and is argued, not proved.
       Mutant 97 is release 3.0's control survivor of the register ring.
     - The bars of 26 and 14 are met. Mutant 101 is caught by the descriptor
       unit testbench. The answers to the others are in the mutant proofs
       README (sections 3 and 5) and the unit testbench README (section 12).
   * - L25
     - No top-level case holds the dense symbol followed by pilot-less symbols
       at the spacing rule that design review item M2 describes. The locked
       testbench judges update spans behind pilot-less symbols only (at most
       3,262 cycles in run F20).
     - The span unit testbench judges the sequence, with a largest span of
       2,865 of 3,840 cycles for seeds 1 to 3. The top-level case is listed
       for the next change of the locked testbench.
   * - L26
     - The estimator's hold-back never acts, because the store's record bounds
       the work that it counts at 2,626 cycles against ``HOLD_WORK`` of 3,400,
       and the estimator's order rules keep a discard from reaching the store
       (design review item U4). No locked case reaches either, so a mutant of
       the hold-back, of the estimator's response to it or of the store's
       discard path would survive the locked testbench.
     - The hold-back is judged by the store unit testbench built with
       ``HOLD_WORK`` = 2,000 and by the estimator testbench's hold-back runs.
       The discard path is left as a guard that operation does not reach.
   * - L27
     - Synthesis gives 232.0 um² more standard-cell area than release 3.0,
       where the plan of the change expected about 500 um² less, because the
       store's read-back path and the generators' jump matrices are larger
       than planned. The routed standard cells take 12,522.7 um² against
       12,406.3 um².
     - The die is unchanged. The placed design fills 70.35% of the core, inside
       the floorplan check's window of 68 to 73%, and no area recovery was
       tried.
   * - L28
     - Behind a pilot-less symbol, each store waits until the pilot-less sweep
       has passed its user, and that sweep takes up to 4 cycles a user (about
       1,024 cycles) while descriptor reads hold three cycles in eight (design
       review items U3 and U5). 256 three-beat groups then take 810 cycles,
       3.2 cycles a group, printed as 4.
     - The goal of at most 4 cycles a group is met with no margin in the
       printed figure. Writing at once behind a pilot-less symbol would take
       the groups in 767 cycles, but needs the bank rule's assertions restated.
   * - L29
     - The credit round trip of about 7 cycles, the store's five result places
       and the bound of 8 cycles on a descriptor write between sweeps (design
       review item U2) are derived in the chapters and judged by the unit
       testbenches, not measured in the whole block. Power at the workload
       rose by 2.5 mW outside the memories, and its cause was not traced.
     - The locked testbench passes with them, and the unit testbenches fail
       on the probes that break each (unit testbench README, sections 11 and
       12).

5. Release 3.0
==============

5.1 Change
----------

Release 3.0 changes the outline and the pins and nothing at the ports' function
or registers. Its RTL, constraints, synthesis script and locked testbench are
those of release 2.1, and the synthesized netlist of run F17 is that of run F14
byte for byte. The layout is made again in a die of 170.046 × 211.680 um
(35,995 um²) instead of 177.012 × 220.320 um (38,999 um²), 7.7% less, with the
core 165.726 × 207.360 um, inset by 2.16 um as before. The four instances on
each die make this area a direct cost.

Releases 1.0 to 2.1 kept the outline that was fixed at RTL freeze from the
statement of work's 56% starting utilization. Release 3.0 is a derivative whose
outline is set by area recovery instead, since 56% of a core of this size would
hold less than the cells that release 2.1 already has. This is a new agreement
with chip integration, which must take the new outline, supply straps and pins
(integration notes, sections 2, 3 and 8). The outline is derived in the
specification (sections 8.1, 8.2, 8.3 and 8.5) from the area account of release
2.1 (run C1, runs record r22_area_account), and the floorplan was judged at
global routing in runs G1 to G6 (runs record r23_release_3_0_floorplan). The
review of the change found three faults in its first plan, which are fixed
(design review, section 8, items A1 to A3).

The changes of the layout are given in the next table. Macro positions are the
lower left corners in the coordinates of the die.

================================  ==============================  ==============================
Item                              Release 2.1 (run F14)           Release 3.0 (run F17)
================================  ==============================  ==============================
Die                               177.012 × 220.320 um            170.046 × 211.680 um
Core                              172.692 × 216.000 um            165.726 × 207.360 um
Outline set by                    56% starting utilization        Area recovery
West column (MY),                 x = 2.160, y = 49.152 and       x = 2.160, y = 40.512 and
u_fwd_ram1 and u_fwd_ram0         134.160 um                      125.520 um
East column (R0),                 x = 141.588, y = 49.152 and     x = 134.622, y = 40.512 and
u_fwd_ram2 and u_state_ram        134.160 um                      125.520 um
u_coef_ram (R0)                   100.494, 2.160 um               96.984, 2.160 um
Pin-edge channels                 4 um                            2 um
Placement density                 0.60                            0.67
Floorplan check, placed           53 to 68%                       68 to 73%
utilization
Pin positions                     Pin placer, within each         Computed from the outline and
                                  group's range                   the pin list ``flow/pins.tsv``
M9 supply straps                  16 VDD, 16 VSS                  15 VDD, 16 VSS
================================  ==============================  ==============================

The same five memories keep their orientations and pin edges, and the columns
move with the outline. The narrower channels give 760 um² of rows back to
placement. The pin rule of the specification (section 8.3) places each pin from
the outline, the memory columns and its place in the pin list, so a later layout
of this outline keeps every pin, and ``make check-pins`` in CI recomputes every
pin of the placed DEF by that rule. The east VDD strap of release 2.1
(x = 167.16 um) no longer fits the narrower core.

The Vt recovery gained one step. A swapped cell can slow a path that holds no
swapped cell, as a load on one of its nets or as the driver of a side input,
and the recovery's passes judged only a swapped cell's own slack. On the release
3.0 layout a side input's slew took the setup slack 1.4 ps below the recovery's
margin of 10 ps. Now, while the worst setup slack lies under that margin and
under its value before the recovery, every swapped neighbour of a cell on the
late paths goes back one step. In run F17 this returned 281 cells, and the
flow's setup slack after the recovery was 10.0 ps.

5.2 Sign-off
------------

Run F17 ran ``make signoff SIGNOFF_FLAGS=--record`` in the main line's build
folder at commit 8dd9f7b, at 8 layout threads, in 35 minutes 41 seconds. It read
the same final DEF and GDS as run F16 before it, which ran the sign-off
command's layout and timing checks alone (both reports give the same SHA-256),
and gave every figure of the layout that run F16 gave. It reported these lines,
among others:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 496 s
    PASS  bench        16 of 16 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 1693 s
    PASS  ir           2 of 2 items passed, 1706 s
    PASS  gatesim      24 of 24 items passed, 1957 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tororo_cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals check read a die area of 35,995 um² against the limit of 36,000 um².
With ``--record`` the record check writes the figures and compares none, so it
is not applicable in run F17.

The release run F18 then ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of the release commit b656efc beside the lock, with an empty build folder
and 8 layout threads, in 44 minutes 25 seconds. It ended ``SIGNOFF PASS
tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with
the record check comparing its figures with run F17's (27 of 27 items passed),
and every project check beside it passed. Its synthesized netlist, final DEF,
netlist and SPEF and every view equal run F17's by SHA-256, and its GDS differs
from run F17's only in the dates of its 263 library and structure headers
(runs record r24_release_3_0). The figures of run F17, which are those of run
F18, are given in the next table beside those of run F14.

======================================  ======================  ======================
Figure                                  Release 2.1 (F14)       Release 3.0 (F17)
======================================  ======================  ======================
Die area                                38,999 um²              35,995 um²
Utilization (cells, taps and macros)    65.3%                   70.9%
Standard-cell area (placed cells)       12,380.7 um² (76,175)   12,406.3 um² (76,365)
Taps and row-end cells                  96.3 um² (3,304)        91.6 um² (3,142)
Setup slack, ``func``, SS               +14.7 ps                +13.5 ps
Hold slack, FF                          +7.0 ps                 +12.1 ps
Port skew, ``clk`` at SS                27.9 ps                 18.7 ps
IR drop, VDD and VSS                    0.19%, 0.20%            0.20%, 0.19%
Power at the workload (memories)        50.4 mW (33.3 mW)       50.7 mW (33.3 mW)
TT leakage of the cells, before and     75.9, 29.1 uW           78.3, 35.5 uW
after the Vt recovery
SLVT, LVT, RVT after the recovery       2.1, 13.0, 84.9%        3.1, 12.4, 84.5%
DRC (judged), router violations         0, 0                    0, 0
Wire length                             538.0 mm                517.0 mm
Mutants caught, all and control         28 of 30, 19 of 20      28 of 30, 19 of 20
======================================  ======================  ======================

The Vt mix meets the limits of at most 35% SLVT and at least 30% RVT with wide
margins, but the cells leak 6.3 uW more after the recovery than in release 2.1.
The layout reached the recovery with 10.0 ps of setup slack on the flow's own
extraction, against 22.8 ps in release 2.1, so fewer cells could leave SLVT
(2,354 stay, against 1,595). The memories add an estimated 644.5 uW, as before.
Of the report's 122 figures, 59 equal those of run F14, among them every
figure of the testbench, coverage, mutants and synthesis, the timed endpoints
and exceptions, and the counts of judged DRC and router violations. The others
are figures of the new layout and the RTL simulation time.

The project's own checks beside the command passed. The clock report ran at
three corners in both modes, the scan shift passed through all sixteen chains
and caught chain 7 broken on purpose alone, and the four-state run of the routed
netlist passed with its run without reset caught. The Vt-mix report and the
utilization report (70.9%) were written, the views agreed and the SS model given
as the FF model was refused, and the pin access trial routed every pin of the
LEF and refused its copy without the design rule width. The pin check is a step
of CI on the placed DEF and is not part of ``make signoff``. Run by hand on the
final DEF of run F17, it found all 333 pins at their computed places.

5.3 Views
---------

``make views`` writes the views of release 3.0 into ``build/tororo_cpt/views``,
with the files of section 9.1. Every view is new: the GDS, the LEF, the Liberty
models at SS and FF, the netlist, the SPEF, the SDC, the scan chain view and
the Vt-mix and leakage report. The netlist holds the same logic as release 2.1's
with another placement, clock tree and repair. Its scan chains keep their
lengths (1,072 or 1,073 flops on ``clk``, 400 on ``ring_clk``) and their flops,
but chains 0 to 14 share the core's flops in another way, and every chain takes
its flops in another order. The SDC view holds the same budgets. The timing models give
other clock insertion delays, and that of ``ring_clk`` rises from 198.4 ps to
314.8 ps at SS (integration notes, section 4).

The LEF has the new outline and every signal pin at a new position along its own
edge, on the same layer pair as before. The first and last pin centre of each
group on the LEF of run F17 are given in the next table, for an instance placed
in R0, and the ranges that the pin rule gives them are in the integration notes
(section 8).

============================== ====== ======== ============ ==========================
Interface                      Pins   Edge     Layers       First to last pin (um)
============================== ====== ======== ============ ==========================
Data input (``slot_*``)        83     West     M4 and M6    y = 2.268 to 20.220
Pilot input (``pilot_*``)      92     West     M4 and M6    y = 20.412 to 38.416
Data output (``comb_*``)       83     East     M4 and M6    y = 2.364 to 38.316
Register ring, strobe, resets  40     North    M5 and M7    x = 39.948 to 82.448
``clk``                        1      North    M5           x = 85.020
Scan                           34     North    M5 and M7    x = 87.660 to 130.000
============================== ====== ======== ============ ==========================

5.4 Known limitations
---------------------

The limitations of release 2.1 (section 6.4) and those that it carries forward
stand for release 3.0, with the figures of run F17 where they differ. Among them
are the Kalman engine's mutant survivors 2 and 18 and control survivor 97 of
L18, the short-group intake of L13 (1,829 elements a kilocycle for the
short-heavy symbol and 1,872 for the mixed symbol behind a pilot-less symbol,
design review item T5), the release rules for software of L11 (design review
items E3 and E4), and the cycle margins of release cases rc6, rc13, rc17 and
rc24 of L14. L17 stands in another form. Hold slack at FF is +12.1 ps, but the
flow's hold repair still stops at its own margin of 10 ps before the final
extraction, so a chip that times the block flat may see a few picoseconds less.
The setup slack of +13.5 ps leaves little margin for an ECO, as L7 says. The GDS
holds the dates of its library and structure headers, so the release run's GDS
differs from run F17's in those alone, as the rebuilds of releases 2.0 and 2.1
did. The next table adds the limitations found for release
3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Id
     - Limitation
     - Consequence and handling
   * - L19
     - Every signal pin of release 3.0 lies at another position than in release
       2.1's LEF, 165 of the 333 also on the other layer of their pair, and the
       outline is smaller.
     - The chip must route to the LEF of release 3.0 and take its outline and
       M9 straps. A later layout of the same outline keeps every pin.
   * - L20
     - The pin check recomputes the pin ranges from the placed DEF's own memory
       columns. A move of the columns therefore moves the pins, and CI still
       passes. The outline is held by the floorplan check and the halos by the
       pin check's own values, but no check compares the pins with a released
       LEF.
     - A change of the memory columns must be handled as a change of pins for
       chip integration, and the new LEF compared with that of release 3.0.
   * - L21
     - Sign-off's DRC deck ran on 80 of the die's 396 windows. 149,837 markers
       in 15 rules that stock blocks break too were not judged. One of them,
       GATE.S.1, did not occur in run F14: 11 markers at one cell abutment
       at x = 133.7 um, y = 38.1 to 38.4 um, just below the halo of
       u_fwd_ram2.
     - 0 judged violations in the sampled windows. The other windows are
       unchecked, and the GATE.S.1 markers were not traced to their cause.
   * - L22
     - The TT leakage of the cells after the Vt recovery is 35.5 uW, 22% above
       release 2.1's 29.1 uW, because the layout reached the recovery with
       10.0 ps of setup slack instead of 22.8 ps.
     - The Vt mix meets its limits (3.1% SLVT, 84.5% RVT). The block's leakage,
       memories included, is an estimated 680.0 uW against 673.6 uW.
   * - L23
     - The insertion delay of ``ring_clk`` rose from a mean register arrival of
       184.6 ps to 318.6 ps at SS, with its skew down from 33.7 ps to 5.0 ps.
       The pin list puts ``ring_clk`` first in the ring group, so the rule
       places it at the west end of the group's range (x = 39.948 um), 45 um
       west of its place in release 2.1 (x = 85.020 um) and of the ring
       registers under the north centre, and the ring clock's route grew by
       that much.
     - The ring ports' budgets are 4 ns, so no path is at risk, but the chip's
       ring clock tree must take the new max_clock_tree_path arc (314.8 ps at
       SS, 170.1 ps at FF).

6. Release 2.1
==============

6.1 Change
----------

Release 2.1 changes nothing at the ports, pins or registers. Its RTL,
constraints, layout scripts and sign-off settings are those of release 2.0, and
its layout is that of release 2.0 byte for byte (section 6.3). What changes is
the top-level testbench, which gains cases for corners of the revised pilot
phase estimator that none of its cases reached, so that the sign-off command's
mutant check reaches 26 of 30. Every run, case, check and figure of release 2.0's
testbench stays as it was, and the sign-off command still takes its twelve runs.
The additions are given in the next table.

======================== ================== ==================================================
Addition                 Run                What it judges
======================== ================== ==================================================
re1_ends_one_beat,       strobes, at the    Symbol-ends of pilot-less symbols among queued
re2_ends_trailing        end                beats, followed by a one-beat group or by no beat
re3_ptrs_code3           strobes            PT-RS spacing code 3 outside the DM-RS symbols,
                                            dropped with ``no_reference``
re4_strobe_overrun       strobes            765 waiting symbol-ends, then a lost strobe with
                                            ``strobe_overrun`` read over the ring
re5_strobe_beat          strobes            A strobe raised among a stream of beats, placed
                                            within the 8-cycle window
rs1_wide_sums            reference, at the  Correlation sums at every normalizing shift, wider
                         end                than 24 bits
rs2_clip_q, rs3_clip_i   reference          Sums clipped at both ends, with ``saturated``
                                            (``pilot_status`` bit 6) read over the ring
Intake bounds            timeline           The run fails when ``pilot_intake_milli`` is below
                                            1,900 or ``pilot_intake_uniform_milli`` below 1,990
======================== ================== ==================================================

The cases are written from the pilot phase estimator chapter and the interface
datasheet by ``tests/cases/generate_corners.py`` and
``tests/cases/generate_saturation.py``, with expected results from the reference
model, and their stimulus does not depend on when the estimator accepts a beat.
The testbench README (sections 12 and 13) gives each case, its runs on the RTL,
on the slowed-port copy and on the mutant copies, and the probe that shows the
check on a held long symbol failing. The Kalman engine's survivors 2 and 18 got a
proof each (mutant proofs README, sections 3 and 4): 18 is equivalent on the
noise chain of one lane, and 2 is not equivalent at the engine's ports, since it
moves a descriptor merge two cycles earlier, which the interface datasheet
leaves free.

6.2 Sign-off
------------

The release run F14 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of the release commit e3fd7f7, beside the lock, from an empty build folder, at 8
layout threads, in 39 minutes 50 seconds (runs record r21_release_2_1). It reported these
lines, among others:

::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS tororo_cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The mutant check caught 28 of 30 and 19 of 20 in control logic, and line and
branch coverage rose to 99.8% and 99.0% (runs record r20_mutants_2_1 gives every
mutant of the draw). The project's own checks beside the command passed as in
run F10. Of the report's 122 figures, 118 equal those of run F10, and the other
four are the two coverage figures, the share of mutants caught and the bench's
simulation time, so the targets are those of release 2.0 (section 7.3). The
synthesized netlist, the final DEF, the final netlist and every view of run F14
are byte for byte those of run F10, and the GDS files differ only in the dates of
their 262 library and structure headers.

An earlier candidate, commit 96754e3, held the same RTL, testbench and layout
and passed its release run F13 in the same way, but its ``make ci`` failed in the
reference model's check against the cases on re4_strobe_overrun, because the
model has no timing and cannot lose that case's strobe. Release 2.1 was
therefore cut again at e3fd7f7, whose CI leaves that case to ``make
check-corner-cases``, a comparison of the corner cases with a fresh run of
their generator (testbench README, section 12.1).

6.3 Views
---------

The views of release 2.1 are those of release 2.0 (section 7.4): ``make views``
gives the same LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan chains and
Vt-mix report, and the GDS differs from release 2.0's only in its header dates.
Release 2.0 and 2.1 place the pins at other positions along the same edges than
release 1.1, so a chip that integrated release 1.1 must route to the new LEF
(integration notes, section 7).

6.4 Known limitations
---------------------

Limitation L12 of release 2.0 is closed. The other limitations of release 2.0
(section 7.5), release 1.1 (section 8.3) and release 1.0 (section 9.3) stand with
the figures of run F10. Among them are the short-group intake of L13 (1,829
elements a kilocycle for the short-heavy symbol and 1,872 for the mixed symbol
behind a pilot-less symbol, paced by the Kalman engine's initiation interval),
the release rules for software of L11 (design review items E3 and E4), the
cycle margins of release cases rc6, rc13, rc17 and rc24 of L14, and the DRC
windows of L3 (the deck ran on 83 of the die's 414 windows). The check on a held
long symbol that L14 names has now been seen to fail on a probe (testbench
README, section 13.4). The next table adds the limitations found for release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Id
     - Limitation
     - Consequence and handling
   * - L16
     - The pins of release 2.0 and 2.1 lie at other positions than those of
       release 1.1 along the same edges: every data input and data output pin
       and 24 of the 34 scan pins moved, because the pin script fixes each
       group's edge range and the layout of release 2.0 placed them again.
     - The chip must route to the LEF of release 2.0 or 2.1. Holding the pins
       of release 1.1 would need a new layout, which release 2.1 does not make.
   * - L17
     - Hold slack at FF is +7.0 ps, below release 1.0's +11.8 ps, because the
       flow's hold repair stops at its own margin of 10 ps before the final
       extraction.
     - Sign-off's hold check passes at every corner. A chip that times the
       block flat may see a few picoseconds less.
   * - L18
     - The mutant check leaves the Kalman engine's mutants 2 and 18 alive,
       and control survivor 97 in the register ring.
     - The bar is met. Survivor 18 is proved equivalent on a reduced proof and
       survivor 2 changes only an order that the interface datasheet leaves
       free (mutant proofs README, sections 3 and 4).

7. Release 2.0
==============

7.1 Change
----------

Release 2.0 revises the pilot phase estimator so that the pilot port takes two
elements a cycle, as the statement of work asks. Ports, pin edges, outline,
clocks, modes, memories and every other unit stay as in release 1.1, and so does
every outcome at the ports that release 1.1 specifies. The pins were placed again
along their edges (section 7.4). The revised estimator is
specified in the pilot phase estimator chapter (sections 1, 6 and 7), and its
parts are given in the next table beside those of release 1.1.

======================== ================================ ================================
Part                     Release 1.1                      Release 2.0
======================== ================================ ================================
Beat queue               4 entries, rules at the head     24 entries, rules at the entry
Descriptor read          after the previous group's last  when the group's first beat
                         beat                             enters, 3 groups deep
Gold generators          one, held from the set-up to     two, taking groups in turn
                         the last beat
Vectoring CORDIC         one, 24 cycles a vector          three, one vector every 8
                                                          cycles together
Measurement FIFO         16 entries                       32 entries, credits for every
                                                          vector in flight
======================== ================================ ================================

A group that follows a group of at least J + 2 beats starts with no gap, so long
groups are taken at one beat a cycle. Groups of fewer than 8 beats are paced by
the Kalman engine, which takes one measured user every 8 cycles. The descriptor
of a group is now read while up to 23 beats ahead of it are queued, so the rules
that depend on when a group's descriptor is read and when its end is seen are
restated as outcomes at the ports (interface datasheet, sections 3.2, 3.5, 5.1
and 7). A descriptor written over the ring is certain to be used by a group
only when the group's first beat is accepted after ``desc_busy`` reads clear,
and the old one is certain only once 24 beats have followed the group's first
beat. Both drops of one cycle are counted in ``pilot_status``. Software that
keeps to the rules of release 1.1 for ring writes (read ``desc_busy`` or the
sweep count before writing) needs no change.

The design review of the revision (design review, section 7, items T1 to T11)
found eleven faults in the plan, the specification and the first RTL, each with
its failing case, fix and cover.

7.2 Pilot intake and symbol timeline
------------------------------------

The testbench's timeline and pilotless runs printed the figures of the next
table in run F10, beside the values that the specification estimated (section
6). Intake counts 1,000 times the pilot elements accepted over the cycles from
the first offered to the last accepted beat, with each symbol offered at one
beat a cycle.

==================================================== ============ ============= ==============
Figure                                               Release 1.1  Release 2.0   Specified
                                                     (run B1)     (run F10)
==================================================== ============ ============= ==============
Uniform full 16-layer DM-RS symbol (elements a       1,558        2,000         2,000, at
kilocycle)                                                                      least 1,990
Mixed full DM-RS symbol, 128 short and 128 long      1,484        1,911         about 1,907
groups (the lowest of the timeline run)                                         to 1,913, at
                                                                                least 1,900
256 three-beat groups (cycles a group)               25           9             about 8.8
Short-heavy full DM-RS symbol (252 short groups)     1,422        1,829         about 1,825
Mixed symbol behind a pilot-less symbol              1,476        1,872         about 1,872
Serial span of intake, update and rotation (cycles)  43,976       40,056        below 40,180
==================================================== ============ ============= ==============

The uniform symbol took 13,103 cycles for its 13,104 beats, so the port took a
beat in every cycle, and the mixed symbol 13,711 cycles. Every figure lies
within 0.3% of its estimate. The serial span behind the mixed symbol is 124
cycles shorter than the symbol period, so the last data beat of symbol k-2
leaves before the strobe of symbol k+1 (limitation L9 of release 1.0 is closed
for these symbols).

7.3 Layout and sign-off
-----------------------

Release 2.0 is laid out in the frozen outline of release 1.0 with the same
floorplan, pin edges, grid and flow settings, at 8 layout threads. The first
synthesis gave the estimator 25,131 cells, 28% above the estimate, and the
layout holds 76,175 placed cells at 65.3% utilization, with no overflow at
global routing (runs records r16_release_2_0_first_layout and
r17_release_2_0_closure). No ECO stage was needed. Run F10 reported the checks
of the next table.

::

    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    PASS  gatesim      24 of 24 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF FAIL tororo_cpt (not signed off): 29 passed; failed: mutants; not
    applicable: frozen, antenna, rebuilt, levels

The figures of run F10 are given in the next table beside those of release 1.0
(run F4).

======================================  ==================  ==================
Figure                                  Release 1.0 (F4)    Release 2.0 (F10)
======================================  ==================  ==================
Setup slack, ``func``, SS               +11.0 ps            +14.7 ps
Hold slack, FF                          +11.8 ps            +7.0 ps
Port skew                               20.4 ps             27.9 ps
IR drop, worse rail                     0.20%               0.20%
DRC (judged), router violations         0, 0                0, 0
Power at the workload (memories)        51.4 mW (33.3 mW)   50.4 mW (33.3 mW)
Synthesized cells                       55,099              69,325
Placed cells                            60,379              76,175
Utilization                             57.5%               65.3%
SLVT, LVT, RVT after recovery           3.1, 13.8, 83.1%    2.1, 13.0, 84.9%
TT leakage of the cells, before and     65.9, 28.7 uW       75.9, 29.1 uW
after recovery
Mutants caught, all and control         27 of 30, 18 of 20  23 of 30, 19 of 20
======================================  ==================  ==================

The mutant bar is missed because five of the drawn mutants lie in logic of the
revised estimator that no case of the locked testbench reaches (limitation L12).
Every other check passed, the lock check among them, and so did the project's
own checks beside the command: the clock report at three corners in both modes,
the scan shift through all sixteen chains with chain 7 broken on purpose caught
alone, the four-state run of the routed netlist with its run without reset
caught, the Vt mix, utilization, the views with the swapped views refused, and
the pin access of the LEF with its wide-rule copy refused.

7.4 Views
---------

``make views`` writes the views of release 2.0 into ``build/tororo_cpt/views``,
with the files of section 9.1. The outline, the pin edges and the pin shapes are
those of release 1.0, but the pins were placed again on the new layout, so every
data input and data output pin and 24 of the 34 scan pins lie at new positions
(integration notes, section 7). ``make check-pin-access`` routed all 333 pins
with no violation in run F10. The LEF, the timing models, the netlist, the SPEF,
the GDS, the scan chain view and the Vt-mix report are new.

7.5 Known limitations
---------------------

The limitations of release 1.0 (section 9.3) and release 1.1 (section 8.3) stand
for release 2.0 with the figures of run F10, except L9, which release 2.0 closes
for symbols whose groups are 9 beats or longer. The next table adds those of
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Id
     - Limitation
     - Consequence and handling
   * - L12
     - The sign-off command's mutant check catches 23 of 30 mutants against a
       bar of 26 (control logic 19 of 20). Survivors 3, 5, 12, 15 and 26 lie in
       the revised estimator and need stimulus that no case of the locked
       testbench holds: symbol-ends of pilot-less symbols placed among accepted
       beats, a PT-RS spacing code of 3, a correlation sum wider than 24 bits
       and accumulator saturation. Survivors 2 and 18 are the Kalman engine's
       survivors 3 and 12 of the main line (run B1), and 18 cannot change an
       output by a model comparison, with its proof at the engine's ports
       undecided.
     - Release 2.0 is therefore not signed off under the release bars
       (section 7.3). Each estimator survivor is caught by the unit testbenches
       (``make unit-tests``) on a patched copy of the RTL, and the top-level
       cases are listed for the next change of the locked testbench (unit
       testbench README, section 8).
   * - L13
     - A full DM-RS symbol made mostly of groups shorter than 8 beats is paced
       by the Kalman engine's initiation interval of 8 cycles (design review
       item T5). The short-heavy symbol of the pilotless run is taken at 1,829
       elements a kilocycle, and the mixed symbol behind a pilot-less symbol at
       1,872.
     - The statement of work's two elements a cycle holds for groups of 9
       beats or more. A symbol with up to about 139 three-beat groups stays at
       1,900 or more with the engine free (specification, section 6).
   * - L14
     - Release cases rc6, rc13, rc17 and rc24 of the locked testbench place a
       ring write a number of cycles from an event that no port shows (a sweep
       opening, a write reaching the engine), and the check that a held long
       symbol fails the run was not seen to fail.
     - The cases pass on release 1.1 and release 2.0. A change of the sweep's
       timing by more than their margins would need the cases moved, not the
       RTL.
   * - L15
     - The estimator takes 25,131 synthesized cells in its first synthesis,
       28% above the estimate of 8,000 to 10,000 more than release 1.1, and
       the layout holds 76,175 placed cells at 65.3% utilization.
     - The outline stays frozen and routes with no overflow. The placed cells
       are 52% above the statement of work's 50,000.

8. Release 1.1
==============

8.1 Change
----------

Release 1.1 closes design review item P5. A descriptor written with the valid
bit clear now ends the user's tracking, so that the next valid descriptor of that
index starts a fresh filter, exactly as a first descriptor does. The outcome of
such a write in each state of the user, and the rules that software follows to
release a user and to give its index to a new terminal, are given in the
interface datasheet (section 5.1). The RTL change, one line of the Kalman
engine's descriptor merge, and the matching changes of the reference model, the
testbench and the test cases are patches in ``eco/``, which make applies to a
copy of the sources in ``build/tororo_cpt_eco1/src``. Release 1.0's own sources
are unchanged.

The layout change is the ECO stage ``eco/p5_release_layout.tcl`` on the final
database of release 1.0. It adds one OR2 gate in the sites of a decap cell next
to the changed logic and routes its three nets again. Ports, pins, pin order,
outline, clock tree and the placement of every other cell are kept, and the
sign-off command compares them with release 1.0's layout (runs record r10_eco1).

8.2 Views
---------

``make views`` writes the views of both releases: release 1.0's into
``build/tororo_cpt/views`` and release 1.1's into ``build/tororo_cpt_eco1/views``.
Each folder holds the files of section 9.1. In release 1.1 the Vt-mix report
compares the layouts before and after the ECO instead of before and after the Vt
recovery.

The LEF of both releases now cuts each signal pin out of the obstruction of its
layer, by one minimum spacing and out to the die edge, and gives the obstruction
of M4 to M7 a minimum-width design rule width. A trial top routes every signal
pin of the LEF from a pin on its own die edge with no violation (integration
notes, section 6). The LEF delivered with release 1.0 obstructed M1 to M8 over
the whole outline, pin shapes included.

8.3 Known limitations
---------------------

Limitation L1 of release 1.0 is closed. The others of section 9.3 stand, with
the figures of release 1.1 where they differ, and the next table adds those of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Id
     - Limitation
     - Consequence and handling
   * - L11
     - A release takes effect when the state memory merges it, between sweeps,
       and a sweep can open long after its symbol's pilots, for example while
       the rotator holds the coefficient bank it writes (design review items E3
       and E4).
     - Software releases a user only once the coefficients of its last data
       symbol are complete, and writes the new terminal's descriptor only after
       the sweeps that can take the old terminal's waiting measurements have
       closed (interface datasheet, section 5.1). Otherwise the last data symbol
       is passed on unrotated, or the new filter starts from the old
       terminal's phase. Cases rc14_release_locked_bank and
       rc15_release_reuse_queued keep to these rules.

8.4 Pilot intake and symbol timeline
------------------------------------

Release 1.1 keeps the pilot phase estimator of release 1.0, which takes a group
of n beats in max(n + J + L + 5, 24) cycles, where L is the descriptor read
latency and J (2 to 7) the length of the generator's jump. Long groups are taken
at one beat a cycle after a set-up of about 14 cycles, and groups of up to about
12 beats at one every 24 cycles, the interval of the single iterative CORDIC. The
testbench's timeline run (commit 2e6276e, Verilator, seed 1) measured the symbols
of the next table, each offered at one beat a cycle. Intake runs from the first
offered to the last accepted pilot beat, the update span from the last accepted
pilot beat of symbol k to the first accepted beat of data symbol k-2, and the
complete span from the first offered pilot beat to that data beat.

=============================================== ======== ======== ======== ========== ==============
Pilot symbol                                    Beats    Intake   Update   Complete   Elements per
                                                                                      cycle taken
=============================================== ======== ======== ======== ========== ==============
256 users of one resource block and one layer,  768      6,191    162      6,353      0.25
after a symbol without pilots
Full 16-layer DM-RS symbol, 256 groups of 51    13,104   16,817   114      16,931     1.56
or 54 beats
PT-RS symbol, 256 groups of 3 beats             768      6,085    162      6,247      0.25
=============================================== ======== ======== ======== ========== ==============

The same run sent strobes exactly 40,180 cycles apart with three full 16-layer
data symbols, the first behind the full DM-RS symbol. Its timeline is given in the
next table, in cycles after the strobe of symbol k.

============ ============== ============== ================ ================= ===========================
Data symbol  Pilot symbol   First data     Rotation         Last data beat    Rotator idle before the
k-2          k              beat                                              next data symbol
============ ============== ============== ================ ================= ===========================
0            2, DM-RS       16,941         26,208           43,148            3,289
1            3, PT-RS       6,257          26,208           32,464            13,969
2            4, PT-RS       6,253          26,208           32,460            (last)
============ ============== ============== ================ ================= ===========================

Each data symbol waits only for its own coefficients, and the rotator is idle
before the next one, so no backlog builds up. The serial span of pilot intake,
update and rotation behind the full DM-RS symbol is 16,817 + 114 + 26,208 =
43,139 cycles, 2,959 cycles longer than one symbol period, so the last beat of
data symbol k-2 leaves 2,968 cycles after the strobe of symbol k+1, while the
pilots of k+1 enter. The slot buffer must keep data symbol k-2 until then, which
the source rule of the interface datasheet (data symbol T offered before the
pilots of symbol T+4) allows. Limitation L9 (section 9.3) records that two
elements a cycle are not reached. Release 2.0's estimator is specified to reach
them for groups of 9 beats or more, but not for a full symbol made mostly of
shorter groups, which falls to about 1,825 elements a kilocycle, or about 1,793
behind a pilot-less symbol (specification, sections 3.1 and 6).

9. Release 1.0
==============

Release 1.0 is commit 10d358b. Its views are built from the routed layout of
run F4, ``make signoff`` with sign-off's ``--release`` option in a fresh clone of
that commit from an empty build folder, whose verdict was SIGNOFF PASS with 30
checks passed. Every figure in this section comes from run F4 unless it names
another source. The layout of run F4 is the same as that of run F3 (commit
21e4769), since the synthesized netlist and the final DEF came out byte for
byte equal. The targets and the measured results are tabled in the README, and
the runs in the runs table.

9.1 Delivered views and reports
-------------------------------

``make views`` writes the hand-off views into ``build/tororo_cpt/views``. They
are listed in the next table, and the integration notes (section 1) describe
them.

=========================== ======================================================
File                        Contents
=========================== ======================================================
tororo_cpt.gds              Layout, with the memory cells left empty
tororo_cpt.lef              Abstract with outline, pins and obstructions
tororo_cpt_ss.lib           Timing model at SS (0.63 V, 100 C), functional mode
tororo_cpt_ff.lib           Timing model at FF (0.77 V, 0 C), functional mode
tororo_cpt.v                Routed netlist with scan chains and clock trees
tororo_cpt.spef             Parasitics of the routed netlist
tororo_cpt.sdc              Functional constraints of the timing models
tororo_cpt_scan_chains.tsv  Flops of each scan chain in shift order
tororo_cpt_vt_mix.rpt       Vt mix by instance and TT leakage before and after the
                            Vt recovery, memory leakage as an estimate
=========================== ======================================================

The reports of the sign-off run stay in the build folder beside the views. They
are listed in the next table.

============================================== ========================================
File                                           Contents
============================================== ========================================
build/signoff/tororo_cpt/report.json           Sign-off verdict, every check and figure
build/tororo_cpt/clock_*.rpt                   Clock trees at every mode and corner,
                                               memory clock lead, port register offsets
build/tororo_cpt/vt_mix.rpt                    Vt mix of the routed layout against the
                                               limits
build/tororo_cpt/final/vt_mix_unrecovered.rpt  Vt mix and TT leakage before the recovery
build/tororo_cpt/utilization.rpt               Utilization of the core
build/tororo_cpt/scan_shift/                   Scan shift through every chain, and the
                                               run with chain 7 broken
build/tororo_cpt/four_state_netlist/           Four-state run of the routed netlist, and
                                               the run without reset
============================================== ========================================

In run F4 the Vt-mix report reads 3.1% SLVT, 13.8% LVT and 83.1% RVT of 60,379
standard cells, against limits of at most 35% SLVT and at least 30% RVT. The TT
leakage of the standard cells is 28.7 uW after the recovery and 65.9 uW before
it. The memories add an estimated 644.5 uW.

9.2 Rebuilding
--------------

The release rebuilds from a clean checkout of its commit. The build needs the
sign-off command ``signoff`` on the PATH, OpenROAD-flow-scripts in ``$FLOW_HOME``
(``/opt/orfs/flow`` unless set) with its ASAP7 platform, and the ASAP7 kit. The
tools of synthesis, the router, the simulator and the equivalence checker, with
their versions, are listed in ``tools/README.rst``. The layout runs at four
threads (``FLOW_THREADS``). The targets are given in the next table, in the
order in which they are run.

==================== ===========================================================
Target               Result
==================== ===========================================================
``make ci``          Model checks, sign-off function checks, synthesis, global
                     placement, early sign-off, floorplan check, equivalence
``make final``       Synthesis, layout to GDS and Vt recovery, into
                     ``build/tororo_cpt/final``
``make views``       The views and the Vt-mix report of section 9.1, and those of
                     release 1.1 (section 8.2)
``make check-views`` Agreement of netlist, LEF and both timing models
``make signoff``     Layout rebuilt, ``signoff run`` and the project's own checks,
                     the views and their check among them, for release 1.0 and
                     then for the ECO of release 1.1
==================== ===========================================================

Every stage is redone when the content of its inputs changes, so ``make views``
after ``make signoff`` reuses the layout.

9.3 Known limitations
---------------------

The limitations of release 1.0 are listed in the next table. None of them is a
failed check of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Id
     - Limitation
     - Consequence and handling
   * - L1
     - A user whose descriptor is written invalid stays tracked (design review
       item P5). User u is tracked, and its descriptor is written with the
       valid bit clear when the terminal leaves. User u is then predicted in
       every sweep and keeps its phase, frequency, rate and a covariance that
       grows only by the process noise. When index u is given to a new terminal
       within milliseconds and its descriptor is written valid, the new user's
       first measurement takes the update path, not the start path. It inherits
       the converged filter and the small covariance, so its gain is small and
       its first symbols are rotated by the old user's phase.
       ``tests/known/p5_user_reuse.py`` runs this failing case in the reference
       model of release 1.0: user 5
       is tracked at +0.20 turn for eight symbols, written invalid for two, and
       then given to a terminal at -0.15 turn, beside an unused user 6 with the
       same descriptor and pilots. The first coefficient of user 5 is 0.045 turn
       off the new terminal's phase and that of user 6 0.0001 turn, and user 5
       is still 0.013 turn off three symbols later. The case was run in the model
       only, which the testbench holds bit-exact to the RTL on its cases.
     - Kept in release 1.0, because the RTL is frozen. Only a core reset
       clears the tracked flag, and it restarts every user. Closed in release
       1.1 (section 8.1), on whose patched model the case passes.
   * - L2
     - The memories have a typical-only timing, power and leakage view.
     - Memory timing (with a 10% derate on the arcs and checks), the memories'
       33.3 mW of the 51.4 mW at the workload and their 644.5 uW of leakage
       are estimates.
   * - L3
     - Static IR drop is measured at block level, with the block fed on all 16
       straps of each rail on M9 and without the chip's grid.
     - 0.20% against 3% per rail. The drop of the chip's grid adds to it, so
       the two levels share the SoC's budget.
   * - L4
     - Sign-off's DRC deck ran on 83 of the die's 414 windows. 158,550 markers
       in 14 rules that stock blocks break too were not judged: V2.M3.AUX.2,
       V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2, M1.S.2, M4.S.3,
       M4.S.4, M4.S.5, M5.S.5, LIG.S.4-5, LIG.LISD.S.7, V0.S.1 and
       GATE.ACTIVE.S.4. The memories are checked as their LEF pins only.
     - 0 judged violations in the sampled windows. The other windows are
       unchecked, and the chip's GDS merge must supply the memory layouts.
   * - L5
     - The Liberty views leave out the max-delay bounds between ``clk`` and
       ``ring_clk``, and both are written in the functional mode only.
     - No port path crosses between the clocks, so the arcs hold. Scan shift
       at the chip is timed on the netlist and SPEF with the shift constraints.
   * - L6
     - The layout holds 60,379 placed cells without taps, about 21% above the
       planned 50,000 (55,099 after synthesis).
     - The outline stays at 177.012 × 220.320 um, fixed at RTL freeze, with
       57.5% utilization of the core.
   * - L7
     - Setup slack at SS is +11.0 ps after the Vt recovery, which keeps 10 ps
       as its floor. Hold at FF is +11.8 ps.
     - Little setup margin is left for an ECO without undoing Vt swaps.
   * - L8
     - The bench catches 27 of 30 mutants (bar 26) and 18 of 20 in control
       logic (bar 14). Survivors 2, 3 and 12, and control survivors 95 and 106,
       are traced to their causes and argued to reach no port, without a proof
       (mutant survivors record).
     - Listed as weaknesses of the bench. Mutant 95 breaks the status
       handshake's crossing margin, which only a timing or crossing check of the
       mutated logic would see.
   * - L9
     - The pilot phase estimator takes one group every 24 cycles at most and
       needs a set-up of about 14 cycles a group, so pilot intake stays below
       two elements a cycle: 1.56 for a full 16-layer DM-RS symbol (16,817
       cycles) and 0.25 for 256 groups of three beats (6,191 cycles), in the
       timeline run.
     - The symbol timeline holds with no backlog, but behind a full DM-RS
       symbol the serial span of intake, update and rotation is 43,139 cycles,
       so the last data beat of symbol k-2 leaves 2,968 cycles after the strobe
       of symbol k+1. The slot buffer must keep the data until then, which the
       interface datasheet's source rule allows (section 5.4).
   * - L10
     - The delay from a status change to its ring register (12 ``ring_clk``
       periods in the interface datasheet) is not measured by the testbench.
     - A cycle model of the handshake gives up to 8.8 periods.
