# ---------------------------------------------------------------------------
# fdl_unit_eco.toml : sign-off of a metal-only ECO on the spare cells
# ---------------------------------------------------------------------------

include = ["signoff/fdl_unit.common.toml"]
name    = "fdl_unit-$variant"

# The released routed database that the ECO started from (make eco-spare)
[vars]
start = "build/flow/results/asap7/fdl_unit/eco/6_final.odb"

# Only wires and vias on the routing layers M1 to M7 change: every cell,
# fill cell included, stays where it was, ports, pins and outline stay, and
# the layers listed, the supply straps above M7 and their vias, are held
[frozen]
start  = "$start"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a late change on the spare cells of Design Plan section 13, in the metal layers only"
