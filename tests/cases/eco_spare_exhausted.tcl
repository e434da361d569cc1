# ---------------------------------------------------------------------------
# eco_spare_exhausted.tcl : more clock gates beside one net than reach it
# ---------------------------------------------------------------------------

# The nearest spare gates are taken first, so the last ones asked for lie
# beyond the reach, and the change must stop
for {set index 0} {$index < 48} {incr index} {
  eco_net eco_test_gate_$index
  eco_gate eco_test_gate_$index icg [list ENA rst_n GCLK eco_test_gate_$index]
}
