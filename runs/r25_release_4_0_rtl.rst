.. ============================================================================
.. r25_release_4_0_rtl.rst : estimator, store and engine of release 4.0
.. ============================================================================

==========================================================
Runs S1, S2, G7, P7, P8 and B3: release 4.0 RTL
==========================================================

Release 4.0 keeps each measured group's sums and count in bits 224:145 of forward
bank k's word u, behind a write buffer of three places whose credits the
estimator holds, and vectors them with the three CORDIC units only when the sweep
of symbol k reaches the user (specification, sections 3 and 6; Kalman engine
chapter, section 9). The estimator has four Gold generators and a descriptor
queue of eight entries with pipelined reads, and the engine offers the state
memory's port to three reads in every eight cycles. The measurement FIFO and its
CORDIC places leave the estimator. This record covers the RTL from its first
integration (commit f904659) to the commit that was laid out for sign-off
(54e41bd, whose RTL is that of commit edf8621).

1. Locked testbench
===================

The locked testbench (``signoff run signoff/tororo_cpt.toml --only
lock,design,bench,coverage,mutants`` in ``make ci``, run B3, clean clone of
commit 54e41bd) passed all twelve runs bit-exact against the reference model's
expected outputs. Its intake figures are given in the next table beside the
estimates of the specification (section 6.3) and release 3.0's release run F18.

================================================  ===========  ============  ======  =======
Figure                                            Locked goal  Estimate      Run B3  Run F18
================================================  ===========  ============  ======  =======
Lowest intake of the timeline run (milli)         1,990 or up  1,999 up      2,000   1,911
Uniform full DM-RS symbol (milli)                 1,990 or up  2,000         2,000   2,000
Mixed full DM-RS symbol (milli)                                2,000         2,000   1,911
Short-heavy symbol, engine free (milli)           1,990 or up  2,000         2,000   1,829
Mixed symbol behind a pilot-less symbol (milli)   1,990 or up  1,997 up      1,997   1,872
Three-beat groups behind a pilot-less symbol      4 or less    3 or 4        4       9
Worst update span of any run (cycles)             3,840        about 3,140   3,262   3,140
Serial span of the timeline run (cycles)          40,180       about 39,500  39,455  40,056
================================================  ===========  ============  ======  =======

The three-beat figure is cycles a group, rounded up, for 256 groups (810 cycles).
The 256 three-beat groups behind a pilot-less symbol take 3.2 cycles a group
rather than 3, because each store waits until the pilot-less sweep has passed
its user, and that sweep takes up to 4 cycles a user while descriptor reads hold
three cycles in eight (design review item U5). The printed figure is rounded
up to 4, at the goal. A run of three-beat groups with the engine free is taken
at one group every 3 cycles (unit testbench of the generators, 768 beats in 767
cycles).

One locked case failed on the first integration (f904659): in
``re4_strobe_overrun`` the lost strobe came five strobes late, because the
store's buffer and its second record slot took five pilot-less symbol ends that
release 3.0's full FIFO had left waiting in the estimator. Since the overrun is
an outcome at the ports, the rule was restated (a pilot-less end counts as
waiting until the engine opens its sweep, design review item U1) and the RTL
follows it, and the case passes unchanged.

2. Size against the plan
========================

The plan of the change expected the standard-cell area to fall by about 500 um²:
the FIFO's 1,300 um² out, about 550 um² of store control, record, write buffer,
generators and descriptor pipeline and about 180 um² of pin-edge registers in.
The synthesis of the whole block (``make synth``) is compared in the next table
with release 3.0's synthesized netlist. Run S1 is the first integration
(f904659, four buffer places, two stored maps) and run S2 the commit laid out
(54e41bd).

============================  =====================  ==================  ==================
Unit (cells, um²)             Release 3.0            Run S1              Run S2
============================  =====================  ==================  ==================
u_pilot                       26,228  4,186.5        19,842  3,015.8     19,974  3,021.5
u_kalman (with u_store)       23,132  3,420.7        35,576  5,227.6     32,306  4,806.8
Memory wrappers (four)        128  5.5               145  6.2            414  29.3
Whole block, with macros      69,330  22,240.4       75,493  22,890.4    72,387  22,472.4
Registers                     16,493                 16,458              15,821
============================  =====================  ==================  ==================

Run S2 is 232 um² above release 3.0 where the plan expected about 500 um² below.
The estimator lost 1,165 um²: its measurement back end (FIFO, CORDIC places and
normalization, 1,783 um²) went, and the two further generators (409 um²) and the
deeper descriptor queue with pipelined reads (202 um²) came in, by a synthesis
of the estimator alone with the project's settings, whose script was not kept.
The engine gained 1,386 um², of which the store takes 1,233 um² by a synthesis
of the store alone, likewise not kept: the three CORDIC units that moved with it
(about 555 um²), its record with one 256-bit map, the three buffer places, and a
read-back path (read register, five result places with their tickets) of about
170 um² of registers that the plan did not count. The rest is the forward banks'
pin-edge registers for bits 224:145 and the wrappers' bank selects (about 320
flops against the plan's 500, since the banks share one write register). The
FIFO's removal is therefore outweighed, and the plan's figure missed the
read-back path and the size of the generators' jump matrices. Between S1 and S2
the store lost 256 registers with one stored map for both slots and 98 with
three buffer places (the unit testbenches show two places too few, three
enough), and its head register (90) went.

The layout holds this comfortably: the placed design fills 70.35% of the core
(floorplan check window 68 to 73%), against 69.9% planned for release 3.0 and
the plan's 68.5% for release 4.0 (section 2 of the next record).

3. Function checks
==================

Run B3 reached 99.7% of the RTL's lines and 99.0% of its branches. The mutant
check caught 29 of 30 mutants and 17 of 20 in control logic (bars 26 and 14).
The survivors were:

- 16: ``u_kalman.entry_magnitude[7]`` stuck at 1 as the condition of the
  normalizer's exponent 5 (``tororo_kalman_normalize.sv``);
- 97: the register ring's ``status_load`` inverted, release 3.0's control
  survivor;
- 101: ``u_kalman.read_waiting`` stuck at 1, which only moves predictions off
  cycles offered to descriptor reads;
- 109: ``!port_rst`` stuck at 1 in the logic of ``u_kalman.stored_pop``.

Release 3.0's survivors 2 and 18 are not in this draw. The answers to 16, 101
and 109 are in the unit testbench README and the proofs README. ``make
four-state`` passed (three runs, no control output unknown after reset).

4. Layout trials
================

Two layouts of intermediate commits judged the floorplan with the new netlist
before the RTL was frozen. Both kept release 3.0's outline, pins, channels and
placement density of 0.67.

- Run G7 (f904659, ``make global-route``, 2 minutes 46 seconds): no global
  routing overflow in any region after repair. ``make region-density`` gave
  65.7% in the central region, 65.6% and 64.9% in the south band west and east
  of the coefficient memory and 7.6% and 9.4% in the column channels. The
  flow's worst setup slack at global routing was +12.3 ps.
- Run P7 (f904659, ``make final``, 5 minutes): setup +16.6 ps before the Vt
  recovery and +10.0 ps after it, hold at FF +10.9 ps, no router violation.
- Run P8 (the engine at b64a78b with the store of 7fcc417 and the estimator of
  fb917c5): setup +8.9 ps before the recovery and +9.2 ps after it, hold at FF
  +7.4 ps before and +9.2 ps after.

The CORDIC units were not fenced. The placer put them between the memory
columns on the west side of the central region, beside the rest of the store and
south-west of the engine (section 4 of the next record gives their positions in
the signed-off layout). The new paths from the banks' read registers and the
write register met timing without a region of their own.

5. Not checked
==============

The synthesis estimates of timing (FLOW-040) ranged from met by 1 ps to missed
by 93 ps on the same unchanged engine datapath as the rest of the design moved,
so they were not used to judge the RTL; the layouts were. The credit round trip
of about 7 cycles and the store's five result places are derived in the
chapters and shown by the unit testbenches, not measured in the whole block.
