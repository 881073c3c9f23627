# --------------------------------------------------------------------
# port_group.limits.toml     Partition limits from the specification
# --------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 21,000 cells
cells = 42000

# Static drop: 3% per rail shared as 2.5% top and 0.5% partition
[limits]
ir_drop_pct = 0.5

# Partition layers M1-M5
[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Clocks in the functional mode
[[timing.clock]]
name      = ["core_clk"]
modes     = ["func"]
period_ns = 1.0

[[timing.clock]]
name      = ["pg_clk"]
modes     = ["func"]
period_ns = 1.28

# Scan shift: 100 MHz on every clock pin
[[timing.clock]]
name      = ["*"]
modes     = ["shift"]
period_ns = 10.0

# Uncertainty [hold, setup] in every mode
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.01, 0.03]

# Outline fixed at RTL freeze: 91.800 x 91.800 um at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 8427.5
