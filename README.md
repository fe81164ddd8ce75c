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

Routed layout of run F4 (release 1.0, commit 10d358b), drawn by
`scripts/layout_picture.tcl` from the final DEF and reduced to 600 pixels wide.
Release 1.1 adds one gate to this layout (runs record
[r10_eco1](runs/r10_eco1.rst) shows it). The main line has not been laid out
since.
The four large memories stand in two columns with their pins facing the centre,
the coefficient memory sits in the south band, inputs enter on the west and
outputs leave on the east.

## Main line and releases

The main line is not a release. It carries the function and the reference model
of release 1.1: the RTL change, model, cases and testbench changes that release
1.1 applied as patches of its first ECO are part of its own sources, and the
ECO's patches, configuration, layout stage and CI steps have left it. It prepares
release 2.0, which revises the pilot phase estimator so that the pilot port takes
two elements a cycle, as the statement of work asks. The revised estimator is
specified (pilot chapter, sections 6 to 8; specification, sections 3.1 and 6;
interface datasheet, sections 3.2 and 7) and reviewed (design review, section 7),
and the testbench judges the intake, but the estimator's RTL is still that of
release 1.1. The intake goals therefore fail and stand in `signoff/pending`.

Two releases stand at their commits:

| Release | Commit | Sign-off run | Rebuild |
|---|---|---|---|
| 1.0 | 10d358b | F4, SIGNOFF PASS | `make release-signoff RELEASE=1.0` |
| 1.1 (1.0 with the P5 ECO) | b1a2730 | F5, SIGNOFF PASS for both configurations | `make release-signoff RELEASE=1.1` |

`make release-signoff` extracts the release commit from the repository's history
into `build/release-1.0` or `build/release-1.1` and runs that commit's own `make
signoff` there with the release bars. Run F6 rebuilt release 1.1 this way from a
fresh clone: SIGNOFF PASS for release 1.0 and its ECO, netlists, DEFs and views
byte for byte those of run F5, the GDS equal apart from header dates, and the
lock not applicable because the extracted tree has no lock beside it
([runs/r13_release_1_1_rebuild.rst](runs/r13_release_1_1_rebuild.rst)). The
release notes ([doc/release_notes.rst](doc/release_notes.rst)) describe both
releases, their views and known limitations, and the integration notes
([doc/integration.rst](doc/integration.rst)) the block at chip level.

## Targets and results

The targets come from the Tororo-CPT statement of work and its locked limits in
`signoff/tororo_cpt.limits.toml`. The layout figures are those of release 1.1 in
runs F5 and F6; the bench figures are those of the main line's testbench on its
RTL (run B1). Runs are listed in [runs/index.rst](runs/index.rst).

| Target | Limit | Measured |
|---|---|---|
| Pilot intake, lowest over the timeline run's symbols of 4,096 beats or more | 1,900 elements a kilocycle at least (locked goal) | 1,484 in run B1 (mixed symbol; estimator of release 1.1): open |
| Pilot intake of the uniform full DM-RS symbol | 1,990 at least (the project's own goal) | 1,558 in run B1 (16,817 cycles for 13,104 beats): open |
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps, slack not negative | +11.1 ps (func), +357.9 ps (shift); release 1.0 +11.0 ps |
| Hold at FF, 8 ps uncertainty | slack not negative | +11.8 ps |
| Ring clock and scan shift | 10 ns | met in both modes |
| Port registers against the mean clock arrival | 30 ps | 20.4 ps |
| Rotation of a full 16-layer symbol | 26,208 cycles at most | 26,208 |
| Rotator latency | 8 cycles at most | 7 |
| Update bound, worst judged span of every bench run x multipliers | 15,360 at most | 3,131 x 4 = 12,524 (run B1, as release 1.1; release 1.0 2,472) |
| Kalman multipliers | 4 to 8 | 4 (initiation interval 8), runs P2 and P3 |
| Synthesized cells | 150,000 at most (1.5 x the 100,000 of the limits) | 55,099 in release 1.0; 55,537 for the RTL of release 1.1 |
| Placed cells, without taps | about 50,000 in the statement of work | 60,380 in release 1.1 |
| Die area, outline fixed at RTL freeze | 39,000 um2 at most | 177.012 x 220.320 um = 38,999 um2; core 172.692 x 216.000 um, 57.5% utilization |
| Static IR drop per rail | 3% | 0.20% |
| Vt mix by instance | SLVT 35% at most, RVT 30% at least | SLVT 3.1%, LVT 13.8%, RVT 83.1% |
| TT leakage of standard cells | recorded before and after recovery | 65.9 uW before the Vt recovery, 28.7 uW after it, 28.7 uW after the ECO |
| Routing and DRC | no marker | 0 router, 0 deck violations |
| LVS, equivalence, RTL match | pass | pass |
| Line and branch coverage | 90% | 99.3%, 97.5% (run B1) |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (run B1) |
| Scan | 16 chains, shift through every chain | 15 of 776 or 777 flops on clk, 1 of 400 on ring_clk; all shift |

Power at the workload is 51.4 mW, of which 33.3 mW is in the memories. Memory
timing, power and leakage rest on typical-only views, so those parts are
estimates. The static drop is measured with the block fed on all of its M9 strap
pins, as the chip's mesh joins them, and leaves out the chip's own grid.

## Status

The main line's function checks pass (`make ci`), and the two intake goals fail
on the estimator of release 1.1, as they must until the revised estimator is
built. Release 1.1 is the signed-off release (runs F5 and F6).

Known limitations and weaknesses of the main line:

- The estimator of release 1.1 takes a full 16-layer DM-RS symbol at about 1.56
  elements a cycle (16,817 cycles for 13,104 beats), so the intake goals are
  open and, behind such a symbol, the last data beat of symbol k-2 leaves about
  3,000 cycles after the strobe of symbol k+1 (release notes, section 1.4).
- Release 2.0 as specified reaches two elements a cycle for groups of 9 beats or
  more. A full DM-RS symbol made mostly of one-resource-block groups is paced by
  the Kalman engine's initiation interval and is expected at about 1,825
  elements a kilocycle (specification, section 6; design review item T5).
- Software must follow the release rules of the interface datasheet (section
  5.1), as in release 1.1 (design review items E3 and E4). A group whose first
  beat comes between a descriptor write and `desc_busy` read clear may find
  either descriptor.
- The reference model has no bank lock and reads descriptors in event order, so
  release cases keep margins around each release.
- The update bound holds for strobes at least 720 cycles apart (560 for a
  pilot-less symbol), or with at most 3,200 cycles of sweeps queued (interface
  datasheet, section 3.5); spans behind longer queues are printed and not
  judged.
- Five mutants survive the sign-off command's check (2, 3, 12 and control 95 and
  106), as in release 1.1. Mutant 12 cannot change an output, by a model
  comparison over every magnitude it affects, but its proof at the Kalman
  engine's ports was not decided
  ([runs/r14_main_mutants.rst](runs/r14_main_mutants.rst)). Mutant 106 is proved
  at a cut under an assumed user order, and the others are argued
  ([runs/r11_eco_mutants.rst](runs/r11_eco_mutants.rst)).
- The testbench places strobes and ring writes by accepted beats and events, but
  a few release cases still keep cycle margins where no port shows the state
  they wait for (a sweep opening, a write reaching the engine), and the check
  that a held long symbol fails the run was not seen to fail (testbench README,
  section 10).
- Placed cells are 21% above the statement of work's 50,000.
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
lock,design,bench,coverage,mutants`), the four-state simulation of the RTL,
synthesis, the floorplan and global placement with their own checks, the early
sign-off on the placed layout, the floorplan check and the equivalence proof of
the placed netlist against the RTL. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist and per-unit cell report under `build/tororo_cpt/synth` |
| `make place` | Floorplan, grid, scan, global and detailed placement under `build/tororo_cpt/flow` |
| `make four-state` | Four-state simulation: no control output unknown after reset |
| `make final` | Clock trees, routing, fill and GDS under `build/tororo_cpt/final` |
| `make signoff` | Rebuilds the main line's layout and runs `signoff run` with the project's own checks |
| `make views` | Hand-off views of the main line's layout: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan chains and the Vt-mix and leakage report |
| `make check-pin-access` | Trial top that routes every signal pin of the LEF; a LEF without its design rule width must fail |
| `make release-signoff RELEASE=1.1` | Release 1.0 or 1.1 rebuilt from its commit under `build/release-1.1`, with that commit's `make signoff` and views |
| `make known-limitations` | Failing cases of the known limitations of the main line; fails while one stands |

`build/` may be a plain folder or a link to a cache; every stage is redone when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/lib/` holds the wrappers |
| `tb/` | Self-checking top-level testbench and the memory models for simulation |
| `model/` | Bit-exact reference model of the block |
| `tests/cases/` | Test cases written by `tests/cases/generate.py` and `tests/cases/generate_review.py` from the model |
| `tests/proofs/`, `tests/probes/` | Mutant proofs, and the probe that slows the pilot port to show that the testbench does not depend on when a beat is accepted |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | Layout settings by stage and the floorplan, grid, scan, clock and routing scripts |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review and unit chapters |
| `runs/` | Table of layout runs and records of the runs that decided something |
| `tools/` | Everything that names the team's tools |
