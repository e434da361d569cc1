# Yellowtail-FDL

Yellowtail-FDL (`fdl_unit`) is the frequency-dependent line unit of a real-time grid transient simulator. Each unit models
eight three-phase transmission lines in the phase domain, in pole-residue form, at a 1 us timestep: it takes one sample beat
per line end from the network solver, updates 20 poles per line end and phase with six multiply-accumulate lanes, and returns
the history currents on a second stream. Three ring-buffer SRAMs keep the incident waves of the last 128 timesteps, four
register files the states, and one SRAM the coefficients. A 256-bit node-voltage broadcast passes through the block with a
fixed latency of two cycles. The block is a flat ASAP7 design at 1.0 GHz, built with OpenROAD-flow-scripts and the project's
own floorplan, power-grid, scan, slice-placement and clock scripts.

![Floorplan of fdl_unit, run 08, drawn from its placed database by make picture: SRAM macros grey in the north band, the six lane slices and the two broadcast columns red, logic blue and flops orange, M8 and M9 bump straps in outline](runs/floorplan.png)

## Status

The design is routed and has a GDS and its hand-off views, but it is not signed off. The RTL is frozen at commit `c6c315d`.
The frozen outline, from that commit's synthesized netlist at 53% starting utilization, is a core of 237.924 x 158.490 um in
a die of 240.084 x 160.650 um (38,569.5 um2, a goal of the specification that every run meets).

The latest full build is run 08: `make signoff NUM_CORES=8` from a clean checkout of commit `c1f343d`, synthesis to GDS
in 3 h 57 min. Its own sign-off ended `SIGNOFF FAIL` with 25 checks passed, where ir failed only on a pending row with
nothing left under it. With the configuration of commit `4b45e5e` (views rebuilt, `signoff run --record`, which wrote
`runs/signoff.csv`) and the pending rows of commit `b7ba08d`, a second full run on that database ended `SIGNOFF OPEN`
with 28 checks passed. Two stayed open: hold at FF missed by 6.1 ps on 14 endpoints, and one pin had 328.1 ps of slew
against 320 ps.

Run 16 closed both on the same database without a route. The threshold-voltage ECO round (`flow/eco_vt.tcl`, `make
eco-vt`, commit `77631c2`) gave 84 cells on hold paths their RVT twins and the two drivers of the slowest net their SLVT
twins; twins share outline and pins, so no wire changed. The sign-off run on the result (`signoff run -D variant=vt`,
with views rebuilt from it) passed every check, drc, lvs, routing, ir and rebuilt among them, and failed only on the two
pending rows of slack and electrical, under which nothing failed any more: hold +1.51 ps at FF, +5.67 ps at TT, setup
+11.36 ps at SS, no pin over the slew limit (`runs/16_vt_eco.rst`). `make signoff` now runs the round on the flow's
final database ahead of the views and sign-off. Run 16 is run 08's database, built by the flow of `c1f343d`, so it is
not a clean `make signoff` of the current flow and the block is not signed off. The figures below come from run 08
unless another run is named.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lines per timestep (`+test=workload`) | at least 8 | 8 | `c1f343d`, run 08 |
| Line latency (`+test=workload`) | at most 112 cycles | 105 cycles | `c1f343d`, run 08 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | `c1f343d`, run 08 |
| Line and branch coverage | 90% | 99.9% and 99.7% | `c1f343d`, run 08 |
| Setup slack, routed, both modes, SS | 0 ps | +11.4 ps in `func`, +6.69 ns in `shift` | `c1f343d`, run 08; the same after the ECO round, run 16 |
| Hold slack, routed, both modes, all corners | 0 ps | -6.1 ps at FF (14 endpoints) in run 08; +1.5 ps at FF after the ECO round (run 16) | `c1f343d`, run 08; `77631c2`, run 16 |
| Slew, both modes (SDC limit) | at most 320 ps | one pin at 328.1 ps (SS) in run 08; none over the limit after the ECO round (run 16) | `c1f343d`, run 08; `77631c2`, run 16 |
| DRC, LVS, router markers | none | 0 violations, LVS pass, 0 markers | `c1f343d`, run 08; `77631c2`, run 16 |
| Static IR drop per rail | at most 3% | 2.11% (VDD), 1.75% (VSS), estimate on typical SRAM views | `c1f343d`, run 08 |
| Power, workload at TT | reported | 90.6 mW, 63.4 mW of it in the macros (estimate) | `c1f343d`, run 08 |
| Clock skew and insertion at SS (plan) | 30 ps, 300 ps | open: own check on the routed database 42.5 ps and 342.1 ps; sign-off's skew 40.3 ps; 29.8 ps and 298.3 ps at global route with the gate copies and margins of `e10f60d` | `c1f343d`, run 08; `e10f60d`, run 12 |
| Starting utilization and aspect ratio | 53%, 1.5:1 | 53.09%, 1.501 | `c1f343d`, run 08 |
| Standard cells | about 48,000 placed (estimate); planned 72,407 routed, as measured (Design Plan, section 10) | 74,175 routed, 55.7% utilization | `c1f343d`, run 08 |
| SLVT share of cells | at most 32% | 4.76% routed | `c1f343d`, run 08 |
| Slice check, routed database | pass | pass | `c1f343d`, run 08; `77631c2`, run 16 |
| Scan shift through all eight chains, final netlist | pass | pass | `c1f343d`, run 08; `77631c2`, run 16 (with the RVT twins) |
| Four-state reset check | no unknown control output | pass | `c1f343d`, run 08 |
| Floorplan check with the pin order | pass | pass | `599ae36` check on run 08 |

Run 08 was the first build with the rebuilt supply grid and the repair limits. The grid (M8 and M9 strap pairs through
the bumps, M8 rows between them, M7 every 5.4 um, wider M5 straps and M5 straps over the SRAMs) took the static drop from
8.13% and 5.96% (run 06) to 2.11% and 1.75%, and the repair limits of the flow SDC (nets above 24 loads split, repair to
250 ps of slew) took setup at SS from -20.3 ps to +11.4 ps and the slew misses from 35 pins to one. The records are
`runs/08_grid_and_rebuild.rst`, with the IR-drop pictures `runs/ir_run06.png` and `runs/ir_run08.png`, and the routed
picture `runs/routed.png`.

Commit `e10f60d` also answers run 08's misses in the flow: the SRAM clock pins take 15 ps more hold uncertainty in the
flow's SDC, the hold margin goes from 5 to 10 ps, and repair buffers every net longer than 100 um. Its clean rebuilds
(run 12, stopped in detailed route, and run 15) passed the clock-tree check at global route (skew 29.8 ps, latest
register 298.3 ps) with 6,208 hold buffers after the tree, against 3,292 in run 11. Run 15 (`make signoff
NUM_CORES=8` from a clean clone of `4c2aaa8`) was still in detailed route at this commit. An ECO round that adds cells
(`make eco`) is still not local on the whole block (runs 13 and 14), and is not part of `make signoff`. `make ci`
passed from a clean clone of `9c747fc` in 31 min 26 s, niced beside run 15's detailed route, and in 24 min 40 s at
`3cf71b9` on an idle machine.

What is closed: the specification, interface, review table, reference model, cycle model, the full RTL at six lanes with
all eight macros, the testbench with its ten runs, coverage and mutants, the constraints of both modes, the flow from RTL
to GDS with DRC, LVS and routing clean, setup in both modes, static IR drop and power, the hand-off views (GDS, LEF, SS and
FF Liberty, netlist, SPEF, standalone SDC of each mode), the pin order, the integration notes (`doc/integration.rst`) and
the project's own checks on the routed database except the clock tree. Hold and slew are closed on run 08's database by
the ECO round (run 16). What is open: one clean `make signoff` of the current flow with the ECO round to `SIGNOFF PASS`,
after which the views and `runs/signoff.csv` are committed from it and the pending rows of slack and electrical go; the
clock tree's insertion and skew against the plan's 300 ps and 30 ps on a routed database; an ECO round that adds cells
and routes locally; CI against its aim of 20 minutes (the flow to placement alone takes about 25); and release 1.0. The
block is not signed off.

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
the placed database, the floorplan check with its test on bad inputs and the flow's own checks on planted faults. Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
for the flow stages, `make model` for the cycle model, `make xcheck` for the four-state check, `make signoff` for the
whole run to GDS, the threshold-voltage ECO round on the final database (`make eco-vt eco-final`, flow variant `eco`),
the hand-off views of its result, sign-off (`signoff run signoff/fdl_unit.toml -D variant=eco`) and the own checks on
the same database (`make views VIEWS_VARIANT=eco`, `check-views-spef`, `check-layout`, `check-floorplan`, `xcheck`),
`make eco` and `make eco-final` for an ECO round that adds cells and routes them, with the flow's final extraction or,
given `ECO_SIGNOFF=build/signoff/NAME`, a sign-off run's parasitics, and `ECO_ROUTE=stepped` (default) or `held` for its
detailed route (neither is local on the whole block yet, runs 13 and 14), and
`make layout-picture` for the routed picture from the GDS, `make picture` for the floorplan picture, `make ir-picture
IR_RUN=build/signoff/NAME/ir` for the IR-drop map of a sign-off run, and `make bumps` for the IR feed points of the
grid.

A full build to GDS takes about four hours on eight threads and 28 GB of memory, most of it in detailed routing (runs 06
and 08), and the sign-off run about 28 minutes more.
