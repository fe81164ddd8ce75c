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

Routed layout of run F3 (commit 21e4769), drawn by `scripts/layout_picture.tcl`
from the final DEF and reduced to 600 pixels wide. The four large memories stand
in two columns with their pins facing the centre, the coefficient memory sits in
the south band, inputs enter on the west and outputs leave on the east.

## Targets and results

The targets come from the Tororo-CPT statement of work and its locked limits in
`signoff/tororo_cpt.limits.toml`. Unless a row says otherwise, each figure is from
run F3, the whole sign-off run of commit 21e4769 (`make signoff` in this checkout
from an empty build folder), whose verdict was SIGNOFF PASS; runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps, slack not negative | +11.0 ps (func), +357.8 ps (shift) |
| Hold at FF, 8 ps uncertainty | slack not negative | +11.8 ps |
| Ring clock and scan shift | 10 ns | met in both modes |
| Port registers against the mean clock arrival | 30 ps | 20.4 ps |
| Rotation of a full 16-layer symbol | 26,208 cycles at most | 26,208 |
| Rotator latency | 8 cycles at most | 7 |
| Update bound, cycles x multipliers | 15,360 at most | 162 x 4 = 648 |
| Kalman multipliers | 4 to 8 | 4 (initiation interval 8), runs P2 and P3 |
| Synthesized cells | 150,000 at most | 55,099 |
| Placed cells, without taps | about 50,000 planned | 60,379 |
| Outline | near 4:5 from 56% at RTL freeze | core 172.692 x 216.000 um, 57.5% at sign-off |
| Static IR drop per rail | 3% | 0.20% |
| Vt mix by instance | SLVT 35% at most, RVT 30% at least | SLVT 3.1%, LVT 13.8%, RVT 83.1% |
| TT leakage of standard cells | recorded before and after recovery | 65.9 uW before, 28.7 uW after |
| Routing and DRC | no marker | 0 router, 0 deck violations |
| LVS, equivalence, RTL match | pass | pass |
| Line and branch coverage | 90% | 99.3%, 97.5% |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 |
| Scan | 16 chains, shift through every chain | 15 x 781 to 782 flops on clk, 400 on ring_clk; all shift |

Power at the workload is 51.4 mW, of which 33.3 mW is in the memories. Memory
timing, power and leakage rest on typical-only views, so those parts are
estimates. The static drop is measured with the block fed on all of its M9 strap
pins, as the chip's mesh joins them, and leaves out the chip's own grid.

## Status

The block is signed off: run F3 gave SIGNOFF PASS with every check that had
something to judge, the lock and the planted faults included, and the project's
own checks passed beside it (the clock report at every corner and mode, the scan
shift through every chain, the four-state runs of the RTL and of the routed
netlist, the Vt mix, utilization, the floorplan check and the agreement of the
hand-off views).

The RTL is frozen from commit c692fad. Its scan netlist holds 9,008 um2 of
standard cells and the five memories 11,874 um2, which at 56% utilization and a
4:5 outline give a core of 172.692 x 216.000 um (37,301 um2) and a die of
177.012 x 220.320 um (38,999 um2). Later RTL changes need a reason from a report,
a review or a failing test.

Weaknesses that stay listed: the mutant figure sits exactly on its bar, and six
survivors that the ports cannot show are argued, not proved, in
[runs/r05_signoff_pass.rst](runs/r05_signoff_pass.rst); placed cells are 21% above
the planned 50,000; an invalid descriptor does not end a user's track (design
review item P5); setup at SS keeps 11 ps after the Vt recovery, which held 10 ps
as its floor.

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
the placed netlist against the RTL, in about ten minutes. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist and per-unit cell report under `build/tororo_cpt/synth` |
| `make place` | Floorplan, grid, scan, global and detailed placement under `build/tororo_cpt/flow` |
| `make four-state` | Four-state simulation: no control output unknown after reset |
| `make final` | Clock trees, routing, fill and GDS under `build/tororo_cpt/final` |
| `make signoff` | Rebuilds the layout and runs `signoff run` with the project's own checks |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |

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
