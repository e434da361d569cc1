# Yellowtail-FDL

Yellowtail-FDL (`fdl_unit`) is the frequency-dependent line unit of a real-time grid transient simulator. Each unit models
eight three-phase transmission lines in the phase domain, in pole-residue form, at a 1 us timestep: it takes one sample beat
per line end from the network solver, updates 20 poles per line end and phase with six multiply-accumulate lanes, and returns
the history currents on a second stream. Three ring-buffer SRAMs keep the incident waves of the last 128 timesteps, four
register files the states, and one SRAM the coefficients. A 256-bit node-voltage broadcast passes through the block with a
fixed latency of two cycles. The block is a flat ASAP7 design at 1.0 GHz, built with OpenROAD-flow-scripts and the project's
own floorplan, power-grid, scan, slice-placement and clock scripts.

![Layout of fdl_unit, release 1.2 (run 33; the picture drawn from run 30's database is the same file), drawn from its routed eco database by flow/picture.tcl without fill cells: SRAM macros grey in the north band, the six lane slices, the interpolator's slice and the two broadcast columns red, logic blue and flops orange, M8 and M9 bump straps in outline](runs/floorplan.png)

## Status

**Release 1.2** of `fdl_unit` is commit `ddb35b6`: the RTL and constraints of `030d560`, the flow of `5997dd6`, and
the views and figures of run 33. It recovers power in the same outline with the same function (Design Plan, section 9):
every macro clock pin has a clock gate of its own on the macro's port enable, with a BUFx12 beside it, the state store's
register groups are gated instead of held by multiplexers, and the scan chains are stitched again along the balanced
clock tree. Run 34, `make signoff NUM_CORES=8` from a clean clone of `76b8375`, ended
`SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults` in 2 h 44 min. Its databases differ from run 33's
only in the order of the two gates in the port region's group (section 1 of `runs/33_release_rebuild.rst`),
its views equal the committed ones byte for byte, and every own check passed. With run 33's figures in
`runs/signoff.csv`, `signoff run --release` at `ddb35b6` on run 34's build ended `SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults`.
`ddb35b6` differs from `76b8375` only in `runs/signoff.csv`, and the README and records that name it came after it.

The flow of release 1.2's first commit, `a4441f4` (run 30's views, signed off only on run 30's build), did not repeat:
from one tree database its global-route stage gave three different databases in six runs (runs 30 to 32 and scratch
runs), because the stage's pin access on eight threads leaves a state in memory that orders the access points added
after repair (`runs/32_global_route_repeat.rst`). From `5997dd6` the stage runs on one thread (`flow/grt_layers.tcl`),
and detailed routing on a fixed 14 threads whatever `NUM_CORES` gives the other stages (`flow/route_threads.tcl`).
Run 33 built that flow from run 32's tree database (equal to runs 30 and 31's) and the one-thread global route, and its
views were committed as `76b8375`; its routed block equals run 31's in every figure (`runs/33_release_rebuild.rst`).
After the release, `flow/port_gates.tcl` sorts the port region's gates by name instead of by object handle, which put
them in one order in run 32 and in the other in run 34. With it, a scratch build at `NUM_CORES=8` gave run 34's databases
from the floorplan to detailed placement (`3_5_place_dp` `3759c31bcac7`) and was stopped there; no full build of that
flow was run, so release 1.2 stays `ddb35b6`, and `make ci` from a clean clone with the change passed in 11 min.

Against release 1.1, release 1.2 draws 57.54 mW for the workload at TT against 88.09 mW (goal 85.0), of which 28.86 mW
is the macro clock gating, an estimate on the kit's abstract macro views; it has 61,150 placed cells against 64,184
(goal 62,000) and 48 hold buffers in front of scan data inputs against 2,436 (goal 600, `make check-scan-hold`). The
power audit of release 1.1 behind these changes is plan sections 9.1 to 9.7, the changes are section 9.8 and their
result section 9.9, their design review is section 2 of `doc/design_review.rst`, and the new extra benches (the gates,
and the workload at seeds 2 and 3) and `make seeds` (run 27: 100 of 100 runs pass at seeds 2 to 11) are in
`doc/verification.rst`. The locked testbench passes unchanged on release 1.2's RTL and netlists (run 30: 8 lines per
timestep, 109 cycles of latency, line and branch coverage 99.9% and 99.4%; the same in run 33). Release 1.1 stays commit
`3d091e6`, and `make signoff` at that commit rebuilds it.

**Release 1.1** of `fdl_unit` is commit `3d091e6`: the RTL, constraints and flow of `ad7d368`, with the views and
figures of run 25. Run 25 is `make signoff NUM_CORES=8` from a clean clone of `ad7d368`. It ended in 2 h 24 min with
`SIGNOFF OPEN` (28 checks passed; `rebuilt` and `record` open, because the committed views and `runs/signoff.csv` were
still release 1.0's), and every own check passed. Its views and the figures of `signoff run --record` on its build were
then committed as `3d091e6`. On run 25's build at `3d091e6`, `signoff run --release` ended `SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults`
(`runs/25_release_signoff.rst`). `3d091e6` differs from `ad7d368` only in the committed views, `runs/signoff.csv`,
`signoff/pending` and documents. Run 26, `make signoff NUM_CORES=8` from a clean clone of `057133d` (the release's
RTL, flow and views), ended `SIGNOFF PASS fdl_unit: 30 passed` in 2 h 14 min on an idle machine, with every stage's
database equal to run 25's and every own check passed (`runs/26_release_repeat.rst`). To rebuild release 1.1, check out
`3d091e6` and run `make signoff`.

Against release 1.0, release 1.1 has:

- one interpolator slice shared over the three phases and both delay groups, with the ring reads in pairs four steps
  apart (2,494 synthesized cells against 6,818);
- one rounding unit for the twelve results of a line, with a history queue read by pointer behind an output register,
  so that `hist_ready` reaches 89 flops instead of 343, and a wave handshake to the ring buffer (6,149 synthesized cells
  against 10,654);
- the inverter pairs around 295 QN-only flops removed ahead of the floorplan (`flow/qn_pairs.tcl`, 590 inverters),
  except where the flop's old Q net has no name from the RTL;
- the kit's HB delay cells for the tree step's hold repair (one HB4xp67 where a chain of BUFx2 stood), and AO221x1,
  AO221x2, AO32x1 and OA211x2 barred for the router's M2 markers (runs 22 and 23);
- 40 ps of output margin in the flow SDC, so that repair sizes the paths from `rst_n` into the handshake outputs;
- the frozen outline taken from the configuration rather than from the synthesized area;
- the plan's revision (Design Plan, sections 4 to 7, 10 and 12) with its design review (findings V1 to V5), and the
  answer for the other units above their planned size (plan section 10, no change made).

The locked testbench passes unchanged on release 1.1's RTL and netlists: ten runs, 8 lines per timestep, 109 cycles of
latency (105 in release 1.0, limit 112), mutants 26 of 30 and 18 of 20 in control, line and branch coverage 99.9% and
99.4% (run 25). `make ci` passed from clean clones of `ad7d368` (8 min 49 s beside run 25) and `2191f2d` (10 min 0 s beside three DRC runs).

**Release 1.0** of `fdl_unit` is commit `34b308a` (flow and RTL of `80ba0d4`, figures of run 19). On run 19's database,
`signoff run --release` ended `SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults`. Run 21
rebuilt it with `make signoff NUM_CORES=8` from a clean clone of `11dbda5`, whose flow and RTL equal `34b308a`'s, with
every figure equal to run 19's (`runs/21_release_rebuild.rst`). To rebuild release 1.0, check out `11dbda5` and run
`make signoff`.

The table gives the specification's limits and the releases' targets (goals in `signoff/fdl_unit.toml`, release 1.2's
now, and the own checks `make check-port-slack` and `make check-scan-hold`) with the figures of the three releases.

| Target | Specification or goal | Release 1.0 (`80ba0d4`, run 19; run 21 equal) | Release 1.1 (`ad7d368`, run 25) | Release 1.2 (`76b8375`, run 33; run 34 equal) |
|---|---|---|---|---|
| Lines per timestep (`+test=workload`) | at least 8 | 8 | 8 | 8 |
| Line latency (`+test=workload`) | at most 112 cycles | 105 cycles | 109 cycles | 109 cycles |
| Mutants caught | 26 of 30, 14 of 20 in control | 90% and 95% in control | 86.7% and 90% | 86.7% and 100% by the locked bench alone (survivors 0 and 18 in the lanes, listed misses) |
| Line and branch coverage | 90% | 99.9% and 99.7% | 99.9% and 99.4% | 99.9% and 99.4% |
| Placed cells in the final database | 1.1: at most 66,000; 1.2: at most 62,000 | 75,886 | 64,184 | 61,150 |
| Power, workload at TT | 1.1: at most 89.0 mW; 1.2: at most 85.0 mW | 91.44 mW: macros 63.37 (30 of it fixed), clock tree 8.57, registers 8.41, combinational 11.08 | 88.09 mW: macros 63.37, clock tree 7.01, registers 6.92, combinational 10.80 | 57.54 mW: macros 34.51 (30 of it fixed), clock tree 6.16, registers 6.04, combinational 10.83 |
| Setup slack of every port group at SS (from release 1.1) | at least 30 ps | `hist_*` 4.1 ps (`hist_ready`), `smp_*` 54.4, `scan_*` 189.0, `bcast_*` 266.9 | `smp_*` 44.5 ps (`rst_n` to `smp_ready`), `hist_*` 54.3, `scan_*` 209.3, `bcast_*` 221.0 | `hist_*` 43.8 ps (`hist_ready` to `output_beat_q`), `smp_*` 49.6, `scan_*` 195.3, `bcast_*` 217.0 |
| Setup slack, routed, both modes, SS | 0 ps | +4.08 ps in `func`, +6.69 ns in `shift` | +12.60 ps in `func`, +6.71 ns in `shift` | +12.53 ps in `func`, +6.70 ns in `shift` |
| Hold slack, routed, both modes, all corners | 0 ps | +5.46 ps (FF), +13.6 ps (TT), +18.7 ps (SS) | +4.77 ps (FF), +12.2 ps (TT), +12.4 ps (SS) | +5.19 ps (FF), +16.7 ps (TT), +25.0 ps (SS) |
| Timing exceptions (`exceptions`, `excepted_endpoints`) | no false path, multicycle path or delay override | 2 and 0 (`runs/signoff.csv` of `34b308a`) | 2 and 0: the two are the `set_case_analysis` of `scan_en` (0 in `constraints/func.sdc`, 1 in `constraints/shift.sdc`), which sign-off counts as exceptions; no path exception stands in either mode, so no endpoint is excepted (run 25's sign-off report) | 2 and 0, the same two |
| Slew, both modes (SDC limit) | at most 320 ps | no pin over the limit | no pin over the limit | no pin over the limit; worst clock pin 31.8 ps at TT (bar 60) |
| DRC, LVS, router markers | none | 0 violations, LVS pass, 0 markers | 0 violations, LVS pass, 0 markers | 0 violations, LVS pass, 0 markers |
| Static IR drop per rail | at most 3% | 2.11% on VDD, 1.75% on VSS, estimate on typical SRAM views | 2.11% on VDD, 1.75% on VSS, estimate on typical SRAM views | 0.84% on VDD, 0.64% on VSS, estimate on typical SRAM views |
| Clock skew and insertion at SS (plan) | 30 ps, 300 ps | 27.2 ps and 289.7 ps latest, own check on the routed database | 26.3 ps and 283.6 ps latest, own check on the routed database | 24.8 ps and 292.1 ps latest, own check on the routed database |
| Outline | die 240.084 x 160.650 um, frozen at 53% | 53.09% at the start | same die, 50.78% at the start | same die, 50.40% at the start |
| SLVT share of cells | at most 32% | 4.95% | 5.10% | 5.52% |
| Slice, scan shift (8 chains), four-state, floorplan checks | pass | pass | pass | pass |

Hold buffers: release 1.0's final database has 6,378, half of them in front of scan data inputs, all BUFx2 (run 21);
release 1.1's has 3,842, 2,436 of them on scan data inputs (run 25, `make hold-classes`); release 1.2's has 1,451, 48 of
them on scan data inputs (runs 30 and 33; goal at most 600, `make check-scan-hold`).

What is closed: releases 1.0, 1.1 and 1.2 as above, each with its hand-off views (GDS, LEF, SS and FF Liberty,
netlist, SPEF, standalone SDC of each mode), pin order and integration notes (`doc/integration.rst`, release 1.2's
figures from run 33). What is open: the output register `output_beat_q` (0.10 mW, left ungated because its enable
carries `hist_ready`, plan section 9.8); the two surviving lane mutants 0 and 18 of the locked bench's draw
(`doc/verification.rst`); the local route for an ECO round that adds cells (runs 13 and 14; `make eco` is not in `make
signoff`); and the lane, staging and sequencer savings that plan section 10 names but no release makes. The
global-route stage runs on one thread because its pin access on eight threads leaves a state that changes the database
from run to run; the code behind that state was not found (`runs/32_global_route_repeat.rst`). The DRC deck of
sign-off runs on 85 of the die's 425 windows a draw (three more draws on run 25's build passed, and four more,
`--seed` 2 to 5, on run 30's build), and the kit has no antenna rules.

Earlier builds are in `runs/index.rst`. The IR-drop pictures are `runs/ir_run06.png` and `runs/ir_run08.png`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file; top `rtl/fdl_unit.v` |
| `models/` | behavioural model of the register-file macro |
| `tb/` | reference model and self-checking testbench |
| `model/` | cycle model of the issue schedule |
| `constraints/` | SDC by clock and interface; `func.sdc` and `shift.sdc` per mode |
| `flow/` | ORFS configuration and the project's hook scripts |
| `scripts/`, `mk/` | the project's own checks and their make targets |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | design plan, interface specification, review table, verification |
| `runs/` | table and records of the runs that decided something |
| `tests/` | test inputs written by the project (`tests/cases/`) |
| `views/` | committed hand-off LEF and SS and FF timing models, generated by `make views` |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator 5, Icarus Verilog and Python 3.
`build/` holds every generated file and is never committed.

## Use

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/fdl_unit.toml --only lock,design,bench,mutants,coverage`, the cycle model and the four-state
reset check, and, side by side with them, the flow through global placement and placement repair, `signoff run --early` on
the placed database (whose placement leaves out the flow's metric reports), the floorplan check with its test on bad inputs and the flow's own checks on planted faults. Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
for the flow stages, `make model` for the cycle model, `make xcheck` for the four-state check, `make signoff` for the
whole run to GDS, the threshold-voltage ECO round on the final database (`make eco-vt eco-final`, flow variant `eco`; from `9af67d1` it first balances the clock tree again on the extracted wires, `flow/eco_clock.tcl`),
the hand-off views of its result, sign-off (`signoff run signoff/fdl_unit.toml -D variant=eco`) and the own checks on
the same database (`make views VIEWS_VARIANT=eco`, `check-views-spef`, `check-layout`, `check-floorplan`, `xcheck`),
`make eco` and `make eco-final` for an ECO round that adds cells and routes them, with the flow's final extraction or,
given `ECO_SIGNOFF=build/signoff/NAME`, a sign-off run's parasitics, and `ECO_ROUTE=stepped` (default) or `held` for its
detailed route (neither is local on the whole block yet, runs 13 and 14), and
`make layout-picture` for a metal picture from the GDS, `make picture` for the floorplan picture (`flow/picture.tcl` with
`PICTURE_ODB` set draws any database), `make ir-picture
IR_RUN=build/signoff/NAME/ir` for the IR-drop map of a sign-off run, and `make bumps` for the IR feed points of the
grid.

Build times depend on what else runs. From `5997dd6` the global-route stage runs on one thread (about 30 min, 8 min
before) and detailed routing on 14: in run 33 detailed routing took 1 h 21 min at 28.4 GB, alone on the machine. Run 30 (release 1.2, eight threads) took 2 h 31 min in all at 26.8 GB, with 1 h 35
min in detailed routing and only small probes beside it. Run 25 (release 1.1, eight threads) took 2 h 24 min in all at 27.2 GB, beside a
CI run and small analysis sessions, with 1 h 29 min in detailed routing. Run 21 (release 1.0's flow, eight threads) reached the end of detailed routing in
2 h 09 min, with routing-window, tree-step and synthesis runs of four to six threads beside it, and detailed routing
itself took 1 h 37 min at 28.8 GB; the ECO round, views, sign-off and own checks took 34 min more. Run 19, beside two
routing runs and CI, took 5 h 38 min in all (detailed routing 3 h 35 min). `make check-layout` now also runs the
port-group check (`check-port-slack`, `port-paths-ff`), and `make hold-classes` and `make power-units` report hold
buffers by endpoint class and a sign-off run's power by unit.
