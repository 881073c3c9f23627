# --------------------------------------------------------------------
# bulwark_fe.limits.toml     Top-level limits from the specification
# --------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 18,000 cells of the top level's own logic
cells = 36000

# Static drop: 3% per rail shared as 2.5% top and 0.5% partition
[limits]
ir_drop_pct = 2.5

# Signals on M1-M7; M8-M9 carry power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at 1.0 GHz for the drop analysis
[power]
macro_mw = { fakeram7_64x256 = 2.5, fakeram_256x128 = 2.5, fakeram_256x64 = 1.5 }

# Clocks in the functional mode
[[timing.clock]]
name      = ["core_clk"]
modes     = ["func"]
period_ns = 1.0

[[timing.clock]]
name      = ["pg_clk0", "pg_clk1", "pg_clk2", "pg_clk3"]
modes     = ["func"]
period_ns = 1.28

[[timing.clock]]
name      = ["mgmt_clk"]
modes     = ["func"]
period_ns = 10.0

# Scan shift: 100 MHz on every clock pin
[[timing.clock]]
name      = ["*"]
modes     = ["shift"]
period_ns = 10.0

# Uncertainty [hold, setup] in every mode
[[timing.clock]]
name           = ["mgmt_clk"]
uncertainty_ns = [0.01, 0.25]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.01, 0.03]

# Crossbar port, north edge
[[timing.port]]
name      = ["xbar_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.50]

# Reachability update bus, east edge
[[timing.port]]
name     = ["reach_*"]
modes    = ["func"]
input_ns = [0.0, 0.45]

# Register port, east edge
[[timing.port]]
name      = ["mgmt_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Links, west and south edges
[[timing.port]]
name      = ["link*"]
modes     = ["func"]
input_ns  = [0.0, 0.51]
output_ns = [0.0, 0.58]

# Scan ports, and every port in shift
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# Throughput from the testbench's workload run
[[goal]]
figure = "bench_intake_gbps"
min    = 256.0

[[goal]]
figure = "bench_link_gbps"
min    = 100.0

# Outline fixed at RTL freeze: 550.800 x 440.640 um bounding box
[[goal]]
figure = "die_area_um2"
max    = 242705.0
