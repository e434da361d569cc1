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

Run 19 is one uninterrupted `make signoff NUM_CORES=8` from a clean clone of commit `80ba0d4`, 5 h 38 min in all
(`runs/19_clock_chains_signoff.rst`). Its flow takes the SRAM clock chain taps and the ECO round's clock step of
`9af67d1`, and the routed clock tree meets the plan for the first time: the project's clock-tree check on the eco
database gives 262.5 to 289.7 ps of insertion at SS and 27.2 ps of skew, against 300 ps and 30 ps, with every SRAM clock
pin at 266.5 to 278.3 ps. Scan shift through all eight chains, the slice, SLVT, floorplan and four-state checks passed on
the same database. The make's own `signoff run` failed on two checks of the commit, not of the design: the committed
views were run 15's (`rebuilt`) and `runs/signoff.csv` held run 15's wire length (`record`). Commit `34b308a` takes the
views that run 19 rebuilt and closes the clock-tree row, so `signoff/pending` is empty; its flow equals `80ba0d4`'s, and
the commits between add only the routing-window tools, views and records. On run 19's database at `34b308a`,
`signoff run --record` ended `SIGNOFF PASS` (29 checks passed) and wrote `runs/signoff.csv`, and `signoff run
--release` ended `SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults`. Commit `34b308a`
(flow of `80ba0d4`, figures of run 19) is release 1.0 of `fdl_unit`. The RTL is frozen at commit `c6c315d`. The frozen outline, from that
commit's synthesized netlist at 53% starting utilization, is a core of 237.924 x 158.490 um in a die of 240.084 x
160.650 um (38,569.5 um2, a goal of the specification that every run meets).

The ECO round of run 19 swapped eight clock buffers to balance the tree on extracted wires and found no setup, hold or
slew pin to repair. The figures below come from run 19 unless another run is named.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lines per timestep (`+test=workload`) | at least 8 | 8 | `80ba0d4`, run 19 |
| Line latency (`+test=workload`) | at most 112 cycles | 105 cycles | `80ba0d4`, run 19 |
| Mutants caught | 26 of 30, 14 of 20 in control | 90% and 95% in control (27 of 30 and 19 of 20 in run 08) | `80ba0d4`, run 19 |
| Line and branch coverage | 90% | 99.9% and 99.7% | `80ba0d4`, run 19 |
| Setup slack, routed, both modes, SS | 0 ps | +4.08 ps in `func`, +6.69 ns in `shift` | `80ba0d4`, run 19 |
| Hold slack, routed, both modes, all corners | 0 ps | +5.46 ps (FF), +13.6 ps (TT), +18.7 ps (SS) | `80ba0d4`, run 19 |
| Slew, both modes (SDC limit) | at most 320 ps | no pin over the limit | `80ba0d4`, run 19 |
| DRC, LVS, router markers | none | 0 violations, LVS pass, 0 markers | `80ba0d4`, run 19 |
| Static IR drop per rail | at most 3% | 2.11% on VDD, 1.75% on VSS, estimate on typical SRAM views | `80ba0d4`, run 19 |
| Power, workload at TT | reported | 91.44 mW, 63.37 mW of it in the macros (estimate) | `80ba0d4`, run 19 |
| Clock skew and insertion at SS (plan) | 30 ps, 300 ps | 27.2 ps and 289.7 ps latest (262.5 ps earliest), own check on the routed database; sign-off's skew 28.4 ps | `80ba0d4`, run 19 |
| Starting utilization and aspect ratio | 53%, 1.5:1 | 53.09%, 1.501 | `c1f343d`, run 08 (same outline in run 17) |
| Standard cells | about 48,000 placed (estimate); planned 72,407 routed, as measured (Design Plan, section 10) | 75,886 placed cells in the final database, 56.1% utilization | `80ba0d4`, run 19 |
| SLVT share of cells | at most 32% | 4.95% | `80ba0d4`, run 19 |
| Slice check, routed database | pass | pass | `80ba0d4`, run 19 |
| Scan shift through all eight chains, final netlist | pass | pass | `80ba0d4`, run 19 |
| Four-state reset check | no unknown control output | pass | `80ba0d4`, run 19 |
| Floorplan check with the pin order | pass | pass | `80ba0d4`, run 19 |

Earlier builds are in `runs/index.rst`. Run 08 (`c1f343d`) was the first with the rebuilt supply grid (M8 and M9
strap pairs through the bumps, M7 every 5.4 um, M5 straps over the SRAMs), which took the static drop from 8.13% to
2.11%, and with the repair limits of the flow SDC; it missed hold at FF by 6.1 ps and slew on one pin by 8.1 ps. Commit
`e10f60d` added hold margins and a wire limit to the flow for those misses, and run 16 closed both on run 08's own
database with the ECO round (hold +1.51 ps, no slew miss). The IR-drop pictures are `runs/ir_run06.png` and
`runs/ir_run08.png`, and the routed picture of run 19 is `runs/routed.png` (`make layout-picture` on its eco GDS).

The clock-tree targets were missed on three routed attempts (runs 06, 08 and 15; run 17 repeated run 15 at 322.9 ps
and 64.7 ps). Run 18 found the cause: global routing sent two SRAM chain stages round the full row under the SRAMs, and
the registers arrive unevenly earlier on extracted wires than on the tree step's estimate. Commit `9af67d1` changed the
flow for both (chain taps near each SRAM; a clock step in the ECO round that balances the tree again on the extracted
wires), and run 19 is the first routed run of that flow. An ECO round that adds cells (`make eco`) is still not local on
the whole block (runs 13 and 14) and is not part of `make signoff`. `make ci` passed from a clean clone of `36914b4` in
19 min 02 s on an idle machine, within the aim of 20 minutes, and from a clean clone of `9410088` in 21 min 16 s beside
run 19's detailed route.

Run 20 (`runs/20_m2_window_study.rst`) traced the first detailed-route pass's M2 end-of-line markers, on a window of a
third of the block (`make grt-plain`, `make route-window`, `make route-markers`), to the pin access inside a few cell
families with short, adjacent input pins (AO221, AO32, OA211), not to neighbouring cells. Leaving out AO221x1, AO32x1
and OA211x2 took the window's markers down by 16%, and synthesis put AO221x2, with the same pins and rate, in their
place. No cell-set change is in the flow.

What is closed: the specification, interface, review table, reference model, cycle model, the full RTL at six lanes
with all eight macros, the testbench with its ten runs, coverage and mutants, the constraints of both modes, the flow
from RTL to GDS with the ECO round, one uninterrupted `make signoff` of a single commit (runs 17 and 19), setup, hold,
slew, DRC, LVS, routing, IR drop and power, the plan's clock-tree targets on the routed database (run 19), the hand-off
views (GDS, LEF, SS and FF Liberty, netlist, SPEF, standalone SDC of each mode), the pin order, the integration notes
(`doc/integration.rst`) and the project's own checks. What is open: a local route for an ECO that adds cells, and the
first detailed-route pass's M2 end-of-line markers (3 h 35 min of detailed routing in run 19), whose cause run 20 shows
but whose fix is not in the flow.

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
`make layout-picture` for the routed picture from the GDS, `make picture` for the floorplan picture, `make ir-picture
IR_RUN=build/signoff/NAME/ir` for the IR-drop map of a sign-off run, and `make bumps` for the IR feed points of the
grid.

A full build to GDS takes four to five hours on eight threads and 28 GB of memory, most of it in detailed routing (runs 06,
08 and 15), the ECO round with its final report and GDS about 16 minutes more, and the sign-off run 20 to 30 minutes.
