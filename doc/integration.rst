============================
Tororo-CPT integration notes
============================

Tororo-CPT is one flat hard macro in ASAP7 (cell ``tororo_cpt``) that tracks the
common phase of every uplink user on one 100 MHz carrier and removes it from the
data ahead of layer combining. It runs at 1.125 GHz and contains five SRAM macros.
The SoC carries four instances, one per carrier.
The ports and their behaviour are specified in the interface datasheet, and the
design in the block specification.

1. Views
========

The hand-off views of release 4.3 are written by ``make views`` into
``build/tororo_cpt/views`` from the layout of the release 4.3 commit (5dc58de).
Unless another run is named, the figures of these notes were measured on the
views and reports of run F30, which built them at commit 96dc5f6. The release
run F31 built every view again from a fresh clone of the release commit, equal
to run F30's by SHA-256 but for the GDS header dates, and ``make
release-signoff RELEASE=4.3`` rebuilds them from that commit. Release 4.3 keeps the ports, pins, outline,
supply straps, clocks, modes, port budgets and memories of releases 4.0 to 4.2
and lets the control unit's configuration publication start in any ``ring_clk``
cycle, so the netlist, the timing models, the scan chains, power and leakage are
new (section 12). Release 4.2 (commit 91b09dc, views of run F27, rebuilt by
``make release-signoff RELEASE=4.2``) changed the same publication (section 11).
Release 4.1 (commit d99528d, views of run F24, rebuilt by ``make
release-signoff RELEASE=4.1``) mended the control unit's handling of a core
reset (section 10). Release 4.0 (commit e497331, views of run F20, rebuilt by
``make release-signoff RELEASE=4.0``) kept the ports and pins of release 3.0 and
changed the logic behind the pilot port (section 9). Section 7 gives what
changed for the chip in release 2.0 against release 1.1, and section 8 the pins
that release 3.0 placed in its smaller outline, which releases 4.0 to 4.3 keep.

The views of the earlier releases are built from their own commits: ``make
release-signoff RELEASE=1.0``, ``1.1``, ``2.0``, ``2.1``, ``3.0``, ``4.0``, ``4.1``, ``4.2`` or ``4.3`` extracts the
commit into ``build/release-1.0`` and so on, and its own ``make views`` then
writes them under that folder's ``build/tororo_cpt/views`` (releases 1.0, 2.0,
2.1 and 3.0) or ``build/tororo_cpt_eco1/views`` (release 1.1). The views of
release 2.1 are those of release 2.0, whose release run F10 built them, and its
GDS differs only in its header dates. Release 1.1 adds one gate inside the block
and keeps ports, pins, pin order, outline and clock tree of release 1.0, so the
two releases have the same pins and the same clock insertion. Their netlists,
SPEF and GDS differ by that gate and its three nets. In the timing models, which
``make views`` wrote from the final DEF of runs F4 and E2, the area grows by the
gate's 0.088 um2 and no arc or check moves by more than 0.06 ps, since the SDC
view's reference register at the mean clock arrival is chosen again from a new
extraction. Release 1.0's figures were measured on the views of run F3 (commit
21e4769), which run F4 (commit 10d358b) rebuilt byte for byte except for the
time stamps of the GDS's library and cell headers. The LEF of release 1.0
obstructs its own pins, and the scripts of release 1.1 and later cut them out
(section 3). The views that ``make views`` wrote at commit aad7fa6 from the
final DEF of run F4 differed from those of release 1.0 in the LEF's obstructions
of M4 to M7 alone.

The views are listed in the next table.

=========================== ======================================================
File                        Contents
=========================== ======================================================
tororo_cpt.gds              Layout of the block, streamed by the layout flow
tororo_cpt.lef              Abstract with outline, pins and obstructions
tororo_cpt_ss.lib           Timing model at SS (0.63 V, 100 C)
tororo_cpt_ff.lib           Timing model at FF (0.77 V, 0 C)
tororo_cpt.v                Routed netlist with scan chains and clock tree
tororo_cpt.spef             Parasitics of the routed netlist
tororo_cpt.sdc              Functional constraints from which the models were written
tororo_cpt_scan_chains.tsv  Flops of each scan chain in shift order
tororo_cpt_vt_mix.rpt       Vt mix by instance and TT leakage of the standard cells
                            before and after the Vt recovery, memory leakage as an
                            estimate
=========================== ======================================================

Each timing model is written in a session that has only its own corner's
libraries loaded, because with both corners loaded the fast model can take slow
clock-to-output delays and hide hold misses at the chip. The models contain the
block's own 5% OCV derate and the 10% derate of the memories, so the chip should
not derate the block's arcs again. The memories have a typical timing view only,
so every figure that depends on them is an estimate. ASAP7 has one set of
extraction rules, so the one SPEF file serves both corners.

Both models are written in the functional mode. ``scan_en`` and ``scan_mode``
are held at 0 there and carry no arcs, so scan shift at the chip must be timed on
the netlist and SPEF with the block's shift constraints. The model writer leaves
out path exceptions that name ``-to`` or ``-through`` points, which here are the
max-delay bounds between ``clk`` and ``ring_clk``. Every port path ends or starts
at a register of its own clock, so no port arc crosses between the clocks and
the arcs do not depend on those bounds.

The SDC view holds every constraint resolved, so it reads without the project's
scripts. Port budgets in it refer to one register clock pin of the block that lies
at the mean clock arrival. It leaves the input drive out, because a timing model
written with a driving cell on the clock port counts that cell into every arc and
the chip's own clock driver would then be counted twice. The block itself was
timed with a BUFx4_ASAP7_75t_R driving every input and 10 fF on every output.

The memory cells (``fakeram7_256x256`` and ``fakeram_256x64``) are empty in the
GDS, because the kit ships no layout for them. The chip's GDS merge must supply
them, as it does for memories placed at the chip level.

The Vt-mix report is written by ``scripts/vt_mix_report.tcl`` from two runs of
``scripts/vt_mix.tcl``, one on the routed layout and one on the layout kept from
before the Vt recovery. It is written only when every row of both runs is read
and adds up and the recovered mix meets the specification's limits. Otherwise
``make views`` fails and leaves no report. It was seen to fail with the
unrecovered layout missing, and on copies of the two runs' output with a row
cut, a count changed, an unknown line and a missed limit.

``make check-views`` reads both timing models in OpenSTA and checks that the
netlist, the LEF and both models have the same signal pins, bit for bit and with
the same directions. It also checks that VDD and VSS are supply pins on M9 in the
LEF and in both models, and that every clock-to-output delay of the FF model is
below that of the SS model. It then gives the SS model in place of the FF model,
which must be refused. In run F30 the views agreed, with clock-to-output delays
of 367.7 to 821.8 ps at SS and 187.4 to 423.3 ps at FF (346.3 to 770.9 ps and
178.4 to 392.4 ps in release 4.2), and the swapped pair was refused on both
counts. The check does not read the SDC view back. The LEF's
obstructions are compared with the layout when the LEF is written (section 3),
and ``make check-pin-access`` routes a trial top to its pins (section 6).

2. Outline and pins
===================

The outline is the LEF's SIZE, 170.046 × 211.680 um (35,995 um²), and the core
is inset by 2.16 um on every side. Releases 1.0 to 2.1 had an outline of
177.012 × 220.320 um (38,999 um²), fixed at RTL freeze from the statement of
work's 56% starting utilization. The outline of release 3.0 is set by area
recovery instead and no longer by the 56% rule (specification, section 8.1),
and releases 4.0 to 4.3 keep it. At 56% the core would hold less than the
cells that the block already has, and in run F30 cells, taps and macros fill
72.0% of it (71.6% in release 4.2). A later layout of this outline keeps it and every pin.

Every pin lies on the outline edge. The pin groups are given in the next table,
with positions as pin centres from the lower left corner of the outline. They
were measured on the LEF of run F20, which agrees with its final DEF at every
signal pin, and are those of release 3.0's LEF of run F17. The LEFs of runs F24,
F27 and F30 have the same pin layers and sizes, and the pin check found every pin of
their final DEFs at the place that the rule of section 8 gives.

============================== ====== ======== ==================== =======================
Interface                      Pins   Edge     Layers (pins)        Position (um)
============================== ====== ======== ==================== =======================
Data input (``slot_*``)        83     West     M4 (42), M6 (41)     y = 2.268 to 20.220
Pilot input (``pilot_*``)      92     West     M4 (46), M6 (46)     y = 20.412 to 38.416
Data output (``comb_*``)       83     East     M4 (42), M6 (41)     y = 2.364 to 38.316
Register ring, strobe, resets  40     North    M5 (20), M7 (20)     x = 39.948 to 82.448
clk                            1      North    M5                   x = 85.020
Scan                           34     North    M5 (17), M7 (17)     x = 87.660 to 130.000
============================== ====== ======== ==================== =======================

The edges and positions of the table hold for an instance placed in R0. The
ranges from which the pin rule places them are given in section 8.

3. Supply and keep-outs
=======================

VDD and VSS are the block's M9 straps, 15 of VDD and 16 of VSS. They run
vertically from y = 2.151 to 209.529 um, over the full height of the core, and
are 1.6 um wide. Every 10.8 um of width holds a VSS and a VDD strap 1.2 um
apart, the first VSS strap at x = 2.36 to 3.96 um and the first VDD strap at
x = 5.16 to 6.76 um. The last VSS strap lies at x = 164.36 to 165.96 um and the
last VDD strap at x = 156.36 to 157.96 um, because the next VDD strap would
reach past the core's east edge at x = 167.886 um. Release 2.1 had 16 of each,
up to y = 218.169 um. Under the straps the block's own M8 mesh runs
horizontally, 1.6 um wide at the same 10.8 um pitch. These figures were measured
on the LEF and final DEF of run F17, and the LEFs of runs F20, F24, F27 and F30
have the same straps.
The chip's M9 mesh must run over the block on exactly these straps, because M9
is the top routing layer and there is no metal above it to reach them from.

The abstract obstructs M1 to M8 and the implant layers over the whole outline,
except around the signal pins, so no chip wire or cell may lie inside it. On M9
it holds only the supply pins, so chip wires on M9 may pass between the straps.

Each signal pin is cut out of the obstruction of its own layer. The cut is the
pin grown by the layer's minimum spacing on its three inner sides and runs to
the outline edge, so a chip wire reaches the pin along the pin's track from
outside the block. The layers above and below a pin stay obstructed, so a via to
a pin must be placed outside the outline. The pins and cuts are given in the
next table, as width along the edge by depth into the block, from the LEF of run
F17. The LEFs of runs F20, F24, F27 and F30 have the same pins and as many
obstruction rectangles on each layer.

======  =====  ==================  ==================  =======================
Layer   Pins   Pin (um)            Cut (um)            Obstruction rectangles
======  =====  ==================  ==================  =======================
M4      130    0.024 by 0.084      0.072 by 0.108      255
M5      38     0.024 by 0.084      0.072 by 0.108      40
M6      128    0.032 by 0.070      0.096 by 0.102      249
M7      37     0.032 by 0.070      0.096 by 0.102      39
======  =====  ==================  ==================  =======================

The obstruction of M4 to M7 carries the layer's minimum width as its design rule
width (``DESIGNRULEWIDTH``). The kit's technology LEF sets ``USEMINSPACING OBS
OFF``, so without it a wire in a cut would have to keep the wide-metal spacing
of 0.072 um from the obstruction, which no cut leaves room for. The block's own
wires on the tracks beside a pin run up to the cut, so a wider cut would uncover
them. ``scripts/views_abstract.tcl`` therefore compares every instance, wire,
via and supply shape near the edges with the cuts, and writes no LEF if a shape
of another net lies in a cut, or if a shape wider than the minimum width lies
within 0.072 um of one, where the design rule width would understate it. On the
final DEFs of runs F17, F20, F24, F27 and F30 neither occurs. On the final DEF of run F4, a cut
grown by 0.072 um instead of the minimum spacing was seen to stop the script on
90 shapes of neighbouring nets, and a width limit of half the minimum width on
263 shapes.

The block's static IR drop, at most 3% per rail, is measured from its M9 straps
with 4 mW for each 256×256 memory and 1.5 mW for the 256×64 memory. Sign-off of
run F30 read 0.20% on VDD and 0.19% on VSS (1.41 and 1.35 mV), as in releases
3.0 to 4.2, with the block
fed on all of its M9 straps. The drop of the chip's grid up to the straps adds to
it, so the two levels must share the SoC's budget.

4. Clocks, resets and modes
===========================

The block's clocks and the inputs that the chip must drive are given in the next
table.

================ ============================================================
Port             Drive
================ ============================================================
clk              0.889 ns (1.125 GHz) in func, 10 ns in scan shift
ring_clk         10 ns, asynchronous to clk, shared along the register ring
rst_n            Asynchronous, active low, with clk running
ring_rst_n       Asynchronous, active low, with ring_clk running
symbol_strobe    Asynchronous, high and low for at least 4 clk periods each
ring_node_id     Tied to the instance's position on the ring (0 to 3)
scan_en          0 in func, 1 in scan shift
scan_mode        0 in func, 1 in scan shift
================ ============================================================

Both resets are synchronized inside the block on assertion and on release, so
their minimum lengths count edges of the reset's own clock. The lengths and the
order at power-up are given in the interface datasheet (section 6). The pilot
source must also keep the gap after every rising edge of ``symbol_strobe`` that
the interface datasheet gives (section 3.5).

The timing models carry the block's clock tree as the min_clock_tree_path and
max_clock_tree_path arcs of ``clk`` and ``ring_clk``. The chip's clock tree must
treat each clock pin as a sink with that insertion delay. Otherwise the port
budgets of section 5 do not hold. The insertion delays are given in the next
table. The register arrivals come from the clock reports of run F30, which time
the tree with the block's input drive on the clock pin. The arc is the models'
max_clock_tree_path for a rising edge at zero input transition, read from the
timing models of run F30.

========== ====== ================================= ==============
Clock      Corner Register arrival, mean (range)    Model arc
========== ====== ================================= ==============
clk        SS     445.4 ps (433.1 to 462.0)         442.5 ps
clk        FF     235.5 ps (227.1 to 247.5)         239.9 ps
ring_clk   SS     248.5 ps (238.8 to 258.1)         237.4 ps
ring_clk   FF     131.5 ps (124.8 to 137.8)         130.4 ps
========== ====== ================================= ==============

The min_clock_tree_path arc of ``clk`` is lower (340.7 ps at SS and 186.7 ps at
FF for a rising edge at zero input transition), because it includes the memory
clock pins, which are tapped early from the tree (specification, section 7).
Every arc differs from release 4.2's, whose tree was built for another netlist
(section 12), so the chip's clock trees must use the arcs of release 4.3. The
``ring_clk`` pin stands at the west end of the ring group's range (section 8),
45 um west of its release 2.1 place next to ``clk``. In release 2.1 (run F14)
its registers arrived at 184.6 ps on average at SS, and in release 3.0 (run
F17) at 318.6 ps with a model arc of 314.8 ps. Its ports have budgets of 4 ns,
so these changes cost no timing.

In scan shift both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` high.
Chains 0 to 14 run on ``clk`` with 1,029 flops each (15,435 in all), and chain
15 runs on ``ring_clk`` with 525 flops, as the scan chain view of run F30 lists
them. Release 4.2's chains held 15,431 and 403 flops, so scan patterns must
follow the scan chain view of release 4.3. Each chain runs
from ``scan_in[i]`` to ``scan_out[i]`` through the flops that the scan chain
view lists. No cell reads ``scan_mode``, which only marks the mode.

5. Port budgets
===============

The budgets of the next table are the time that the chip may use outside the
block, counted from the mean clock arrival at the block's registers (the ``clk``
pin plus the insertion delay of section 4). An input must also hold its value
until that arrival, and an output changes no earlier than the clock-to-output
delay of the FF model.

============================== ============ ============================================
Interface                      Clock        Budget outside the block (setup)
============================== ============ ============================================
Pilot input                    clk          355 ps, inputs and ``pilot_tready``
Data input                     clk          400 ps, inputs and ``slot_tready``
Data output                    clk          445 ps, outputs and ``comb_tready``
Register ring                  ring_clk     4 ns (40% of the ring period)
Scan chains 0 to 14,           clk          356 ps (40% of the period, rounded up)
``scan_en``, ``scan_mode``,
in func
Scan chain 15, in func         ring_clk     4 ns (40% of the ring period)
Every port, in scan shift      clk, or      4 ns (40% of the shift period)
                               ring_clk for
                               the ring and
                               chain 15
============================== ============ ============================================

The combiner sits across the die, so the data output has the largest budget. The
SDC view of run F30 holds every budget of the table, as in releases 3.0 to 4.2.
Paths between instances on the register ring are timed at the chip with the
timing models. The resets and ``symbol_strobe`` enter synchronizers, so they have
no budget outside the block and no hold check. Inside the block each is bounded
to 889 ps from its pin to the first synchronizer flop.

6. Pin access
=============

``make check-pin-access`` places the LEF in a trial top of 187.326 × 228.960 um,
whose die is 8.64 um larger than the outline on every side, so that the block's
pins stay on the kit's tracks. Every signal pin gets a top pin of the same size
on the same layer at the facing die edge, moved 0.96 um along the edge so that
every route turns before it reaches the block. The router routes all 333 nets
globally and in detail on M2 to M7, and its design rule check then runs on the
result. A net counts as routed when its wire overlaps both pins on the pin
layer. The trial also counts the nets with wire inside an obstruction of the
block, because a router that keeps to the obstruction as LEF defines it cannot
reach a pin under one. The target passes with every net routed, no wire in an
obstruction and no violation. It then runs the same LEF without the design rule
width, which must fail.

The results are given in the next table. The first two rows come from ``make
check-pin-access`` in run F30, which gave the same counts as runs F17, F20, F24 and F27, and the
last row from the trial script run by hand at commit aad7fa6 with
``ACCESS_LEF`` naming the LEF of release 1.0, in the trial top of that outline
(194.292 × 237.600 um).

===============================  ===========  ===========  ============  ==========  ======
LEF                              Nets routed  Pins not     Nets in       DRC         Result
                                              reached      obstructions  violations
===============================  ===========  ===========  ============  ==========  ======
Current abstract                 333 of 333   0            0             0           pass
Without the design rule width    333 of 333   0            2             1,093       fail
Release 1.0                      333 of 333   0            333           0           fail
===============================  ===========  ===========  ============  ==========  ======

The router reached every pin of the release 1.0 LEF as well, and its check found
no violation there, because it takes a pin on the outline edge as open where the
block's own obstruction covers it. All 333 of those wires lie inside the
obstruction, which a router or checker that keeps to the LEF's definition
refuses. Without the design rule width, the wires in the cuts break the
wide-metal spacing to the obstruction (793 of the 1,093 violations are Metal
Spacing, and 293 are end-of-line rules, in run F17). In run F20 the routing took
0.4 s on the abstract and 1.4 s on its copy without the design rule width. The whole
target's time was not recorded. At commit aad7fa6, with one pin of the release
1.0 abstract moved onto M8, above the routing layers, global routing stopped and
all 333 pins counted as not reached, so the trial was also seen to fail on an
unreachable pin. Only the project's router was run, and no other chip router was
tried.

7. Release 2.0
==============

Release 2.0 keeps the ports, outline, pin edges and layer pairs, supply straps,
clocks, modes, port budgets and memories of release 1.1, and its SDC views are
written from the same constraints. The pins were placed again on the new layout,
so many of them moved along their edge. Against the LEF that ``make views`` wrote
at commit aad7fa6 from the final DEF of run F4, which has the pins of releases
1.0 and 1.1, every data input and data output pin and 24 of the 34 scan pins lie
at new positions. Of these, 34 data input, 34 data output and 15 scan pins are
also on the other layer of their pair. The data output pins now span y = 2.3 to
20.1 um instead of 11.9 to 45.7 um. The pilot, register ring, strobe, reset and
clock pins keep their positions and layers. The chip must therefore route to the
LEF of release 2.0 and cannot reuse the pin connections of release 1.1. Its scan
patterns must follow the scan chain view of release 2.0, whose chains are longer.

The pilot port now takes one beat in every cycle of a group of 9 beats or more,
so the pilot source must be able to offer a beat a cycle to reach two elements a
cycle. Software keeps the ring-write rules of release 1.1 (interface datasheet,
section 5.1).

The figures that changed from release 1.0 to release 2.0 are given in the next
table. The release 1.0 values are those of run F3, and release 1.1 keeps the
pins, clock tree and scan chains of release 1.0 (section 1).

================================================ ====================== ======================
Figure                                           Release 1.0 (run F3)   Release 2.0 (run F10)
================================================ ====================== ======================
Data output pins (``comb_*``), span on the east  y = 11.9 to 45.7 um    y = 2.3 to 20.1 um
Signal pins on M4, M5, M6 and M7                 153, 47, 105, 28       151, 44, 107, 31
``clk`` register arrival at SS, mean (range)     444.8 ps (432.6 to     412.1 ps (380.2 to
                                                 465.3)                 449.2)
``clk`` register arrival at FF, mean (range)     238.2 ps (229.2 to     221.0 ps (202.8 to
                                                 251.4)                 238.5)
``clk`` max_clock_tree_path arc, SS and FF       448.4 ps, 245.7 ps     436.0 ps, 233.9 ps
``clk`` min_clock_tree_path arc, SS and FF       323.8 ps, 179.1 ps     255.2 ps, 142.0 ps
``ring_clk`` register arrival at SS, FF (mean)   227.7 ps, 117.5 ps     184.6 ps, 97.9 ps
``ring_clk`` max_clock_tree_path arc, SS and FF  215.9 ps, 114.7 ps     198.4 ps, 105.1 ps
Scan chains 0 to 14 on ``clk``                   776 or 777 flops       1,072 or 1,073 flops
                                                 (11,645)               (16,093)
Power at the workload (memories)                 51.4 mW (33.3 mW)      50.4 mW (33.3 mW)
TT leakage of the cells after Vt recovery        28.7 uW                29.1 uW
================================================ ====================== ======================

The scan chains are longer because the estimator adds about 4,400 flops, so a
shift through a chain takes 1,073 cycles of the 10 ns shift clock. The static IR
drop, the supply straps and the pin cuts are unchanged.

8. Release 3.0 pins
===================

Release 3.0 keeps every pin on its edge and layer pair, in the smaller outline
of die 170.046 × 211.68 um (core 165.726 × 207.36 um, inset by 2.16 um), so the
pins move with the outline once more. From release 3.0 on, each pin stands at a
position computed from the outline and its place in the pin list by the rule of
the specification (section 8.3), so a later layout of the same outline keeps
every pin. The ranges on this outline are given in the next table, with
positions as pin centres from the lower left corner of the die, for an instance
placed in R0.

============================== ====== ======== ============ ===================== =====================
Interface                      Pins   Edge     Layers       Range (um)            First to last pin (um)
============================== ====== ======== ============ ===================== =====================
Data input (``slot_*``)        83     West     M4 and M6    y = 2.160 to 20.336   y = 2.268 to 20.220
Pilot input (``pilot_*``)      92     West     M4 and M6    y = 20.336 to 38.512  y = 20.412 to 38.416
Data output (``comb_*``)       83     East     M4 and M6    y = 2.160 to 38.512   y = 2.364 to 38.316
Register ring, strobe, resets  40     North    M5 and M7    x = 39.410 to 83.023  x = 39.948 to 82.448
``clk``                        1      North    M5           x = 84.023 to 86.023  x = 85.020
Scan                           34     North    M5 and M7    x = 87.023 to 130.622 x = 87.660 to 130.000
============================== ====== ======== ============ ===================== =====================

The west and east ranges end 2.0 um below the lowest 256×256 memory, whose
bottom edge lies at y = 40.512 um, and the north ranges stop 4.0 um inside the
memory columns, whose inner edges lie at x = 35.410 and 134.622 um. The figures
of the table follow from the rule for this outline. The pin check, run by hand
on the final DEF of run F17, found every pin at the place that the rule gives,
and the LEF of run F17 agrees with that DEF at every signal pin. Every one of
the 333 pins moves against release 2.1's LEF, and 165 of them are also on the
other layer of their pair. In release 2.1 (LEF of run F14) the data input pins
lay at y = 2.3 to 24.5 um, the pilot pins at y = 37.1 to 47.1 um, the data
output pins at y = 2.3 to 20.1 um, the register ring pins next to ``clk`` (x =
82.1 to 86.5 um), ``clk`` at x = 89.4 um and the scan pins at x = 90.6 to 137.4
um. The M6 and M7 pins are now 0.070 um long instead of 0.069 um. Release 4.0 keeps
every pin of this table (section 9).

9. Release 4.0
==============

Release 4.0 changes nothing at the pins. The LEF of run F20 has release 3.0's
outline, pin groups, layers, pin sizes, obstruction rectangles and M9 straps,
the pin check found every pin of its final DEF at the place that the rule of
section 8 gives, and the LEF agrees with that DEF at every signal pin (runs
record r26_release_4_0, section 5). A chip that integrated release 3.0 keeps
its pin connections, supply mesh and port budgets, and takes the new netlist,
SPEF, GDS, timing models and scan chain view.

Three outcomes at the ports change, and the interface datasheet gives each. The
pilot port now takes every group of three beats or more at one beat a cycle once
the first group of a symbol has been set up, so every full DM-RS symbol, a
symbol of short groups included, is taken at two elements a cycle when the pilot
source offers a beat in every cycle (section 3.2). ``pilot_tready`` stays
registered and is held low only while the measurements of a symbol wait for the
sweep of the symbol before, as behind a pilot-less symbol. The strobe-spacing
rule is derived again (section 3.5). A sweep ahead counts 545 cycles and 6 more
for each measured group, and strobes 560 cycles apart can now queue one
pilot-less sweep behind another. The SoC's strobes are one symbol period apart,
so no sweep waits there. A pilot-less symbol's end counts toward the 765 that
may wait until the engine opens its sweep, and the strobe that release 3.0 loses
in the overrun case is still lost (pilot phase estimator chapter, section 6.2).

The figures that changed from release 3.0 to release 4.0 are given in the next
table. The release 3.0 values are those of run F17.

================================================ ====================== ======================
Figure                                           Release 3.0 (run F17)  Release 4.0 (run F20)
================================================ ====================== ======================
``clk`` register arrival at SS, mean (range)     404.4 ps (381.6 to     434.0 ps (420.1 to
                                                 438.0)                 466.6)
``clk`` register arrival at FF, mean (range)     216.9 ps (203.5 to     233.5 ps (223.1 to
                                                 231.9)                 246.7)
``clk`` max_clock_tree_path arc, SS and FF       419.8 ps, 225.4 ps     448.1 ps, 240.3 ps
``clk`` min_clock_tree_path arc, SS and FF       276.8 ps, 151.6 ps     322.7 ps, 180.4 ps
``ring_clk`` register arrival at SS, FF (mean)   318.6 ps, 171.0 ps     250.9 ps, 133.0 ps
``ring_clk`` max_clock_tree_path arc, SS and FF  314.8 ps, 170.1 ps     230.8 ps, 126.7 ps
Clock-to-output delay at SS                      455.3 to 815.8 ps      393.8 to 760.4 ps
Clock-to-output delay at FF                      234.3 to 409.0 ps      202.6 to 389.5 ps
Scan chains 0 to 14 on ``clk``                   1,072 or 1,073 flops   1,028 or 1,029 flops
                                                 (16,093)               (15,421)
Power at the workload (memories)                 50.7 mW (33.3 mW)      53.1 mW (33.3 mW)
TT leakage of the cells after Vt recovery        35.5 uW                45.2 uW
TT leakage of the block, memories included       680.0 uW               689.7 uW
(estimate)
Utilization (cells, taps and macros)             70.9%                  71.3%
================================================ ====================== ======================

The chip's power budget for each instance rises by 2.5 mW at the workload and
its leakage by 9.7 uW, and the memories' share is unchanged. The chip's clock
trees must take the new insertion arcs. The supply straps, the static IR drop,
the pin cuts, the port budgets and the SDC view's constraints are unchanged.

10. Release 4.1
===============

Release 4.1 changes nothing at the pins, the supply straps or the port budgets.
The LEF of run F24 has release 4.0's outline, pin layers, pin sizes, strap
positions and obstruction rectangle counts, and the pin check found every pin of
its final DEF at the place that the rule of section 8 gives. A chip that
integrated release 4.0 keeps its pin connections, supply mesh and port budgets,
and takes the new netlist, SPEF, GDS, timing models and scan chain view.

Two outcomes of a core reset change, and the control chapter and the interface
datasheet give each. The core leaves reset on the configuration that the ring
holds at its release, registers written during the reset included, and a ring
frame that is passing at the release delays it until the frame's last word
(interface datasheet, section 6). A status register read during a core reset
returns a whole word, from before the reset or zero (interface datasheet,
section 4.2). The core units are released within 6 ``ring_clk`` periods of the
control unit's ``rst`` when the ring is idle and no configuration publication is
under way, as before, and within 7 with one under way (interface datasheet,
section 6).

The figures that changed from release 4.0 to release 4.1 are given in the next
table. The release 4.0 values are those of run F20.

================================================ ====================== ======================
Figure                                           Release 4.0 (run F20)  Release 4.1 (run F24)
================================================ ====================== ======================
``clk`` register arrival at SS, mean (range)     434.0 ps (420.1 to     425.5 ps (405.5 to
                                                 466.6)                 442.5)
``clk`` register arrival at FF, mean (range)     233.5 ps (223.1 to     227.3 ps (215.9 to
                                                 246.7)                 240.3)
``clk`` max_clock_tree_path arc, SS and FF       448.1 ps, 240.3 ps     428.0 ps, 236.3 ps
``clk`` min_clock_tree_path arc, SS and FF       322.7 ps, 180.4 ps     323.8 ps, 174.7 ps
``ring_clk`` register arrival at SS, FF (mean)   250.9 ps, 133.0 ps     244.6 ps, 132.3 ps
``ring_clk`` max_clock_tree_path arc, SS and FF  230.8 ps, 126.7 ps     228.0 ps, 127.7 ps
Clock-to-output delay at SS                      393.8 to 760.4 ps      363.9 to 797.1 ps
Clock-to-output delay at FF                      202.6 to 389.5 ps      188.0 to 402.3 ps
Scan chains 0 to 14 on ``clk``                   1,028 or 1,029 flops   1,028 or 1,029 flops
                                                 (15,421)               (15,425)
Power at the workload (memories)                 53.1 mW (33.3 mW)      53.2 mW (33.3 mW)
TT leakage of the cells after Vt recovery        45.2 uW                43.9 uW
TT leakage of the block, memories included       689.7 uW               688.4 uW
(estimate)
Utilization (cells, taps and macros)             71.3%                  71.5%
================================================ ====================== ======================

The chip's clock trees must take the new insertion arcs. Power at the workload
rises by 0.03 mW and leakage falls by 1.3 uW, so each instance's power budget
holds. The static IR drop, the pin
cuts, the port budgets and the SDC view's constraints are unchanged.

11. Release 4.2
===============

Release 4.2 changes nothing at the pins, the supply straps or the port budgets.
The LEF of run F27 has release 4.1's outline, and its 335 pins and its
obstruction rectangles on every layer equal those of run F26's LEF, which
rebuilt release 4.1, as a comparison of the two files run once showed. The pin
check found every pin of its final DEF at the place that the rule of section 8
gives. A chip that integrated release 4.1 keeps its pin connections, supply mesh
and port budgets, and takes the new netlist, SPEF, GDS, timing models and scan
chain view.

One outcome at the register ring changes. A configuration publication starts
between frames, in a cycle with no word in the node or with a header in it, so
the ring master may send frames back to back, and after a core reset the frame
passing at the release delays it until its last word. Release 4.3 (section 12)
gives the outcomes that hold now.

The figures that changed from release 4.1 to release 4.2 are given in the next
table. The release 4.1 values are those of run F24.

================================================ ====================== ======================
Figure                                           Release 4.1 (run F24)  Release 4.2 (run F27)
================================================ ====================== ======================
``clk`` register arrival at SS, mean (range)     425.5 ps (405.5 to     424.9 ps (403.0 to
                                                 442.5)                 445.2)
``clk`` register arrival at FF, mean (range)     227.3 ps (215.9 to     226.7 ps (210.8 to
                                                 240.3)                 236.9)
``clk`` max_clock_tree_path arc, SS and FF       428.0 ps, 236.3 ps     429.0 ps, 231.4 ps
``clk`` min_clock_tree_path arc, SS and FF       323.8 ps, 174.7 ps     288.7 ps, 160.1 ps
``ring_clk`` register arrival at SS, FF (mean)   244.6 ps, 132.3 ps     240.4 ps, 127.1 ps
``ring_clk`` max_clock_tree_path arc, SS and FF  228.0 ps, 127.7 ps     228.6 ps, 124.6 ps
Clock-to-output delay at SS                      363.9 to 797.1 ps      346.3 to 770.9 ps
Clock-to-output delay at FF                      188.0 to 402.3 ps      178.4 to 392.4 ps
Scan chains 0 to 14 on ``clk``                   1,028 or 1,029 flops   1,028 or 1,029 flops
                                                 (15,425)               (15,431)
Scan chain 15 on ``ring_clk``                    400 flops              403 flops
Power at the workload (memories)                 53.2 mW (33.3 mW)      53.2 mW (33.3 mW)
TT leakage of the cells after Vt recovery        43.9 uW                43.4 uW
TT leakage of the block, memories included       688.4 uW               687.9 uW
(estimate)
Utilization (cells, taps and macros)             71.5%                  71.6%
================================================ ====================== ======================

The chip's clock trees must take the new insertion arcs. Power at the workload
and leakage move by less than 0.1 mW and 1 uW, so each instance's power budget
holds. The static IR drop, the pin cuts, the port budgets and the SDC view's
constraints are unchanged.

12. Release 4.3
===============

Release 4.3 changes nothing at the pins, the supply straps or the port budgets.
The LEF of run F30 has the outline, the 335 pins and the obstruction rectangles
on every layer of run F27's LEF (release 4.2), as a comparison of the two files
run once showed, and its SDC view differs from run F27's only in the reference
register of the port budgets. The pin check found every pin of its final DEF at
the place that the rule of section 8 gives. A chip that integrated release 4.2
keeps its pin connections, supply mesh and port budgets, and takes the new
netlist, SPEF, GDS, timing models and scan chain view.

Two outcomes at the register ring change, and the interface datasheet gives
them. Values written by a frame whose last word enters the block at least 8
``ring_clk`` periods before a rising edge of ``symbol_strobe`` are in use from
that strobe on, whatever frames follow the write and whether or not an earlier
publication is under way (section 4.3). After a core reset only the frame that
is passing at the release delays it, until its last word, and the release comes
within 6 ``ring_clk`` periods with no publication under way and within 7 with
one under way (section 6). The ring master may send frames back to back, and
idle cycles inside a frame delay only that frame's own publication.

The figures that changed from release 4.2 to release 4.3 are given in the next
table. The release 4.2 values are those of run F27.

================================================ ====================== ======================
Figure                                           Release 4.2 (run F27)  Release 4.3 (run F30)
================================================ ====================== ======================
``clk`` register arrival at SS, mean (range)     424.9 ps (403.0 to     445.4 ps (433.1 to
                                                 445.2)                 462.0)
``clk`` register arrival at FF, mean (range)     226.7 ps (210.8 to     235.5 ps (227.1 to
                                                 236.9)                 247.5)
``clk`` max_clock_tree_path arc, SS and FF       429.0 ps, 231.4 ps     442.5 ps, 239.9 ps
``clk`` min_clock_tree_path arc, SS and FF       288.7 ps, 160.1 ps     340.7 ps, 186.7 ps
``ring_clk`` register arrival at SS, FF (mean)   240.4 ps, 127.1 ps     248.5 ps, 131.5 ps
``ring_clk`` max_clock_tree_path arc, SS and FF  228.6 ps, 124.6 ps     237.4 ps, 130.4 ps
Clock-to-output delay at SS                      346.3 to 770.9 ps      367.7 to 821.8 ps
Clock-to-output delay at FF                      178.4 to 392.4 ps      187.4 to 423.3 ps
Scan chains 0 to 14 on ``clk``                   1,028 or 1,029 flops   1,029 flops (15,435)
                                                 (15,431)
Scan chain 15 on ``ring_clk``                    403 flops              525 flops
Power at the workload (memories)                 53.2 mW (33.3 mW)      53.1 mW (33.3 mW)
TT leakage of the cells after Vt recovery        43.4 uW                36.3 uW
TT leakage of the block, memories included       687.9 uW               680.8 uW
(estimate)
Utilization (cells, taps and macros)             71.6%                  72.0%
================================================ ====================== ======================

The chip's clock trees must take the new insertion arcs, which are 13.5 ps later
for ``clk`` at SS. Power at the workload and leakage fall by less than 0.1 mW and
8 uW, so each instance's power budget holds. The static IR drop, the pin cuts,
the port budgets and the SDC view's constraints are unchanged.
