# ---------------------------------------------------------------------------
# fdl_unit.common.toml : sign-off settings shared by the block and its ECOs
# ---------------------------------------------------------------------------

include = ["signoff/fdl_unit.limits.toml", "signoff/fdl_unit.bumps.toml"]
design  = "design.json"

# The routed block has some 77,000 cells: every tool gets three times its
# stock time-out
patience = 3

# The flow's work folder, as BUILD in the Makefile, and the flow variant of
# the layout: base, or eco after a timing ECO round (mk/eco.mk)
[vars]
build   = "build/flow"
variant = "base"

[files]
synth = "$build/results/asap7/fdl_unit/base/1_2_yosys.v"
odb   = "$build/results/asap7/fdl_unit/$variant/6_final.odb"
gds   = "$build/results/asap7/fdl_unit/$variant/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# The kit's model of this register file has the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after synthesis"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
# Yellowtail-FDL Interface Specification, section 4: header bits of a history
# beat that no field names are zero, and the kind field (95:94) takes only
# the values 0 and 1
[[allow]]
what   = "constant_output"
names  = ["hist_data[84]", "hist_data[85]", "hist_data[86]", "hist_data[87]", "hist_data[88]",
          "hist_data[89]", "hist_data[90]", "hist_data[91]", "hist_data[92]", "hist_data[93]",
          "hist_data[95]"]
reason = "history header bits 93:84 are unnamed and zero, and bit 95 of the kind field is always 0 (interface specification, section 4)"

# Yellowtail-FDL Interface Specification, section 3.1: header bits that no
# field names are ignored
[[allow]]
what   = "unread_input"
names  = ["smp_data[156]", "smp_data[157]"]
reason = "sample header bits 157:156 are named by no field and ignored (interface specification, section 3.1)"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
# The next timestep arriving at every step of the last line's output and
# ring write-back: line latency without contention, ring words read after
# they are written, and the close of a timestep whose last line is missing.
# The empty runs read the zero words of timesteps without a processed line
# where the words of 128 timesteps before still hold waves. The last of
# them closes such timesteps across the ring reads and write-back of the
# line before. The order runs read words that a timestep closed without
# its last active line writes near them: behind a history stall, behind a
# line's take, after 128 empty timesteps and after 127. The ring runs draw
# such timesteps at random, with delays near 1, 2 and 126, the second with
# random history stalls.
[[extra_bench]]
top      = "fdl_turnaround_tb"
files    = ["tb/fdl_model.sv", "tb/fdl_stimulus.sv", "tests/fdl_turnaround_tb.sv"]
plusargs = ["+test=turnaround",
            "+test=empty +case=discarded",
            "+test=empty +case=inactive",
            "+test=empty +case=odd",
            "+test=empty +case=several",
            "+test=empty +case=consecutive",
            "+test=empty +case=closing",
            "+test=order +case=stalled",
            "+test=order +case=waiting",
            "+test=order +case=long",
            "+test=order +case=aliased",
            "+test=ring +seed=1",
            "+test=ring +seed=2 +stall"]

# The workload run at two further seeds, so that the mutant and coverage
# checks also see other sample, coefficient and broadcast data at full load
[[extra_bench]]
top      = "fdl_unit_tb"
files    = ["tb/fdl_model.sv", "tb/fdl_stimulus.sv", "tb/fdl_unit_tb.sv"]
plusargs = ["+test=workload +seed=2", "+test=workload +seed=3"]

# Macro clock pins against their port enables, read captures one cycle after
# their reads, and every gate open while scan_en is high
[[extra_bench]]
top      = "fdl_gating_tb"
files    = ["tb/fdl_model.sv", "tb/fdl_stimulus.sv", "tests/fdl_gating_tb.sv"]
plusargs = ["+test=gating"]

# ---------------------------------------------------------------------------
# Targets of release 1.3
# ---------------------------------------------------------------------------
# Release 1.2 (runs 33 and 34) with spare clusters in its base layers
# (Design Plan, section 13). Release 1.2 has 61,150 placed cells and 57.54 mW
# for the workload at TT, and the spares add cells and leakage only. The
# placed cells without the spares (at most 62,000) and the spares' count and
# reach are make check-spares, the hold buffers in front of scan data inputs
# (at most 600) make check-scan-hold, and the setup slack of every port
# group (at least 30 ps at SS) make check-port-slack, since sign-off gives
# no figure for them.
[[goal]]
figure = "placed_cells"
max    = 63000

[[goal]]
figure = "power_mw"
max    = 60.0
