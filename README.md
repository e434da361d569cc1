# Yellowtail-FDL

Yellowtail-FDL (`fdl_unit`) is the frequency-dependent line unit of a real-time grid transient simulator. Each unit models
eight three-phase transmission lines in the phase domain, in pole-residue form, at a 1 us timestep: it takes one sample beat
per line end from the network solver, updates 20 poles per line end and phase with six multiply-accumulate lanes, and returns
the history currents on a second stream. Three ring-buffer SRAMs keep the incident waves of the last 128 timesteps, four
register files the states, and one SRAM the coefficients. A 256-bit node-voltage broadcast passes through the block with a
fixed latency of two cycles. The block is a flat ASAP7 design at 1.0 GHz, built with OpenROAD-flow-scripts and the project's
own floorplan, power-grid, scan, slice-placement and clock scripts.

![Placed fdl_unit](runs/placed.png)

## Status

The figures below come from commit `1d7f9fe` and the runs named in the last column. The design is not signed off:
it has been taken through placement only, and the items still open are listed in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lines per timestep (`+test=workload`) | at least 8 | 8 | signoff bench, RTL |
| Line latency (`+test=workload`) | at most 112 cycles | 105 cycles | signoff bench, RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | signoff mutants |
| Line and branch coverage | 90% | 99.9% and 99.7% | signoff coverage |
| Setup slack at SS, placed, scan and clock gates in | within 5% of the period (-50 ps) | -22.0 ps | run 02.5 |
| Setup and hold slack, routed, both modes, SS and FF | 0 ps | not yet routed | |
| Starting utilization and aspect ratio | 53%, 1.5:1 | 53.08%, 1.501, core 238.2 x 158.8 um | run 02.5 |
| Placed standard cells | about 48,000 (estimate) | 65,995 | run 02.5 |
| SLVT share of cells | at most 32% | 4.3% placed | run 02.5 |
| Static IR drop per rail | at most 3% | not yet run | |
| Slice check on the routed database | pass | not yet routed | |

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
