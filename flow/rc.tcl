# ---------------------------------------------------------------------------
# rc.tcl : layer parasitics with the supply layers
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
