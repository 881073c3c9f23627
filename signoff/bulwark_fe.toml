# --------------------------------------------------------------------
# bulwark_fe.toml     Sign-off configuration of the top level
# --------------------------------------------------------------------

include = ["signoff/bulwark_fe.limits.toml", "signoff/bulwark_fe.bumps.toml"]
design  = "design.json"

[files]
synth = "build/bulwark_fe/2_polarity.v"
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
report = "build/signoff/port_group_full/report.json"

# Gate monitor on the idle windows, bound to the kit's ICG cell, which the
# design's own bench may not reach
[[extra_bench]]
top       = "bulwark_fe_tb"
files     = ["tb/bulwark_model.sv", "tb/crossbar_driver.sv", "tb/link_partner.sv", "tb/reach_driver.sv", "tb/register_master.sv", "tb/bulwark_fe_tb.sv", "tb/clock_gate_monitor.sv"]
plusargs  = ["+test=idle_wake"]
timescale = "1ns/1ps"

# Buffer cells probed one at a time beside a growing held set
[[extra_bench]]
top       = "buffer_probe_tb"
files     = ["tb/bulwark_model.sv", "tb/crossbar_driver.sv", "tb/link_partner.sv", "tb/reach_driver.sv", "tb/register_master.sv", "tests/bench/buffer_probe_tb.sv"]
plusargs  = ["+probe=cells"]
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
