# Tororo-CPT

Tororo-CPT is the pilot-aided common-phase and Doppler tracker of a 5G uplink
baseband SoC. It correlates each user's DM-RS and PT-RS pilots with their Gold
sequence, follows every user's phase, frequency and rate with a three-state Kalman
filter, refines the phase two symbols back with a fixed-lag smoother, and rotates
every data element of the user's symbol by the result, two elements a cycle, ahead
of layer combining. It serves one 100 MHz carrier at 30 kHz spacing, 16 layers and
256 users. The block is one flat hard macro in ASAP7 at 1.125 GHz with five SRAM
macros; the SoC carries four instances.

![Routed layout](doc/images/tororo_cpt_layout.png)

Routed layout of run F30 (commit 96dc5f6, the layout of release 4.3), drawn by
`scripts/layout_picture.tcl` from the final DEF (`make final-picture`) and
reduced to 600 pixels wide. The floorplan is that of release 3.0. The four
large memories stand in two columns with their pins facing the centre, the
coefficient memory stands on the south edge and reaches into the central region,
inputs enter on the west and outputs leave on the east. The picture marks no
unit. The measurement store and its CORDIC units were placed between the
columns on the west side of the central region, south-west of the Kalman
engine, and the pilot phase estimator in the north of that region, in release
4.0 as in release 4.1 ([runs/r26_release_4_0.rst](runs/r26_release_4_0.rst),
section 4); the unit placement of run F30 was not looked at. The die is 170.046
x 211.680 um.

## Releases

Release 4.3 is the current design and is signed off: its release run F31 gave
SIGNOFF PASS with 30 checks passed and none failed, and every own check of the
project passed beside it. It is release 4.2 with the control unit's configuration publication free to start
in any ring_clk cycle: values written over the ring are in use from the strobe
that the interface datasheet gives (section 4.3) whatever frames follow them,
and after a core reset only the frame that is passing at the release delays it
(interface datasheet, section 6). Its other function, ports, pins, outline,
clocks, modes and memories are those of release 4.2 (release notes, section 1).
Release 4.2 started publications between frames again after release 4.1 had
held them off under back-to-back frames (release notes, section 2). Release 4.1
mended the control unit's handling of a core reset: the core leaves reset on
the configuration that the ring holds at its release, and the status,
configuration and descriptor handshakes keep their four-phase order through the
reset (release notes, section 3). Release 4.0 takes every full DM-RS symbol at
two elements a cycle (release notes, section 4). Release 3.0 set the outline of
35,995 um2 by area recovery instead of the 56% starting utilization of release
1.0's freeze, which chip integration took as a new agreement (release notes,
section 5).

| Release | Commit | Sign-off run | Rebuild |
|---|---|---|---|
| 4.3 (4.2 with publications in any ring_clk cycle) | 5dc58de | F31, SIGNOFF PASS | `make release-signoff RELEASE=4.3` (run F32, SIGNOFF PASS with the lock not applicable) |
| 4.2 (4.1 with the configuration publication mended for back-to-back frames) | 91b09dc | F28, SIGNOFF PASS | `make release-signoff RELEASE=4.2` (run F29, SIGNOFF PASS with the lock not applicable) |
| 4.1 (4.0 with the core reset of the control unit mended) | d99528d | F25, SIGNOFF PASS | `make release-signoff RELEASE=4.1` (run F26, SIGNOFF PASS with the lock not applicable) |
| 4.0 (intake of two elements a cycle for every full DM-RS symbol) | e497331 | F21, SIGNOFF PASS | `make release-signoff RELEASE=4.0` (run F22, SIGNOFF PASS with the lock not applicable) |
| 3.0 (2.1 in a die of 35,995 um2) | b656efc | F18, SIGNOFF PASS | `make release-signoff RELEASE=3.0` (run F19, SIGNOFF PASS with the lock not applicable) |
| 2.1 (2.0 with the added cases) | e3fd7f7 | F14, SIGNOFF PASS | `make release-signoff RELEASE=2.1` (run F15, SIGNOFF PASS with the lock not applicable) |
| 2.0 | bd0425f | F10, SIGNOFF FAIL: every check passed but the mutant bar; F11 repeated it | `make release-signoff RELEASE=2.0` (run F11) |
| 1.1 (1.0 with the P5 ECO) | b1a2730 | F5, SIGNOFF PASS for both configurations | `make release-signoff RELEASE=1.1` (run F6) |
| 1.0 | 10d358b | F4, SIGNOFF PASS | `make release-signoff RELEASE=1.0` |

`make release-signoff` extracts a release commit from the repository's history
into `build/release-<release>` and runs that commit's own `make signoff` there
with the release bars, at the layout threads the release was made with: 4 for
1.0 and 1.1, and 8, the default, for 2.0, 2.1, 3.0, 4.0, 4.1, 4.2 and 4.3. Run F6 rebuilt release
1.1 this way ([runs/r13_release_1_1_rebuild.rst](runs/r13_release_1_1_rebuild.rst)),
run F11 release 2.0 ([runs/r19_release_2_0_rebuild.rst](runs/r19_release_2_0_rebuild.rst)),
run F15 release 2.1 ([runs/r21_release_2_1.rst](runs/r21_release_2_1.rst)),
run F19 release 3.0 ([runs/r24_release_3_0.rst](runs/r24_release_3_0.rst)),
run F22 release 4.0 ([runs/r26_release_4_0.rst](runs/r26_release_4_0.rst)),
run F26 release 4.1 ([runs/r27_release_4_1.rst](runs/r27_release_4_1.rst)),
run F29 release 4.2 ([runs/r28_release_4_2.rst](runs/r28_release_4_2.rst)),
and run F32 release 4.3 ([runs/r29_release_4_3.rst](runs/r29_release_4_3.rst)),
each with netlists, DEF and views byte for byte those of its release run.
The layout ECO of release 1.1
is kept in `eco/release_1_1`, outside the build and CI, and runs at its commit
b1a2730 ([eco/README.rst](eco/README.rst)). The commits after 5dc58de change
documents, the Makefile's list of release commits and the tools' step times,
and no RTL, testbench, constraint, layout script or sign-off setting.
The release notes ([doc/release_notes.rst](doc/release_notes.rst)) describe
every release, its views and known limitations, and the integration notes
([doc/integration.rst](doc/integration.rst)) the block at chip level.

## Targets and results

The targets come from the Tororo-CPT statement of work and its locked limits in
`signoff/tororo_cpt.limits.toml`. Every figure is that of run F30, `make signoff
SIGNOFF_FLAGS=--record` on commit 96dc5f6, whose layout and figures the release
run F31 repeats, unless another run is named. Release
4.2's figure (run F27, whose figures its release run F28 repeats) is given
beside the figures that moved, and release 3.0's (release run F18) beside every
intake figure. Runs
are listed in [runs/index.rst](runs/index.rst).

| Target | Limit | Measured |
|---|---|---|
| Pilot intake, lowest over the timeline run's symbols of 4,096 beats or more | 1,990 elements a kilocycle at least (locked goal) | 2,000; F18 1,911 (mixed full DM-RS symbol) |
| Pilot intake of the short-heavy full DM-RS symbol (252 three-beat groups), engine free | 1,990 at least (locked goal) | 2,000 (13,103 cycles for 13,104 beats); F18 1,829 |
| Pilot intake of the mixed full DM-RS symbol behind a pilot-less symbol | 1,990 at least (locked goal) | 1,997 (13,119 cycles); F18 1,872 |
| 256 three-beat groups behind a pilot-less symbol, cycles a group rounded up | 4 at most (locked goal) | 4 (810 cycles); F18 9 |
| Pilot intake of the uniform and of the mixed full DM-RS symbol | 1,990 at least for the uniform one (the project's own goal) | 2,000 and 2,000 (13,103 cycles each); F18 2,000 and 1,911 |
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps, slack not negative | +13.3 ps (func), +326.7 ps (shift); F27 +13.6 ps and +370.0 ps |
| Hold at FF, 8 ps uncertainty | slack not negative | +8.9 ps; F27 +12.0 ps |
| Ring clock and scan shift | 10 ns | met in both modes |
| Port registers against the mean clock arrival | 30 ps | 11.0 ps in the project's clock report (sign-off's port skew 12.2 ps); F27 13.5 ps (15.8 ps) |
| Rotation of a full 16-layer symbol | 26,208 cycles at most | 26,208 |
| Rotator latency | 8 cycles at most | 7 |
| Update bound, worst judged span of every bench run x multipliers | 15,360 at most | 3,262 x 4 = 13,048; F18 3,140 x 4 = 12,560 |
| Serial span of pilot intake, update and rotation | one symbol period, 40,180 cycles | 39,455 (timeline run); F18 40,056 |
| Kalman multipliers | 4 to 8 | 4 (initiation interval 8), runs P2 and P3 |
| Synthesized cells | 150,000 at most (1.5 x the 100,000 of the limits) | 75,112; F27 73,568 |
| Placed cells, without taps | about 50,000 in the statement of work | 81,270; F27 79,910 |
| Die area | 36,000 um2 at most | 170.046 x 211.680 um = 35,995 um2, as releases 3.0 and 4.0 |
| Utilization, cells, taps and macros over the core | the floorplan check's 68 to 73% on the placed design | 71.0% placed, 72.0% routed (core 165.726 x 207.360 um); F27 70.5% and 71.6% |
| Standard-cell area, without taps and fill | none | 12,760.2 um2 routed (11,018.5 um2 synthesized); F27 12,631.5 um2 (10,869.4 um2) |
| Global routing overflow, every region | none | 3 tracks on 3 GCells over the adjusted capacity, all in the central region, with free tracks, which detailed routing took with no violation (region report); F27 6 |
| Static IR drop per rail | 3% | 0.20% |
| Vt mix by instance | SLVT 35% at most, RVT 30% at least | SLVT 2.8%, LVT 12.4%, RVT 84.8%; F27 3.9%, 12.3%, 83.8% |
| TT leakage of standard cells | recorded before and after recovery | 86.5 uW before the Vt recovery, 36.3 uW after it; F27 95.7 and 43.4 uW |
| Routing and DRC | no marker | 0 router, 0 deck violations |
| LVS, equivalence, RTL match | pass | pass |
| Line and branch coverage | 90% | 99.7%, 99.1% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20, as F27 |
| Scan | 16 chains, shift through every chain | 15 of 1,029 flops on clk (15,435), 1 of 525 on ring_clk; all shift |

Power at the workload is 53.1 mW (53.2 mW in release 4.2), of which 33.3 mW is
in the memories. Memory timing, power and leakage rest on
typical-only views, so those parts are estimates. The static drop is measured
with the block fed on all of its M9 strap pins, as the chip's mesh joins them,
and leaves out the chip's own grid. The area account of releases 3.0 and 4.0
is in [runs/r26_release_4_0.rst](runs/r26_release_4_0.rst), section 2, and
the cell counts of releases 4.1 to 4.3 by unit in
[runs/r27_release_4_1.rst](runs/r27_release_4_1.rst),
[runs/r28_release_4_2.rst](runs/r28_release_4_2.rst) and
[runs/r29_release_4_3.rst](runs/r29_release_4_3.rst), section 4 of each.

## Status

Release 4.3 meets every locked limit, the four intake goals among them, and its
release run F31 signed it off. Its control unit testbench fails on release 4.2's RTL in the two
cases that release 4.3 mends, a Kalman write behind a publication under way and
a release behind a short passing frame, and passes on release 4.3 (unit
testbench README, section 13). `make ci` passes from a clean clone with an
empty HOME: 17 minutes 0 seconds on the release commit 5dc58de with the release
run beside it, and 24 minutes 43 seconds on commit dfa9410, which names the
release commit, with run F32 beside it. The figures of this README come from run F30 on commit 96dc5f6,
whose layout, files and figures the release run F31 on 5dc58de repeats.
What stays open, with its figure and cause:

- The mutant check leaves mutants 16, 97, 101 and 109 alive (29 of 30 and 17 of
  20 caught, release notes, limitation L24), as in release 4.0. Mutant 16 is
  proved equivalent on the noise chain of one lane, and the argument that carries the lane to the
  ports was made for release 3.0's engine and not repeated. Mutant 109 pops the
  store's head around a reset, which the reset clears, and is argued without a
  proof. Mutant 101 moves only when some predictions issue and is caught by the
  descriptor unit testbench. Mutant 97, in the register ring's status request,
  is caught by the control unit testbench
  ([tests/units/README.rst](tests/units/README.rst), section 13.4). The
  sign-off command counts the locked testbench only.
- Software must follow the release rules of the interface datasheet (section
  5.1), as in release 1.1 (design review items E3 and E4). A group whose first
  beat comes between a descriptor write and `desc_busy` read clear may find
  either descriptor.
- The reference model has no bank lock and reads descriptors in event order, so
  release cases keep margins around each release, and cases rc6, rc13, rc17 and
  rc24 keep cycle margins where no port shows the state they wait for.
- No top-level case holds a dense symbol followed by pilot-less symbols at the
  strobe-spacing rule (design review item M2). The span unit testbench judges
  it (largest span 2,865 of 3,840 cycles), and the case waits for the next
  change of the locked testbench.
- The estimator's hold-back never acts, because the store's record bounds the
  work it counts at 2,626 cycles against 3,400 (design review item U4), and no
  locked case reaches the store's discard path. Both are judged by unit
  testbenches only.
- Behind a pilot-less symbol each store waits until that sweep has passed its
  user, and the sweep takes up to 4 cycles a user while descriptor reads hold
  three cycles in eight (design review items U3 and U5). The 256 three-beat
  groups then take 810 cycles, 3.2 a group, printed as 4, at the goal with no
  margin.
- Release 4.0's standard cells took 232.0 um2 more than release 3.0 at
  synthesis, where the plan of that change expected about 500 um2 less. In
  releases 4.1, 4.2 and 4.3 synthesis gives 60, 32 and 149 um2 more again, from
  the control unit's added logic (77 um2 in release 4.3, most of it the
  committed configuration bank) and a different mapping of the unchanged units
  (runs records r27, r28 and r29, section 4). The routed cells take 12,760.2
  um2, and the die is unchanged.
- Global routing of the signed-off netlist left 3 tracks over the adjusted
  capacity on 3 GCells, with free tracks, which detailed routing took with no
  violation; the plan asked for no overflow in any region (release notes,
  limitation L31). The layout was not made again for them.
- Two probes of the control unit's new logic are caught by no test: a ring node
  that keeps its note of a header from an earlier release when the core samples
  the header count at a new one, and a reload request that rises before the count that it
  carries has settled. The first only makes releases after a second core reset
  later, within their bounds (largest 5.33 periods against 6), and the second
  only matters for path delays that a zero-delay simulation does not have (unit
  testbench README, section 13.4).
- The control unit testbench reads the crossings' internal levels and runs in
  two-state simulation, so its unknown-value checks cannot fire (limitation
  L32).
- The credit round trip, the store's five result places and the bound of 8
  cycles on a descriptor write between sweeps are judged by the unit
  testbenches, not measured in the whole block.
- Sign-off's DRC deck ran on 80 of the die's 396 windows, leaving 147,872
  markers of 14 stock rules unjudged, and the memories are checked as their
  LEF pins only.
- The pin check recomputes the ranges from the placed design's own memory
  columns, so a move of the columns would move the pins with CI still passing
  (release notes, limitation L20). The 333 signal pins of release 4.0's final
  DEF were compared once with those of release 3.0's placed DEF (commit
  b656efc), and every one has the same layer, shape, position and orientation.
  Those of runs F24, F27 and F30 come from the same pin list and pass the pin
  check, but were not compared with release 4.0's. The LEF of run F30 was
  compared once with run F27's and has the same outline, pins and obstructions,
  but no such comparison is a committed check.
- The pin list puts `ring_clk` at the west end of the ring pins' range, 45 um
  from the ring registers, as in release 3.0 (limitation L23). Its registers
  arrive at 248.5 ps at SS, against 240.4 ps in release 4.2.
- TT leakage after the Vt recovery is 36.3 uW against release 3.0's 35.5 uW,
  with fewer cells left SLVT (2.8% against 3.1%) but more cells, and power at
  the workload is 2.5 mW higher outside the memories. Neither cause was traced.
- Setup slack at SS is +13.3 ps and hold at FF +8.9 ps, which leaves little
  margin for an ECO without undoing Vt swaps, and placed cells are 63% above the
  statement of work's 50,000.
- The strobe in the same cycle as a beat is judged within the 8-cycle window of
  the interface datasheet only, since the strobe's distance to the estimator
  is not given exactly (testbench README, section 12.3), and the full outcome of
  the strobe overrun after the 765 pilot-less sweeps is run only with the
  `+overrun_drain` plusarg, outside the sign-off runs.
- The delay from a status change to its ring register is not measured by the
  testbench.
- The GDS is not byte-reproducible, because its headers carry dates.

## Tools

The project needs the sign-off command `signoff` on the PATH, with
OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 kit. Only its verdict
`SIGNOFF PASS` signs the block off. Synthesis, the router, the simulator and the
equivalence checker that the flow uses, their versions and the step each one runs
are listed in [tools/README.rst](tools/README.rst); everything that names them lives
in `tools/`.

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test and its check against the test cases, the
comparison of the estimator corner cases with a fresh run of their generator
(`make check-corner-cases`; the model alone cannot judge re4_strobe_overrun,
whose lost strobe and repeated frame tags only the generator models), the sign-off
function checks on the RTL (`signoff run signoff/tororo_cpt.toml --only
lock,design,bench,coverage,mutants`), the four-state simulation of the RTL, the
unit testbenches of the estimator, the measurement store, the Kalman engine and
the control unit,
synthesis, the floorplan and global placement with their own checks, the early
sign-off on the placed layout, the floorplan check, the pin check (`make
check-pins`, every pin against the pin list by the rule of the specification,
section 8.3) and the equivalence proof of the placed netlist against the RTL. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist and per-unit cell report under `build/tororo_cpt/synth` |
| `make place` | Floorplan, grid, scan, global and detailed placement under `build/tororo_cpt/flow` |
| `make four-state` | Four-state simulation: no control output unknown after reset |
| `make final` | Clock trees, routing, fill and GDS under `build/tororo_cpt/final` |
| `make signoff` | Rebuilds the layout and runs `signoff run` with the project's own checks; `SIGNOFF_FLAGS=--release` for the release bars |
| `make views` | Hand-off views of the layout: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan chains and the Vt-mix and leakage report |
| `make check-pin-access` | Trial top that routes every signal pin of the LEF; a LEF without its design rule width must fail |
| `make release-signoff RELEASE=1.1` | Release 1.0, 1.1, 2.0, 2.1, 3.0, 4.0, 4.1 or 4.2 rebuilt from its commit under `build/release-1.1`, with that commit's `make signoff` and views |
| `make known-limitations` | Failing cases of the known limitations; fails while one stands |
| `make unit-tests` | Unit testbenches of the pilot phase estimator's parts, the measurement store, the Kalman engine's descriptor reads and the update span, and the control unit's core reset and crossings, in Verilator |
| `make final-picture` | The README's layout picture from the final DEF |
| `make global-route` | The layout up to global routing, where a floorplan is judged |
| `make region-density` | Cell density and global routing overflow by floorplan region |
| `make area-account` | Standard-cell area of the final stage by unit and by the step that added it |
| `make check-pins` | Every placed pin against the pin list, and a copy with one pin moved that must fail |

`build/` may be a plain folder or a link to a cache; every stage is redone when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/lib/` holds the wrappers |
| `tb/` | Self-checking top-level testbench and the memory models for simulation |
| `model/` | Bit-exact reference model of the block |
| `tests/cases/` | Test cases written from the model by `tests/cases/generate.py`, `generate_review.py`, `generate_corners.py` and `generate_saturation.py` |
| `tests/units/` | Unit testbenches of the pilot phase estimator's parts, the measurement store, the Kalman engine and the control unit |
| `tests/proofs/`, `tests/probes/` | Mutant proofs, mutant copies for the unit testbenches, and the probes that slow or deepen the pilot port to show that the testbench does not depend on when a beat is accepted |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | Layout settings by stage and the floorplan, grid, scan, clock and routing scripts |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review and unit chapters |
| `runs/` | Table of layout runs and records of the runs that decided something |
| `eco/` | Layout ECOs that later layouts no longer need, kept outside the build and CI with the commit at which each runs |
| `tools/` | Everything that names the team's tools |
