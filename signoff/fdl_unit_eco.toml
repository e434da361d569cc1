# ---------------------------------------------------------------------------
# fdl_unit_eco.toml : sign-off of a metal-only ECO on the spare cells
# ---------------------------------------------------------------------------

include = ["signoff/fdl_unit.common.toml"]
name    = "fdl_unit-$variant"

# The released routed database that the ECO started from (make eco-spare)
[vars]
start = "build/flow/results/asap7/fdl_unit/eco/6_final.odb"

# Only wires and vias on the routing layers change: every cell, fill cell
# included, stays where it was, and ports, pins and outline stay
[frozen]
start  = "$start"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "a late change on the spare cells of Design Plan section 13, in the metal layers only"
