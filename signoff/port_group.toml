# --------------------------------------------------------------------
# port_group.toml     Sign-off configuration of the partition
# --------------------------------------------------------------------

include = "signoff/port_group.limits.toml"
design  = "designs/port_group.json"

[files]
synth = "build/port_group/2_polarity.v"
def   = "build/port_group/final/6_final.def"
gds   = "build/port_group/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/port_group_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/port_group_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Memories of the top, simulated around the partition by the top's testbench
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Gate monitor on the idle windows, bound to the kit's ICG cell, in the top's
# bench around the partition
[[extra_bench]]
top       = "bulwark_fe_tb"
files     = ["rtl/common/sram_buffer.sv", "rtl/common/sram_descriptor.sv", "rtl/common/sram_group.sv",
             "rtl/top/crossbar_intake.sv", "rtl/top/pending_queue.sv", "rtl/top/reach_matrix.sv", "rtl/top/bitmap_split.sv",
             "rtl/top/lookup_engine.sv", "rtl/top/cell_allocator.sv", "rtl/top/copy_counts.sv", "rtl/top/buffer_bank.sv",
             "rtl/top/read_hub.sv", "rtl/top/descriptor_queue.sv", "rtl/top/register_port.sv", "rtl/top/register_map.sv",
             "rtl/top/bulwark_fe.sv",
             "tb/bulwark_model.sv", "tb/crossbar_driver.sv", "tb/link_partner.sv", "tb/reach_driver.sv", "tb/register_master.sv",
             "tb/bulwark_fe_tb.sv", "tb/clock_gate_monitor.sv"]
plusargs  = ["+test=idle_wake"]
timescale = "1ns/1ps"

# Partition port budgets, the top's wires taken out of the edge budgets
[[timing.port]]
name      = ["core_ready", "desc_*", "fetch_*", "beat_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["link*"]
modes     = ["func"]
input_ns  = [0.0, 0.61]
output_ns = [0.0, 0.68]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pg_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_pg_reset_sync.u_stage2"]
modes  = ["func"]
reason = "the link side's synchronized reset, taken into the core side only through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_path_reset.core_path_reset_q", "u_path_reset.pg_path_reset_echo_q"]
reason = "link path reset levels, held until the other side echoes them"

[[crossing]]
scheme   = "synchroniser"
from     = ["g_link[*].u_fifo.write_gray_q", "g_link[*].u_fifo.read_gray_q"]
gated_by = ["u_core_clock_gate", "u_path_reset.core_path_reset_q", "u_path_reset.pg_hold_q", "u_path_reset.u_core_path_reset_sync.stage2_q"]
reason   = "Gray-coded FIFO pointers; the core side's synchronizers sit behind the partition's regional clock gate and are cleared by the link path reset of their own side"

[[crossing]]
scheme = "qualified"
from   = ["g_link[*].u_fifo.storage"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"
