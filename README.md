# Yellowtail-FDL

Yellowtail-FDL (`fdl_unit`) is the frequency-dependent line unit of a real-time grid transient simulator. Each unit models
eight three-phase transmission lines in the phase domain, in pole-residue form, at a 1 us timestep: it takes one sample beat
per line end from the network solver, updates 20 poles per line end and phase with six multiply-accumulate lanes, and returns
the history currents on a second stream. Three ring-buffer SRAMs keep the incident waves of the last 128 timesteps, four
register files the states, and one SRAM the coefficients. A 256-bit node-voltage broadcast passes through the block with a
fixed latency of two cycles. The block is a flat ASAP7 design at 1.0 GHz, built with OpenROAD-flow-scripts and the project's
own floorplan, power-grid, scan, slice-placement and clock scripts.

![Placed fdl_unit, run 02.5: macros in the north band, lane and interpolator slices in red, broadcast stages at the west and east edges](runs/placed.png)

## Status

The RTL is frozen at commit `c6c315d`. The frozen outline, from that commit's synthesized netlist at 53% starting
utilization, is a core of 237.924 x 158.490 um in a die of 240.084 x 160.650 um (38,569.5 um2). The design is not signed
off: the routed database and the full `signoff run` are still open, and every miss known so far is listed in
`signoff/pending`. The figures below come from the commits and runs named in the table.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lines per timestep (`+test=workload`) | at least 8 | 8 | `c6c315d`, signoff bench on RTL |
| Line latency (`+test=workload`) | at most 112 cycles | 105 cycles | `c6c315d`, signoff bench on RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `c6c315d`, signoff mutants |
| Line and branch coverage | 90% | 99.9% and 99.7% | `c6c315d`, signoff coverage |
| Setup slack at SS, placed, scan and clock gates in | -50 ps or better | -30.4 ps | `c6c315d`, run 03 |
| Starting utilization and aspect ratio | 53%, 1.5:1 | 53.04%, 1.501 | `c6c315d`, run 03 |
| Placed standard cells | about 48,000 (estimate) | 65,807 | `c6c315d`, run 03 |
| SLVT share of cells | at most 32% | 4.0% placed | `c6c315d`, run 03 |
| Setup and hold slack, routed, both modes, SS and FF | 0 ps | open: no routed database yet; +1.4 ps and +4.2 ps after global route | `1d7f9fe`, run 04 |
| Clock skew and insertion at SS (plan) | 30 ps, 300 ps | skew 26.2 ps met; insertion 332 ps open (scratch tree; 183 ps and 489 ps on the first tree) | `1d7f9fe`, runs 05.5 and 04 |
| Static IR drop per rail | at most 3% | open: not yet run | |
| Slice check on the routed database | pass | pass on the placed database; routed open | `adf91fd`, run 02.5 |

The first tree and route (run 04) closed timing at global route, but detailed routing left 24,530 violations after its
first pass, mostly on M2 and M3, and was stopped. `make ci` was last run from a clean clone at commit `f28cbad` and passed.

What is closed: the specification, interface, review table, reference model, cycle model, the full RTL at six lanes with
all eight macros, the testbench with its ten runs, coverage and mutants, the constraints of both modes, the flow through
placement with `signoff run --early` in CI, and the project's own checks on the placed database. What is open: the clock
tree against the plan's targets, routing, GDS, the full sign-off run in both modes, IR drop and the hand-off views.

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
for the flow stages, `make model` for the cycle model, `make xcheck` for the four-state check, and `make signoff` for the
whole run to GDS and sign-off.
