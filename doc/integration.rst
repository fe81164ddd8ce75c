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

``make views`` builds the hand-off views from the routed layout into
``build/tororo_cpt/views``. They are listed in the next table.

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
=========================== ======================================================

Each timing model is written in a session that has only its own corner's
libraries loaded, because with both corners loaded the fast model can take slow
clock-to-output delays and hide hold misses at the chip. The models contain the
block's own 5% OCV derate and the 10% derate of the memories, so the chip should
not derate the block's arcs again. The memories have a typical timing view only,
so every figure that depends on them is an estimate. ASAP7 has one set of
extraction rules, so the one SPEF file serves both corners.

The SDC view holds every constraint resolved, so it reads without the project's
scripts. Port budgets in it refer to one register clock pin of the block that lies
at the mean clock arrival. It leaves the input drive out, because a timing model
written with a driving cell on the clock port counts that cell into every arc and
the chip's own clock driver would then be counted twice. The block itself was
timed with a BUFx4_ASAP7_75t_R driving every input and 10 fF on every output.

The memory cells (``fakeram7_256x256`` and ``fakeram_256x64``) are empty in the
GDS, because the kit ships no layout for them. The chip's GDS merge must supply
them, as it does for memories placed at the chip level.

``make check-views`` reads both timing models in OpenSTA and checks that the
netlist, the LEF and both models have the same signal pins, bit for bit and with
the same directions. It also checks that VDD and VSS are supply pins on M9 in the
LEF and in both models, and that every clock-to-output delay of the FF model is
below that of the SS model. It then gives the SS model in place of the FF model,
which must be refused. It does not read the SDC view back, and does not compare
the LEF's obstructions with the layout.

2. Outline and pins
===================

The outline is the LEF's SIZE, about 177 × 220 um. Every pin lies on the outline
edge, and the pin groups are given in the next table.

============================== ====== ======== =====================================
Interface                      Pins   Edge     Layers and position
============================== ====== ======== =====================================
Data input (``slot_*``)        83     West     M4 and M6, south 46 um
Pilot input (``pilot_*``)      92     West     M4 and M6, south 46 um, above slot
Data output (``comb_*``)       83     East     M4 and M6, south 46 um
Register ring, strobe, resets  40     North    M5 and M7, near the centre
clk                            1      North    M5, at the centre
Scan                           34     North    M5 and M7, east of clk
============================== ====== ======== =====================================

The edges of the table hold for an instance placed in R0.

3. Supply and keep-outs
=======================

VDD and VSS are the block's M9 straps. They run vertically over the full height
of the core, 1.6 um wide, with a VSS and a VDD strap 1.2 um apart in every
10.8 um of width, at the positions that the LEF gives. The chip's M9 mesh must
run over the block on exactly these straps, because M9 is the top routing layer
and there is no metal above it to reach them from.

The abstract obstructs M1 to M8 and the implant layers over the whole outline, so
no chip wire or cell may lie inside it. On M9 it holds only the supply pins, so
chip wires on M9 may pass between the straps.

The block's static IR drop, at most 3% per rail, is measured from its M9 straps
with 4 mW for each 256×256 memory and 1.5 mW for the 256×64 memory. The drop of
the chip's grid up to the straps adds to it, so the two levels must share the
SoC's budget.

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
order at power-up are given in the interface datasheet (section 6).

The timing models carry the block's clock tree as the min_clock_tree_path and
max_clock_tree_path arcs of ``clk`` and ``ring_clk``. The chip's clock tree must
treat each clock pin as a sink with that insertion delay, about 430 ps at SS and
230 ps at FF for ``clk`` and about 220 ps at SS for ``ring_clk``. Otherwise the
port budgets of section 5 do not hold.

In scan shift both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` high.
Chains 0 to 14 run on ``clk`` and chain 15 on ``ring_clk``. Each chain runs from
``scan_in[i]`` to ``scan_out[i]`` through the flops that the scan chain view
lists.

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
Register ring                  ring_clk     40% of the ring period
Scan, in shift                 clk or       40% of the shift period
                               ring_clk
============================== ============ ============================================

The combiner sits across the die, so the data output has the largest budget.
Paths between instances on the register ring are timed at the chip with the
timing models. The resets and ``symbol_strobe`` have no budget because they enter
synchronizers.
