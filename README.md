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

Routed layout of run F10 (release 2.0, commit bd0425f), drawn by
`scripts/layout_picture.tcl` from the final DEF (`make final-picture`) and
reduced to 600 pixels wide. The four large memories stand in two columns with
their pins facing the centre, the coefficient memory sits in the south band,
inputs enter on the west and outputs leave on the east. The pilot phase
estimator's beat queue lies beside the west pilot pins in the south band, and
its other parts run up the central region toward the state memory.

## Releases

Release 2.1 is the current design. It has the RTL, constraints, layout and views
of release 2.0, which revised the pilot phase estimator so that the pilot port
takes two elements a cycle, and adds top-level testbench cases for the
estimator's corners, with which the sign-off command's mutant check catches 28
of 30 (sign-off run F12) against the bar of 26 (release notes, section 1). Release 2.0
keeps the ports, pin edges, outline, clocks, memories and every other unit of
release 1.1, with the pins placed again along their edges, in the frozen outline
of release 1.0. Its release run F10 passed every check but the mutant bar (23 of
30), so release 2.0 is not signed off.

| Release | Commit | Sign-off run | Rebuild |
|---|---|---|---|
| 2.0 | bd0425f | F10, SIGNOFF FAIL: every check passed but the mutant bar | `make release-signoff RELEASE=2.0` (not yet run; run F10 ran `make signoff SIGNOFF_FLAGS=--release` in a clone of bd0425f) |
| 1.1 (1.0 with the P5 ECO) | b1a2730 | F5, SIGNOFF PASS for both configurations | `make release-signoff RELEASE=1.1` |
| 1.0 | 10d358b | F4, SIGNOFF PASS | `make release-signoff RELEASE=1.0` |

`make release-signoff` extracts a release commit from the repository's history
into `build/release-1.0`, `build/release-1.1` or `build/release-2.0` and runs that
commit's own `make signoff` there with the release bars, at the layout threads
the release was made with: 4 for 1.0 and 1.1, and 8, the default, for 2.0. Run
F6 rebuilt release 1.1 this way
([runs/r13_release_1_1_rebuild.rst](runs/r13_release_1_1_rebuild.rst)). The commits after bd0425f
change documents, the unit testbenches and two of the project's own CI checks
(the floorplan check's walk along the chains and the equivalence job's treatment
of x), and no RTL, constraint, layout script or sign-off setting, so the
layout's inputs are those of bd0425f. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) describe every release, its
views and known limitations, and the integration notes
([doc/integration.rst](doc/integration.rst)) the block at chip level.

## Targets and results

The targets come from the Tororo-CPT statement of work and its locked limits in
`signoff/tororo_cpt.limits.toml`. Every figure is that of the release run F10
unless another run is named. Runs are listed in [runs/index.rst](runs/index.rst).

| Target | Limit | Measured |
|---|---|---|
| Pilot intake, lowest over the timeline run's symbols of 4,096 beats or more | 1,900 elements a kilocycle at least (locked goal) | 1,911 (mixed full DM-RS symbol) |
| Pilot intake of the uniform full DM-RS symbol | 1,990 at least (the project's own goal) | 2,000 (13,103 cycles for 13,104 beats) |
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps, slack not negative | +14.7 ps (func), +368.8 ps (shift) |
| Hold at FF, 8 ps uncertainty | slack not negative | +7.0 ps |
| Ring clock and scan shift | 10 ns | met in both modes |
| Port registers against the mean clock arrival | 30 ps | 27.9 ps |
| Rotation of a full 16-layer symbol | 26,208 cycles at most | 26,208 |
| Rotator latency | 8 cycles at most | 7 |
| Update bound, worst judged span of every bench run x multipliers | 15,360 at most | 3,140 x 4 = 12,560 |
| Serial span of pilot intake, update and rotation | one symbol period, 40,180 cycles | 40,056 (timeline run) |
| Kalman multipliers | 4 to 8 | 4 (initiation interval 8), runs P2 and P3 |
| Synthesized cells | 150,000 at most (1.5 x the 100,000 of the limits) | 69,325 (estimator 25,131 in its first synthesis, run P6) |
| Placed cells, without taps | about 50,000 in the statement of work | 76,175 |
| Die area, outline fixed at RTL freeze | 39,000 um2 at most | 177.012 x 220.320 um = 38,999 um2; core 172.692 x 216.000 um, 65.3% utilization |
| Static IR drop per rail | 3% | 0.20% |
| Vt mix by instance | SLVT 35% at most, RVT 30% at least | SLVT 2.1%, LVT 13.0%, RVT 84.9% |
| TT leakage of standard cells | recorded before and after recovery | 75.9 uW before the Vt recovery, 29.1 uW after it |
| Routing and DRC | no marker | 0 router, 0 deck violations |
| LVS, equivalence, RTL match | pass | pass |
| Line and branch coverage | 90% | 99.6%, 97.9% |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 19 of 20: missed |
| Scan | 16 chains, shift through every chain | 15 of 1,072 or 1,073 flops on clk, 1 of 400 on ring_clk; all shift |

Power at the workload is 50.4 mW, of which 33.3 mW is in the memories. Memory
timing, power and leakage rest on typical-only views, so those parts are
estimates. The static drop is measured with the block fed on all of its M9 strap
pins, as the chip's mesh joins them, and leaves out the chip's own grid.

## Status

Release 2.0 meets both intake goals and every locked limit but the mutant bar.
`make ci` passes from a clean clone with an empty HOME. What stays open:

- The mutant bar (design review section 7; release notes, limitation L12):
  23 of 30 caught, against 26. Survivors 3, 5, 12, 15 and 26 lie in the revised
  estimator and need stimulus that the locked testbench does not hold
  (symbol-ends of pilot-less symbols among accepted beats, a PT-RS spacing code
  of 3, a correlation sum wider than 24 bits, accumulator saturation). The
  estimator's unit testbenches (`make unit-tests`) catch each of them on a
  patched copy of the RTL ([tests/units/README.rst](tests/units/README.rst),
  section 8); the top-level cases wait for the next change of the locked
  testbench. Survivors 2 and 18 are the Kalman engine's survivors 3 and 12 of the
  main line: 18 cannot change an output by a model comparison over every
  magnitude it affects, but its proof at the engine's ports was not decided
  ([runs/r14_main_mutants.rst](runs/r14_main_mutants.rst)). Control survivor 97
  is the register ring's 95 of earlier runs
  ([runs/r11_eco_mutants.rst](runs/r11_eco_mutants.rst)).
- A full DM-RS symbol made mostly of groups shorter than 8 beats is paced by the
  Kalman engine's initiation interval (design review item T5): 1,829 elements a
  kilocycle for the short-heavy symbol and 1,872 for the mixed symbol behind a
  pilot-less symbol, against two elements a cycle in the statement of work.
- Software must follow the release rules of the interface datasheet (section
  5.1), as in release 1.1 (design review items E3 and E4). A group whose first
  beat comes between a descriptor write and `desc_busy` read clear may find
  either descriptor.
- The reference model has no bank lock and reads descriptors in event order, so
  release cases keep margins around each release, and cases rc6, rc13, rc17 and
  rc24 keep cycle margins where no port shows the state they wait for. The check
  that a held long symbol fails the run was not seen to fail (testbench README,
  section 10).
- The update bound holds for strobes at least 720 cycles apart (560 for a
  pilot-less symbol), or with at most 3,200 cycles of sweeps queued (interface
  datasheet, section 3.5); spans behind longer queues are printed and not
  judged.
- The estimator took 28% more cells than estimated, and placed cells are 52%
  above the statement of work's 50,000. The frozen outline routes with no
  overflow at 65.3% utilization.
- Sign-off's DRC deck ran on 83 of the die's 414 windows, and the memories are
  checked as their LEF pins only.
- The delay from a status change to its ring register is not measured by the
  testbench.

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

It runs the model's self-test and its check against the test cases, the sign-off
function checks on the RTL (`signoff run signoff/tororo_cpt.toml --only
lock,design,bench,coverage,mutants`), the four-state simulation of the RTL, the
estimator's unit testbenches, synthesis, the floorplan and global placement with their own checks, the early
sign-off on the placed layout, the floorplan check and the equivalence proof of
the placed netlist against the RTL. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist and per-unit cell report under `build/tororo_cpt/synth` |
| `make place` | Floorplan, grid, scan, global and detailed placement under `build/tororo_cpt/flow` |
| `make four-state` | Four-state simulation: no control output unknown after reset |
| `make final` | Clock trees, routing, fill and GDS under `build/tororo_cpt/final` |
| `make signoff` | Rebuilds the layout and runs `signoff run` with the project's own checks; `SIGNOFF_FLAGS=--release` for the release bars |
| `make views` | Hand-off views of the layout: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan chains and the Vt-mix and leakage report |
| `make check-pin-access` | Trial top that routes every signal pin of the LEF; a LEF without its design rule width must fail |
| `make release-signoff RELEASE=1.1` | Release 1.0, 1.1 or 2.0 rebuilt from its commit under `build/release-1.1`, with that commit's `make signoff` and views |
| `make known-limitations` | Failing cases of the known limitations; fails while one stands |
| `make unit-tests` | Unit testbenches of the pilot phase estimator's parts in Verilator |
| `make final-picture` | The README's layout picture from the final DEF |

`build/` may be a plain folder or a link to a cache; every stage is redone when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/lib/` holds the wrappers |
| `tb/` | Self-checking top-level testbench and the memory models for simulation |
| `model/` | Bit-exact reference model of the block |
| `tests/cases/` | Test cases written by `tests/cases/generate.py` and `tests/cases/generate_review.py` from the model |
| `tests/units/` | Unit testbenches of the pilot phase estimator's parts |
| `tests/proofs/`, `tests/probes/` | Mutant proofs, mutant copies for the unit testbenches, and the probes that slow or deepen the pilot port to show that the testbench does not depend on when a beat is accepted |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | Layout settings by stage and the floorplan, grid, scan, clock and routing scripts |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review and unit chapters |
| `runs/` | Table of layout runs and records of the runs that decided something |
| `tools/` | Everything that names the team's tools |
