# Yellowtail-FDL

Yellowtail-FDL (`fdl_unit`) is the frequency-dependent line unit of a real-time grid transient simulator. Each unit models
eight three-phase transmission lines in the phase domain, in pole-residue form, at a 1 us timestep: it takes one sample beat
per line end from the network solver, updates 20 poles per line end and phase with six multiply-accumulate lanes, and returns
the history currents on a second stream. Three ring-buffer SRAMs keep the incident waves of the last 128 timesteps, four
register files the states, and one SRAM the coefficients. A 256-bit node-voltage broadcast passes through the block with a
fixed latency of two cycles. The block is a flat ASAP7 design at 1.0 GHz, built with OpenROAD-flow-scripts and the project's
own floorplan, power-grid, scan, slice-placement and clock scripts.

![Layout of fdl_unit, release 1.2.2 (run 41), drawn from its routed eco database by flow/picture.tcl without fill cells: SRAM macros grey in the north band, the six lane slices, the interpolator's slice and the two broadcast columns red, logic blue, flops orange and the 49 spare clusters green, M8 and M9 bump straps in outline](runs/floorplan.png)

## Status

Release 1.2.2 of `fdl_unit` is the current release. It is release 1.2.1 with one change of function: a timestep whose
last active line is not processed is closed through the ring buffer when the next timestep starts, so that its ring
words are written after every ring read of the lines before it and before any line after it reads them (Interface
Specification, sections 3.4 and 9). Its RTL and flow are those of `91d3988`, and its views and figures come from run 41,
a clean `make signoff` of that commit (`runs/41_ring_close_layout.rst`). The table gives each release with the runs
that built it, the sign-off verdict and the main figures.

| Release | Commit | Runs | Sign-off | Power, workload at TT | Placed cells | Setup slack, `func` at SS | Hold slack at FF | Worst port group at SS |
|---|---|---|---|---|---|---|---|---|
| 1.2.2 | `beae248` | run 41; no clean repeat | `SIGNOFF PASS`, 29 passed, in `signoff run --record` on run 41's build (29 passed and `rebuilt` failed in run 41 itself, against release 1.2.1's views); `SIGNOFF PASS`, 30 passed, in `signoff run --release` on the same build | 57.51 mW | 61,708 (60,973 without spares) | +9.21 ps | +5.15 ps | `hist_*` 47.20 ps |
| 1.2.1 | `128ba4f` | run 39, then run 40 on its base database; no clean repeat | `SIGNOFF PASS`, 30 passed, in `signoff run --release` on run 40's build (29 in its `--record` run) | 57.51 mW | 61,629 (60,909 without spares) | +8.63 ps | +2.41 ps | `hist_*` 47.51 ps |
| 1.2 | `ddb35b6` | run 33 (repeat run 34) | `SIGNOFF PASS`, 30 passed, in run 34 and in `signoff run --release` on its build | 57.54 mW | 61,150 | +12.53 ps | +5.19 ps | `hist_*` 43.8 ps |
| 1.1 | `3d091e6` | run 25 (repeat run 26) | `SIGNOFF PASS`, 30 passed, in `signoff run --release` on run 25's build and in run 26 | 88.09 mW | 64,184 | +12.60 ps | +4.77 ps | `smp_*` 44.5 ps |
| 1.0 | `34b308a` | run 19 (repeat run 21) | `SIGNOFF PASS`, 30 passed, in `signoff run --release` on run 19's database and in run 21 | 91.44 mW | 75,886 | +4.08 ps | +5.46 ps | `hist_*` 4.1 ps |

The goals of `signoff/fdl_unit.toml` are at most 63,000 placed cells and 60.0 mW, with at most 62,000 placed cells
without the spares (`make check-spares`). Every port group must keep 30 ps of setup slack at SS (`make check-port-slack`),
and the plan's clock tree at most 30 ps of skew and 300 ps of latest register clock at SS (`make check-clock-tree`).
Release 1.2.2 gives 25.3 ps and 297.8 ps. From release 1.2.1 `shift` times `scan_en` to every scan enable and
clock-gate test enable (6.01 ns of setup slack at SS in release 1.2.2), and sign-off counts one timing exception, the
case analysis of `scan_en` in `func`, where earlier releases counted two.

To rebuild release 1.2.2, check out `beae248` and run `make signoff`; its RTL and flow equal those of `91d3988`, which run
41 built from a clean clone, and the later commits change documents only. Release 1.2.1 and earlier close a timestep
whose last active line is not processed in an order that can give wrong history currents (Yellowtail-FDL Design Review,
section 4, and `runs/41_ring_close_layout.rst`). To rebuild release 1.2.1, check out `128ba4f` and run `make signoff`.
Release 1.2.1's figures come from run 39's base database (a clean build of `b3325b6`) and run 40's ECO round at
`f708134`, whose flow inputs equal those of `128ba4f`, but no clean build of `128ba4f` itself has been run. To rebuild
release 1.2, check out `ddb35b6` and run `make signoff`. To rebuild release 1.1, check out `3d091e6`. To rebuild release
1.0, check out `11dbda5`, whose flow and RTL equal those of `34b308a`. Release 1.2 and earlier leave the ring words of a timestep without a processed line unwritten, so a later line can read waves of 128
timesteps before.

What is closed:

- Releases 1.0, 1.1, 1.2, 1.2.1 and 1.2.2 are signed off (`SIGNOFF PASS`), each with its hand-off views (GDS, LEF, SS
  and FF Liberty, netlist, SPEF, standalone SDC of each mode) and pin order.
- The locked testbench passes on release 1.2.2's RTL, and so do the 13 runs of the turnaround bench in sign-off. Its four
  `+test=order` cases and its random `+test=ring` runs fail on release 1.2.1's RTL.
- The close of a timestep without its last line was reviewed in three rounds, and the faults that the first two showed
  were mended before the layout (Yellowtail-FDL Design Review, section 4).
- The [integration notes](doc/integration.rst) describe release 1.2.2 with the figures of run 41.
- Releases 1.0, 1.1 and 1.2 were built again from a clean clone with the same figures (runs 21, 26 and 34).

What is open:

- Lane mutants 0 and 18 survive every bench. At the release bar the locked testbench also misses mutants 14 and 19;
  mutant 19, a close that acts one cycle late, is caught only by the turnaround bench, and the locked testbench runs no
  case with that timing at seeds 1 to 12 (Yellowtail-FDL Verification, section 3.3).
- Release 1.2.2 has no clean repeat, and release 1.2.1 none either.
- Behind a timestep whose last active line was discarded, the next timestep's first ring read follows the walker's
  last write by one cycle in the worst case, by the schedule alone; no assertion checks it (Verification, section 6).
- Run 37's late clock registers (303.0 to 335.1 ps) did not return in run 39, and their cause was not found.
- The worst clock pin slew at TT rose from 22.7 ps in run 40 to 40.0 ps in run 41 (at `u_bcast_pipe.stage2_valid_q`,
  bar 60 ps), and the cause was not looked into.
- The output register `output_beat_q` (0.10 mW) is left ungated, because its enable carries `hist_ready` (Design Plan,
  section 9.8).
- Release 1.3 (spares and a metal-only ECO stage) waits: the incremental global route that the ECO stage needs for the
  nets a change creates (run 38), both rehearsals on spares and the release build. The ECO stage's targets are not run
  by `make ci` or `make signoff`.
- `make eco` is not part of `make signoff`, and its held route (run 35) was not run through sign-off on the block.
- The lane, staging and sequencer savings named in Design Plan section 10 are in no release.
- The global-route stage runs on one thread, because its pin access on eight threads leaves a state in memory that
  changes the database from run to run. The code behind that state was not found (run 32).
- Sign-off's DRC deck checks 85 of the die's 425 windows a draw. Three more draws on run 25's build and four more on
  run 30's build passed.
- The kit has no antenna rules.

The history of each release, the full table of targets against the specification and the build times are in the
[release history](runs/releases.rst). Every run is listed in the [run table](runs/index.rst). The IR-drop pictures are
`runs/ir_run06.png` and `runs/ir_run08.png`.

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
reset check. Beside them it runs the flow through global placement and placement repair, `signoff run --early` on the
placed database (whose placement leaves out the flow's metric reports), the floorplan check and the spare check with
their tests on bad inputs, and the flow's own checks on planted faults.

The other targets are given below.

| Target | Purpose |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages |
| `make signoff` | the whole run to GDS, followed by the threshold-voltage ECO round, the hand-off views of its result, sign-off (`signoff run signoff/fdl_unit.toml -D variant=eco`) and the own checks on the same database |
| `make eco-vt eco-final` | threshold-voltage ECO round on the final database (flow variant `eco`). From `9af67d1` it first balances the clock tree again on the extracted wires (`flow/eco_clock.tcl`). |
| `make views VIEWS_VARIANT=eco` | hand-off views of the ECO database |
| `make check-layout` | own checks on the routed database, among them the port groups (`check-port-slack`, `port-paths-ff`) and the scan hold buffers (`check-scan-hold`) |
| `make check-views-spef`, `check-floorplan` | the hand-off SPEF held to the sign-off run's parasitics, and the floorplan check |
| `make check-spares`, `spare-places` | the spare clusters against Design Plan section 13 (mix, ties, open outputs, clock, 20 um reach, placed cells without spares), and their centres |
| `make eco-hold-change`, `eco-spare ECO_SPARE_CHANGE=FILE`, `eco-spare-signoff`, `test-eco-spare` | not run by `make ci` or `make signoff`; last run, with its test in `make ci`, at `b3325b6`. Metal-only ECO on a routed database with spares: a change (`eco_net`, `eco_gate`, `eco_move`, `eco_free`, see `flow/eco_spares.tcl`) mapped onto the nearest free spares, only its nets routed with every other wire held, its final report, GDS and views as flow variant `spare`, and sign-off by `signoff/fdl_unit_eco.toml` (`ECO_SPARE_CONFIG=signoff/fdl_unit_eco_timing.toml` for a change that keeps the function). `eco-hold-change` writes a rehearsal change of spare buffers before the worst hold endpoints. |
| `make eco-route ECO_ROUTE_IN=ODB ECO_ROUTE_NETS=LIST ECO_ROUTE_OUT=ODB` | local route of listed nets with every other wire held (run 35, at `c7fee3d`); not run by `make ci` or `make signoff` |
| `make eco`, `make eco-final` | ECO round that adds cells and routes them, with the flow's final extraction or, given `ECO_SIGNOFF=build/signoff/NAME`, a sign-off run's parasitics. `ECO_ROUTE=held` routes the changed nets alone (run 35), `ECO_ROUTE=stepped` (default) on the whole database. |
| `make model` | cycle model |
| `make xcheck` | four-state reset check of the RTL, also run by `make signoff` |
| `make seeds` | the locked testbench at seeds 2 to 11 (run 27) |
| `make hold-classes` | hold buffers by endpoint class |
| `make power-units` | a sign-off run's power by unit |
| `make picture` | floorplan picture. `flow/picture.tcl` with `PICTURE_ODB` set draws any database. |
| `make layout-picture` | metal picture from the GDS |
| `make ir-picture IR_RUN=build/signoff/NAME/ir` | IR-drop map of a sign-off run |
| `make bumps` | IR feed points of the grid |

A full `make signoff NUM_CORES=8` from a clean clone took 3 h 02 min in run 41 and 2 h 38 min in run 39. Detailed
routing runs on 14 threads whatever `NUM_CORES` is, and took 1 h 33 min at 34.5 GB in run 41. The build times of every
release's runs are given in section 8 of the [release history](runs/releases.rst).
