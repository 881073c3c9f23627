# --------------------------------------------------------------------
# bulwark_fe.toml     Sign-off configuration of the top level
# --------------------------------------------------------------------

include = "signoff/bulwark_fe.limits.toml"
design  = "design.json"

[files]
synth = "build/bulwark_fe/synth/synth.v"
def   = "build/bulwark_fe/final/6_final.def"
gds   = "build/bulwark_fe/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bulwark_fe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bulwark_fe_shift.sdc"]

# Memories with the project's own models
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Partition, hardened once and placed four times
[[macro]]
name = "port_group"
lef  = "build/port_group/views/port_group.lef"
gds  = "build/port_group/final/6_final.gds"
lib  = { slow = "build/port_group/views/port_group_slow.lib", typical = "build/port_group/views/port_group_typical.lib", fast = "build/port_group/views/port_group_fast.lib" }

# Gate monitor on the idle windows, bound to the kit's ICG cell, which the
# design's own bench may not reach
[[extra_bench]]
top       = "bulwark_fe_tb"
files     = ["tb/bulwark_model.sv", "tb/crossbar_driver.sv", "tb/link_partner.sv", "tb/reach_driver.sv", "tb/register_master.sv", "tb/bulwark_fe_tb.sv", "tb/clock_gate_monitor.sv"]
plusargs  = ["+test=idle_wake"]
timescale = "1ns/1ps"

# Scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "pg_rst_n*"]
to     = ["u_port_group*"]
modes  = ["func"]
reason = "raw reset pins passed to the hardened partitions, which synchronize them inside and pass their own crossing check"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each into its own reset synchronizer at the top"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_q", "u_register_port.done_q"]
reason = "four-phase request and done levels of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.hold_write_q", "u_register_port.hold_address_q", "u_register_port.hold_data_q", "u_register_port.core_read_data_q"]
reason = "request and read data held stable while the synchronized request or done level is up"

# ----------------------------------------------------------------------------
# Static drop sources
# ----------------------------------------------------------------------------
# Bump sites on M9 at a 50 um pitch for each rail, VSS offset by 25 um from
# VDD, none over the notch; each point lies on an M9 strap of the grid.
[power]
sources.VDD = [["M9", 35.360, 12.15], ["M9", 35.360, 62.15], ["M9", 35.360, 112.15], ["M9", 35.360, 162.15], ["M9", 35.360, 212.15], ["M9", 35.360, 262.15], ["M9", 35.360, 312.15], ["M9", 35.360, 362.15], ["M9", 35.360, 412.15], ["M9", 85.360, 12.15], ["M9", 85.360, 62.15], ["M9", 85.360, 112.15], ["M9", 85.360, 162.15], ["M9", 85.360, 212.15], ["M9", 85.360, 262.15], ["M9", 85.360, 312.15], ["M9", 85.360, 362.15], ["M9", 85.360, 412.15], ["M9", 135.360, 12.15], ["M9", 135.360, 62.15], ["M9", 135.360, 112.15], ["M9", 135.360, 162.15], ["M9", 135.360, 212.15], ["M9", 135.360, 262.15], ["M9", 135.360, 312.15], ["M9", 135.360, 362.15], ["M9", 135.360, 412.15], ["M9", 185.360, 12.15], ["M9", 185.360, 62.15], ["M9", 185.360, 112.15], ["M9", 185.360, 162.15], ["M9", 185.360, 212.15], ["M9", 185.360, 262.15], ["M9", 185.360, 312.15], ["M9", 185.360, 362.15], ["M9", 185.360, 412.15], ["M9", 235.360, 12.15], ["M9", 235.360, 62.15], ["M9", 235.360, 112.15], ["M9", 235.360, 162.15], ["M9", 235.360, 212.15], ["M9", 235.360, 262.15], ["M9", 235.360, 312.15], ["M9", 235.360, 362.15], ["M9", 235.360, 412.15], ["M9", 285.360, 12.15], ["M9", 285.360, 62.15], ["M9", 285.360, 112.15], ["M9", 285.360, 162.15], ["M9", 285.360, 212.15], ["M9", 335.360, 12.15], ["M9", 335.360, 62.15], ["M9", 335.360, 112.15], ["M9", 335.360, 162.15], ["M9", 335.360, 212.15], ["M9", 385.360, 12.15], ["M9", 385.360, 62.15], ["M9", 385.360, 112.15], ["M9", 385.360, 162.15], ["M9", 385.360, 212.15], ["M9", 435.360, 12.15], ["M9", 435.360, 62.15], ["M9", 435.360, 112.15], ["M9", 435.360, 162.15], ["M9", 435.360, 212.15], ["M9", 485.360, 12.15], ["M9", 485.360, 62.15], ["M9", 485.360, 112.15], ["M9", 485.360, 162.15], ["M9", 485.360, 212.15], ["M9", 535.360, 12.15], ["M9", 535.360, 62.15], ["M9", 535.360, 112.15], ["M9", 535.360, 162.15], ["M9", 535.360, 212.15]]
sources.VSS = [["M9", 32.160, 37.15], ["M9", 32.160, 87.15], ["M9", 32.160, 137.15], ["M9", 32.160, 187.15], ["M9", 32.160, 237.15], ["M9", 32.160, 287.15], ["M9", 32.160, 337.15], ["M9", 32.160, 387.15], ["M9", 82.160, 37.15], ["M9", 82.160, 87.15], ["M9", 82.160, 137.15], ["M9", 82.160, 187.15], ["M9", 82.160, 237.15], ["M9", 82.160, 287.15], ["M9", 82.160, 337.15], ["M9", 82.160, 387.15], ["M9", 132.160, 37.15], ["M9", 132.160, 87.15], ["M9", 132.160, 137.15], ["M9", 132.160, 187.15], ["M9", 132.160, 237.15], ["M9", 132.160, 287.15], ["M9", 132.160, 337.15], ["M9", 132.160, 387.15], ["M9", 182.160, 37.15], ["M9", 182.160, 87.15], ["M9", 182.160, 137.15], ["M9", 182.160, 187.15], ["M9", 182.160, 237.15], ["M9", 182.160, 287.15], ["M9", 182.160, 337.15], ["M9", 182.160, 387.15], ["M9", 232.160, 37.15], ["M9", 232.160, 87.15], ["M9", 232.160, 137.15], ["M9", 232.160, 187.15], ["M9", 232.160, 237.15], ["M9", 232.160, 287.15], ["M9", 232.160, 337.15], ["M9", 232.160, 387.15], ["M9", 282.160, 37.15], ["M9", 282.160, 87.15], ["M9", 282.160, 137.15], ["M9", 282.160, 187.15], ["M9", 332.160, 37.15], ["M9", 332.160, 87.15], ["M9", 332.160, 137.15], ["M9", 332.160, 187.15], ["M9", 382.160, 37.15], ["M9", 382.160, 87.15], ["M9", 382.160, 137.15], ["M9", 382.160, 187.15], ["M9", 432.160, 37.15], ["M9", 432.160, 87.15], ["M9", 432.160, 137.15], ["M9", 432.160, 187.15], ["M9", 482.160, 37.15], ["M9", 482.160, 87.15], ["M9", 482.160, 137.15], ["M9", 482.160, 187.15], ["M9", 532.160, 37.15], ["M9", 532.160, 87.15], ["M9", 532.160, 137.15], ["M9", 532.160, 187.15]]
