# Tororo-CPT

Tororo-CPT is the pilot-aided common-phase and Doppler tracker of a 5G uplink
baseband SoC. It correlates each user's DM-RS and PT-RS pilots with their Gold
sequence, follows every user's phase, frequency and rate with a three-state Kalman
filter, refines the phase two symbols back with a fixed-lag smoother, and rotates
every data element of the user's symbol by the result, two elements a cycle, ahead
of layer combining. It serves one 100 MHz carrier at 30 kHz spacing, 16 layers and
256 users. The block is one flat hard macro in ASAP7 at 1.125 GHz with five SRAM
macros; the SoC carries four instances.

![Placed layout](doc/images/tororo_cpt_layout.png)

Placed layout of run P4 (commit c1a9517), drawn by `make layout-picture` and
reduced to 600 pixels wide. The four large memories stand in two columns with
their pins facing the centre, and the coefficient memory sits in the south band.

## Targets and results

The targets come from the Tororo-CPT statement of work and its locked limits in
`signoff/tororo_cpt.limits.toml`. Each measured figure names the run or commit
that gave it; runs are listed in [runs/index.rst](runs/index.rst).

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 889 ps, slack not negative at sign-off | placed WNS -85.7 ps, TNS -2,153 ps (ideal clocks, no repair) | run P4, commit c1a9517 |
| Placed WNS for the trial netlist | -44 ps or better | -85.7 ps | run P4 |
| Rotation of a full 16-layer symbol | 26,208 cycles at most | 26,208 | bench workload, commit c1a9517 |
| Rotator latency | 8 cycles at most | 7 | bench workload |
| Update bound, cycles x multipliers | 15,360 at most | 164 x 4 = 656 | bench workload |
| Kalman multipliers | 4 to 8 | 4 (II 8) | runs P2, P3 |
| Synthesized cells | 150,000 at most (1.5 x 100,000) | 55,578 | synthesis, commit c1a9517 |
| Placed cells, without taps | about 50,000 planned | 64,573 | run P2 |
| Utilization of cells and macros over the core | 56% at the start | 57.2% | run P2 |
| Vt mix by instance | SLVT 35% at most, RVT 30% at least | SLVT 8.2%, RVT 72.3% (placed, not the signed-off netlist) | run P2 |
| Static IR drop per rail | 3% | not measured by sign-off yet | |
| Hold at FF | slack not negative | not measured (no clock tree yet) | |
| Equivalence of placed netlist and RTL | proved | proved | CI, commit c1a9517 |
| Line and branch coverage | 90% | passed | sign-off coverage check, commit e7a4d53 |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30 (open), 14 of 20 | sign-off mutants check, commit e7a4d53 |

## Status

Closed: the RTL of every unit, the bit-exact model and its cases, the testbench
with all eleven runs passing on the RTL, the constraints of both modes, synthesis,
the floorplan and placement with their checks, the early sign-off and the
equivalence proof, all in CI. Open: placed timing is 42 ps short of the -44 ps
trial target, mutants are three short of the bar, and the block has not been
routed or run through the whole sign-off. It is not signed off. Open items stand
in `signoff/pending`.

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
function checks on the RTL (`signoff run signoff/tororo_cpt.toml --only ...`),
synthesis, the floorplan and global placement with their own checks, the early
sign-off on the placed layout, the floorplan check and the equivalence proof of the
placed netlist against the RTL. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist and per-unit cell report under `build/tororo_cpt/synth` |
| `make place` | Floorplan, grid, scan, global and detailed placement under `build/tororo_cpt/flow` |
| `make four-state` | Four-state simulation: no control output unknown after reset |
| `make signoff` | Rebuilds the layout and runs `signoff run` with the project's own checks |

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
