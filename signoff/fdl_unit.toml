# ---------------------------------------------------------------------------
# fdl_unit.toml : sign-off configuration of fdl_unit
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
