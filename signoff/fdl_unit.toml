# ---------------------------------------------------------------------------
# fdl_unit.toml : sign-off configuration of fdl_unit
# ---------------------------------------------------------------------------

include = ["signoff/fdl_unit.common.toml"]

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The committed LEF abstract and timing models must equal those that make
# views builds from the same routed database and sign-off SPEF
[[rebuilt]]
committed = "views/fdl_unit.lef"
built     = "$build/views/fdl_unit.lef"

[[rebuilt]]
committed = "views/fdl_unit_*.lib"
built     = "$build/views/fdl_unit_*.lib"
