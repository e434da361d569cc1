# ---------------------------------------------------------------------------
# fdl_unit.limits.toml : sign-off limits of the Yellowtail-FDL block
# ---------------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# Ceiling at twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power.macro_mw]
fakeram7_256x256   = 6.0
fakeram_256x128    = 4.0
fakeregfile_128x64 = 2.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
[[timing.port]]
name   = "clk"
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 0.30]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

# Sample and history streams, south edge
[[timing.port]]
name      = "smp_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "hist_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Node-voltage broadcast, west to east
[[timing.port]]
name     = "bcast_in_*"
modes    = ["func", "shift"]
input_ns = [0.0, 0.45]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name      = "bcast_out_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Scan
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------------------
# Throughput and latency, from the run +test=workload
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_lines_per_timestep"
min    = 8

[[goal]]
figure = "bench_line_latency_cycles"
max    = 112

# ---------------------------------------------------------------------------
# Frozen outline, 53% starting utilization at the RTL freeze (c6c315d):
# die 240.084 x 160.650 um
# ---------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
min    = 38569.0
max    = 38570.0
