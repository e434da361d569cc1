# Yellowtail-FDL

Yellowtail-FDL (`fdl_unit`) is the frequency-dependent line unit of a real-time grid transient simulator. Each unit models
eight three-phase transmission lines in the phase domain, in pole-residue form, at a 1 us timestep: it takes one sample beat
per line end from the network solver, updates 20 poles per line end and phase with six multiply-accumulate lanes, and returns
the history currents on a second stream. Three ring-buffer SRAMs keep the incident waves of the last 128 timesteps, four
register files the states, and one SRAM the coefficients. A 256-bit node-voltage broadcast passes through the block with a
fixed latency of two cycles. The block is a flat ASAP7 design at 1.0 GHz, built with OpenROAD-flow-scripts and the project's
own floorplan, power-grid, scan, slice-placement and clock scripts.

![Routed fdl_unit, run 06, drawn from its GDS by make layout-picture: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 cyan, M8 and M9 supply straps in outline; the eight macros in the north band](runs/routed.png)

## Status

The RTL is frozen at commit `c6c315d`. The frozen outline, from that commit's synthesized netlist at 53% starting
utilization, is a core of 237.924 x 158.490 um in a die of 240.084 x 160.650 um (38,569.5 um2).

The design is routed and has a GDS, but it is not signed off. `make signoff` was run once from a clean checkout of commit
`eaac5f4` (run 06): synthesis to GDS, the full `signoff run` in both modes at SS, TT and FF, and the project's own checks
on the routed database. Sign-off ended `SIGNOFF FAIL` with 22 checks passed, among them drc (0 violations), lvs, routing
(no router marker, open or short), grid, clocks, sdc, constrained, exceptions, equiv and gatesim. Every miss is listed in
`signoff/pending`. The figures below come from run 06 (commit `eaac5f4`) unless another run is named.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lines per timestep (`+test=workload`) | at least 8 | 8 | `eaac5f4`, run 06 |
| Line latency (`+test=workload`) | at most 112 cycles | 105 cycles | `eaac5f4`, run 06 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | `eaac5f4`, run 06 |
| Line and branch coverage | 90% | 99.9% and 99.7% | `eaac5f4`, run 06 |
| Setup slack, routed, both modes, SS | 0 ps | open: -20.3 ps in `func` (64 endpoints), +6.73 ns in `shift` | `eaac5f4`, run 06 |
| Hold slack, routed, both modes, all corners | 0 ps | open: -16.9 ps on a scan input path (12 endpoints at FF) | `eaac5f4`, run 06 |
| Slew, both modes (SDC limit) | at most 320 ps | open: 35 pins over at SS, 101 at FF, worst 381 ps | `eaac5f4`, run 06 |
| DRC, LVS, router markers | none | 0 violations, LVS pass, 0 markers | `eaac5f4`, run 06 |
| Static IR drop per rail | at most 3% | open: the power check did not run (SPEF names, see pending) | `eaac5f4`, run 06 |
| Clock skew and insertion at SS (plan) | 30 ps, 300 ps | own check on the routed database: 31.2 ps and 335.3 ps, both open; sign-off's skew 28.7 ps | `eaac5f4`, run 06 |
| Starting utilization and aspect ratio | 53%, 1.5:1 | 53.04%, 1.501 | `c6c315d`, run 03 |
| Standard cells | about 48,000 placed (estimate); planned 72,407 routed, as measured (Design Plan, section 10) | 72,407 routed, 55.2% utilization | `eaac5f4`, run 06 |
| SLVT share of cells | at most 32% | 5.04% routed | `eaac5f4`, run 06 |
| Slice check, routed database | pass | pass | `eaac5f4`, run 06 |
| Scan shift through all eight chains, final netlist | pass | pass | `eaac5f4`, run 06 |
| Four-state reset check | no unknown control output | pass | `eaac5f4`, run 06 |

Run 06 found three faults of the project, fixed in commit `12761bc` but not yet rebuilt to GDS: the scan port buffers
were named with bare brackets, so 32 nets lost their extracted parasitics and the power and IR checks could not run; two
`[[allow]]` entries for header bits that the interface specification leaves unused were missing (structure now passes on
the run 06 netlist, `signoff run --only structure`); and the floorplan check stopped on routed wires (it now passes on the
run 06 database and fails on an M8 wire). A scripted ECO round on the routed database (`make eco`, `make eco-final`; run 07)
repaired setup and hold in the flow's timing with the sign-off parasitics (setup from -18.3 to +10.1 ps, hold from -18.4
to +3.1 ps, 67 buffers and 30 resized cells), but its detailed route was stopped by the end of the session after its first
pass (1,116 violations), so it has no signed-off figure. `make ci` was last run from a clean
clone at commit `12761bc` and passed.

What is closed: the specification, interface, review table, reference model, cycle model, the full RTL at six lanes with
all eight macros, the testbench with its ten runs, coverage and mutants, the constraints of both modes, the flow from RTL
to GDS with DRC, LVS and routing clean, and the project's own checks on the routed database. What is open: setup, hold and
slew at sign-off, IR drop and power, the clock tree's insertion against the plan's 300 ps, `runs/signoff.csv`, and the
hand-off views.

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

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator 5, Icarus Verilog and Python 3.
`build/` holds every generated file and is never committed.

## Use

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/fdl_unit.toml --only lock,design,bench,mutants,coverage`, the cycle model and the four-state
reset check, then the flow through global placement and placement repair, `signoff run --early` on the placed database, and
the floorplan check with its test on bad inputs. Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
for the flow stages, `make model` for the cycle model, `make xcheck` for the four-state check, `make signoff` for the
whole run to GDS, sign-off and the own checks on the routed database (`make check-layout`, `check-floorplan`, `xcheck`),
`make eco ECO_SIGNOFF=build/signoff/NAME` and `make eco-final` for a timing ECO round on the routed database from a
sign-off run's parasitics (the result is the flow variant `eco`: `signoff run signoff/fdl_unit.toml -D variant=eco`), and
`make layout-picture` for the routed picture from the GDS.

A full build to GDS takes about four hours on eight threads and 28 GB of memory, most of it in detailed routing (run 06).
