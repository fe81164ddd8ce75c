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
[r10_eco1](runs/r10_eco1.rst) shows it).
The four large memories stand in two columns with their pins facing the centre,
the coefficient memory sits in the south band, inputs enter on the west and
outputs leave on the east.

## Release

This is release 1.1 of the block, at commit b1a2730. It is release 1.0 (commit
10d358b) with its first functional ECO: a descriptor written with the valid bit
clear now ends the user's tracking (design review item P5, interface datasheet
section 5.1). The ECO was made on the routed database that release 1.0 signed
off, by the scripted stage `eco/p5_release_layout.tcl`, which adds one gate and
routes its three nets again. The RTL, model and test changes are patches in
`eco/`, applied to a copy of the sources in the build folder, so release 1.0
still rebuilds unchanged. Run F5, `make signoff` with sign-off's `--release`
option in a fresh clone of b1a2730 from an empty build folder, judged release
1.0 and then the ECO, and gave SIGNOFF PASS for both, with 30 and 31 checks
passed and the lock, the planted faults and the comparison with the record
included (runs record r12_release_1_1). The hand-off views of both releases,
their known limitations and the way to rebuild them are given in the release
notes ([doc/release_notes.rst](doc/release_notes.rst)), and the chip-level view
of the block in the integration notes
([doc/integration.rst](doc/integration.rst)). Later commits change documents,
run records, the package list of CI and one name in the ECO's case generator,
with every case file unchanged.

## Targets and results

The targets come from the Tororo-CPT statement of work and its locked limits in
`signoff/tororo_cpt.limits.toml`, which `signoff/tororo_cpt_eco1.limits.toml`
repeats for the ECO. Unless a row says otherwise, each figure is that of release
1.1 in run F5 at commit b1a2730; runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps, slack not negative | +11.1 ps (func), +357.9 ps (shift); release 1.0 +11.0 ps |
| Hold at FF, 8 ps uncertainty | slack not negative | +11.8 ps |
| Ring clock and scan shift | 10 ns | met in both modes |
| Port registers against the mean clock arrival | 30 ps | 20.4 ps |
| Rotation of a full 16-layer symbol | 26,208 cycles at most | 26,208 |
| Rotator latency | 8 cycles at most | 7 |
| Update bound, worst judged span of every bench run x multipliers | 15,360 at most | 3,131 x 4 = 12,524 (five pilot-less symbols 10 cycles apart, strobes run; workload 162); release 1.0 2,472 |
| Pilot intake, offered at one beat a cycle (timeline run) | no limit; the plan gives two elements a cycle | 1.56 elements a cycle for a full 16-layer DM-RS symbol (16,817 cycles), 0.25 for 256 groups of three beats (6,191 cycles) |
| Symbol timeline at one symbol every 40,180 cycles (timeline run) | no backlog | held: pilots of each symbol in one period, no data symbol waits for the rotator; serial span 43,139 cycles behind a full DM-RS symbol |
| Kalman multipliers | 4 to 8 | 4 (initiation interval 8), runs P2 and P3 |
| Synthesized cells | 150,000 at most (1.5 x the 100,000 of the limits) | 55,099 in release 1.0; 55,537 for the patched RTL, synthesized for the equivalence proof only |
| Placed cells, without taps | about 50,000 in the statement of work | 60,380 (release 1.0 60,379 and the ECO's gate) |
| Die area, outline fixed at RTL freeze | 39,000 um2 at most | 177.012 x 220.320 um = 38,999 um2; core 172.692 x 216.000 um, 57.5% utilization |
| Static IR drop per rail | 3% | 0.20% |
| Vt mix by instance | SLVT 35% at most, RVT 30% at least | SLVT 3.1%, LVT 13.8%, RVT 83.1% |
| TT leakage of standard cells | recorded before and after recovery | 65.9 uW before the Vt recovery, 28.7 uW after it, 28.7 uW after the ECO |
| Routing and DRC | no marker | 0 router, 0 deck violations |
| ECO against the released layout | ports, pins, pin order, outline, clock tree and placement kept; targets from the size of the change | kept; 1 cell added (target 12), 0 removed (6), 0 moved (0), 3 nets rerouted (3) |
| LVS, equivalence, RTL match | pass | pass |
| Line and branch coverage | 90% | 99.3%, 97.5% |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (survivor 106 proved equivalent at a cut, not at the ports) |
| Scan | 16 chains, shift through every chain | 15 of 776 or 777 flops on clk, 1 of 400 on ring_clk; all shift |

Power at the workload is 51.4 mW, of which 33.3 mW is in the memories. Memory
timing, power and leakage rest on typical-only views, so those parts are
estimates. The static drop is measured with the block fed on all of its M9 strap
pins, as the chip's mesh joins them, and leaves out the chip's own grid. The
pilot intake and timeline rows come from the timeline run of the testbench
(specification, section 6).

## Status

Release 1.1 is signed off: in run F5 both configurations gave SIGNOFF PASS under
the release bars, and the project's own checks passed beside each (the clock
report at every corner and mode, the scan shift through every chain with a
broken chain caught, the four-state run of the routed netlist with its run
without reset caught, the Vt mix before and after, utilization, the agreement of
the hand-off views, and the pin-access trial of the LEF with its bad LEF
refused). The four-state runs of the RTL of both releases, the floorplan check
and the patched bench with every release case are part of `make ci`, which
passed on a clean clone.

The RTL of release 1.0 is frozen from commit c692fad, and release 1.1 changes it
only by the patch `eco/01_p5_release_rtl.patch`. The scan netlist holds 9,008
um2 of standard cells and the five memories 11,874 um2, which at 56% utilization
and a 4:5 outline give a core of 172.692 x 216.000 um (37,301 um2) and a die of
177.012 x 220.320 um (38,999 um2).

Known limitations and weaknesses of release 1.1:

- Software must follow the release rules of the interface datasheet (section
  5.1): a user is released only once the coefficients of its last data symbol
  are complete, and its index is given to a new terminal only after the sweeps
  that can take the old terminal's waiting measurements have closed. Otherwise
  that data symbol leaves unrotated, or the new filter starts from the old
  terminal's phase (design review items E3 and E4).
- The reference model has no bank lock and reads descriptors in event order, so
  a case must leave margins around each release; the release cases say which
  order they exercise, and the other order of a release during a pilot group,
  and a release cut by a ring reset, have no case.
- The pilot phase estimator takes a group every 24 cycles at most, so pilot intake
  stays below two elements a cycle, and behind a full 16-layer DM-RS symbol the
  last data beat of symbol k-2 leaves 2,968 cycles after the strobe of symbol
  k+1. No backlog builds up (specification, section 6).
- The update bound holds for strobes at least 720 cycles apart (560 for a
  pilot-less symbol), or with at most 3,200 cycles of sweeps queued (interface
  datasheet, section 3.5); spans behind longer queues, such as the 6,882 cycles
  of rc2_slot, are printed and not judged.
- Five mutants survive the sign-off command's check (2, 3, 12 and control 95 and
  106). Mutant 106 is proved equivalent at the coefficient generator's round
  register under an assumed user order, which is argued and not proved; the
  others are argued to change only timing that the datasheet leaves free, or
  values that reach no output ([runs/r11_eco_mutants.rst](runs/r11_eco_mutants.rst)).
- Placed cells are 21% above the statement of work's 50,000.
- Setup at SS keeps 11 ps after the Vt recovery, which held 10 ps as its floor.
- Sign-off's DRC deck ran on 83 of the die's 414 windows, and the memories are
  checked as their LEF pins only.
- The delay from a status change to its ring register is not measured by the
  testbench.

Release 1.0 also has the limitation that 1.1 closes: a user whose descriptor is
written invalid stays tracked, and a terminal given its index inherits the old
filter (`tests/known/p5_user_reuse.py`, on the model of release 1.0, shows the
first coefficient 0.045 turn off where a fresh start is 0.0001 turn off). The
release notes list every limitation with its consequences.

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
the placed netlist against the RTL. It then applies the ECO's patches to a copy
of the sources and runs the same sign-off function checks on the patched design
(`signoff/tororo_cpt_eco1.toml`), whose bench holds the release cases, and the
four-state simulation of the patched RTL. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist and per-unit cell report under `build/tororo_cpt/synth` |
| `make place` | Floorplan, grid, scan, global and detailed placement under `build/tororo_cpt/flow` |
| `make four-state` | Four-state simulation: no control output unknown after reset |
| `make final` | Clock trees, routing, fill and GDS under `build/tororo_cpt/final` |
| `make signoff` | Rebuilds the layout and runs `signoff run` with the project's own checks, for release 1.0 and then for the ECO |
| `make views` | Hand-off views of both releases: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan chains and the Vt-mix and leakage report |
| `make check-pin-access` | Trial top that routes every signal pin of the LEF; a LEF without its design rule width must fail |
| `make eco-src` | Copy of the sources with the ECO's patches applied, under `build/tororo_cpt_eco1/src` |
| `make eco-final` | The ECO stage on release 1.0's final database, with final report and GDS, under `build/tororo_cpt_eco1/final` |
| `make eco-signoff` | Synthesis of the patched RTL, the ECO's layout, `signoff run` of the ECO and the project's own checks on it |
| `make known-limitations` | Failing cases of the known limitations of release 1.1; fails while one stands |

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
| `eco/` | Patches of the ECO (RTL, model, testbench and cases), the patched design's description and the ECO's layout stage |
| `tools/` | Everything that names the team's tools |
