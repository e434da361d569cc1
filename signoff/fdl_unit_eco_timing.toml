# ---------------------------------------------------------------------------
# fdl_unit_eco_timing.toml : sign-off of a metal-only timing ECO
# ---------------------------------------------------------------------------

include = ["signoff/fdl_unit.common.toml"]
name    = "fdl_unit-$variant"

# The released routed database that the ECO started from (make eco-spare)
[vars]
start = "build/flow/results/asap7/fdl_unit/eco/6_final.odb"

# A timing change keeps the function as well: only buffers and inverter
# pairs on spare cells may differ in the netlist
[frozen]
start  = "$start"
keep   = ["logic", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "a timing change on the spare cells of Design Plan section 13, in the metal layers only"
