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
The four large memories stand in two columns with their pins facing the centre,
the coefficient memory sits in the south band, inputs enter on the west and
outputs leave on the east.

## Release

This is release 1.0 of the block, at commit 10d358b. Run F4, `make signoff` with
sign-off's `--release` option in a fresh clone of that commit from an empty build
folder, gave SIGNOFF PASS with all 30 checks that had something to judge
passed, the lock, the planted faults and the comparison with the record
included. The hand-off views, the release's known limitations and the way to
rebuild it are given in the release notes
([doc/release_notes.rst](doc/release_notes.rst)), and the chip-level view of the
block in the integration notes ([doc/integration.rst](doc/integration.rst)).

## Targets and results

The targets come from the Tororo-CPT statement of work and its locked limits in
`signoff/tororo_cpt.limits.toml`. Unless a row says otherwise, each figure is from
run F4 at commit 10d358b; runs are listed in [runs/index.rst](runs/index.rst).

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps, slack not negative | +11.0 ps (func), +357.8 ps (shift) |
| Hold at FF, 8 ps uncertainty | slack not negative | +11.8 ps |
| Ring clock and scan shift | 10 ns | met in both modes |
| Port registers against the mean clock arrival | 30 ps | 20.4 ps |
| Rotation of a full 16-layer symbol | 26,208 cycles at most | 26,208 |
| Rotator latency | 8 cycles at most | 7 |
| Update bound, worst span of every bench run x multipliers | 15,360 at most | 618 x 4 = 2,472 (config_reset run; workload 162) |
| Pilot intake, offered at one beat a cycle (timeline run) | no limit; the plan gives two elements a cycle | 1.56 elements a cycle for a full 16-layer DM-RS symbol (16,817 cycles), 0.25 for 256 groups of three beats (6,191 cycles) |
| Symbol timeline at one symbol every 40,180 cycles (timeline run) | no backlog | held: pilots of each symbol in one period, no data symbol waits for the rotator; serial span 43,139 cycles behind a full DM-RS symbol |
| Kalman multipliers | 4 to 8 | 4 (initiation interval 8), runs P2 and P3 |
| Synthesized cells | 150,000 at most (1.5 x the 100,000 of the limits) | 55,099 |
| Placed cells, without taps | about 50,000 in the statement of work | 60,379 |
| Die area, outline fixed at RTL freeze | 39,000 um2 at most | 177.012 x 220.320 um = 38,999 um2; core 172.692 x 216.000 um, 57.5% utilization |
| Static IR drop per rail | 3% | 0.20% |
| Vt mix by instance | SLVT 35% at most, RVT 30% at least | SLVT 3.1%, LVT 13.8%, RVT 83.1% |
| TT leakage of standard cells | recorded before and after recovery | 65.9 uW before, 28.7 uW after |
| Routing and DRC | no marker | 0 router, 0 deck violations |
| LVS, equivalence, RTL match | pass | pass |
| Line and branch coverage | 90% | 99.3%, 97.5% |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 |
| Scan | 16 chains, shift through every chain | 15 of 776 or 777 flops on clk, 1 of 400 on ring_clk; all shift |

Power at the workload is 51.4 mW, of which 33.3 mW is in the memories. Memory
timing, power and leakage rest on typical-only views, so those parts are
estimates. The static drop is measured with the block fed on all of its M9 strap
pins, as the chip's mesh joins them, and leaves out the chip's own grid. The
pilot intake and timeline rows come from the timeline run of the testbench
(specification, section 6).

## Status

Release 1.0 is signed off: run F4 gave SIGNOFF PASS under the release bars, and
the project's own checks passed beside it (the clock report at every corner and
mode, the scan shift through every chain with a broken chain caught, the
four-state run of the routed netlist with its run without reset caught, the Vt
mix before and after recovery, utilization, and the agreement of the hand-off
views). The four-state run of the RTL and the floorplan check are part of
`make ci`, which passed on a clean clone. The layout of run F4 is byte for byte
that of run F3 (commit 21e4769).

The RTL is frozen from commit c692fad. Its scan netlist holds 9,008 um2 of
standard cells and the five memories 11,874 um2, which at 56% utilization and a
4:5 outline give a core of 172.692 x 216.000 um (37,301 um2) and a die of
177.012 x 220.320 um (38,999 um2). Later RTL changes need a reason from a report,
a review or a failing test.

Known limitations and weaknesses of release 1.0:

- A user whose descriptor is written invalid stays tracked (design review item
  P5). A terminal that is given a released user index inherits the old filter,
  and its first symbols are rotated by the old terminal's phase: in the failing
  case `make known-limitations` (the reference model, user 5 reused against an
  unused user 6 with the same pilots), the first coefficient is 0.045 turn off
  where a fresh start is 0.0001 turn off. The target fails while the limitation
  stands and is not part of `make ci`. The fix is planned as an ECO on the
  released database.
- The pilot phase estimator takes a group every 24 cycles at most, so pilot intake
  stays below two elements a cycle, and behind a full 16-layer DM-RS symbol the
  last data beat of symbol k-2 leaves 2,968 cycles after the strobe of symbol
  k+1. No backlog builds up (specification, section 6).
- Five mutants survive (2, 3, 12 and control 95 and 106). They are traced to
  their causes and argued, not proved, to reach no port
  ([runs/r08_mutant_survivors.rst](runs/r08_mutant_survivors.rst)).
- Placed cells are 21% above the statement of work's 50,000.
- Setup at SS keeps 11 ps after the Vt recovery, which held 10 ps as its floor.
- Sign-off's DRC deck ran on 83 of the die's 414 windows, and the memories are
  checked as their LEF pins only.
- The delay from a status change to its ring register is not measured by the
  testbench.

The release notes list these with their consequences.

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
the placed netlist against the RTL, in about eight minutes. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist and per-unit cell report under `build/tororo_cpt/synth` |
| `make place` | Floorplan, grid, scan, global and detailed placement under `build/tororo_cpt/flow` |
| `make four-state` | Four-state simulation: no control output unknown after reset |
| `make final` | Clock trees, routing, fill and GDS under `build/tororo_cpt/final` |
| `make signoff` | Rebuilds the layout and runs `signoff run` with the project's own checks |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan chains and the Vt-mix and leakage report |
| `make known-limitations` | Failing cases of the known limitations; fails while one stands |

`build/` may be a plain folder or a link to a cache; every stage is redone when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/lib/` holds the wrappers |
| `tb/` | Self-checking top-level testbench and the memory models for simulation |
| `model/` | Bit-exact reference model of the block |
| `tests/cases/` | Test cases written by `tests/cases/generate.py` from the model |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | Layout settings by stage and the floorplan, grid, scan, clock and routing scripts |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review and unit chapters |
| `runs/` | Table of layout runs and records of the runs that decided something |
| `tools/` | Everything that names the team's tools |
