# ---------------------------------------------------------------------------
# fdl_unit_eco_timing.toml : sign-off of a metal-only timing ECO
# ---------------------------------------------------------------------------

include = ["signoff/fdl_unit.common.toml"]
name    = "fdl_unit-$variant"

# The released routed database that the ECO started from (make eco-spare)
[vars]
start = "build/flow/results/asap7/fdl_unit/eco/6_final.odb"

# A timing change keeps the function as well: only buffers and inverter
# pairs on spare cells may differ in the netlist. The layers listed, the
# supply straps above M7 and their vias, are held.
[frozen]
start  = "$start"
keep   = ["logic", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a timing change on the spare cells of Design Plan section 13, in the metal layers only"
