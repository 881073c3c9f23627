# ============================================================================
# port_group_func.sdc
# Port-group partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 1000
set pg_period   1280

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pg_clk   -period $pg_period   [get_ports pg_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk pg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk pg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off, so every scan mux and clock-gate test enable is inactive
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------
# The top drives the descriptor, fetch-accept and beat ports from registers
# and must route them to the north edge, so they arrive 40% into the cycle.
# Fetch requests and credits leave by 50% of the cycle, which leaves the top
# half a cycle to reach the hub.
set core_side   [at_mean_arrival core_clk]
set core_input  [expr {0.40 * $core_period}]
set core_output [expr {0.50 * $core_period}]

set core_inputs  [get_ports {core_ready desc_wake desc_valid desc_link desc_pointer* desc_bitmap* fetch_accept beat_valid beat_data*}]
set core_outputs [get_ports {desc_credit* fetch_valid fetch_link fetch_pointer* fetch_discard}]

set_input_delay  {*}$core_side -max $core_input  $core_inputs
set_input_delay  {*}$core_side -min 0            $core_inputs
set_output_delay {*}$core_side -max $core_output $core_outputs
set_output_delay {*}$core_side -min 0            $core_outputs

# ----------------------------------------------------------------------------
# pg_clk ports
# ----------------------------------------------------------------------------
# The links' edge budgets are 510 ps in and 580 ps out. The partition is timed
# 100 ps tighter on each, which leaves the top that much for its wires between
# the partition pins and the die edge.
set link_side   [at_mean_arrival pg_clk]
set link_input  610
set link_output 680

set link_inputs  [get_ports {link0_credit link1_credit}]
set link_outputs [get_ports {link0_data* link0_valid link0_sop link0_ready link1_data* link1_valid link1_sop link1_ready}]

set_input_delay  {*}$link_side -max $link_input  $link_inputs
set_input_delay  {*}$link_side -min 0            $link_inputs
set_output_delay {*}$link_side -max $link_output $link_outputs
set_output_delay {*}$link_side -min 0            $link_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 8 hold core_clk flops and chain 9 holds pg_clk flops. The top
# times its scan pins at 40% of the period, so the partition takes scan inputs
# 60% into the cycle and drives scan outputs by 40%, leaving the top 20% of
# the period for its wires on each.
set scan_core_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core_side -max [expr {0.60 * $core_period}] $scan_core_inputs
set_input_delay  {*}$core_side -min 0                            $scan_core_inputs
set_output_delay {*}$core_side -max [expr {0.60 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_side -min 0                            $scan_core_outputs

set_input_delay  {*}$link_side -max [expr {0.60 * $pg_period}] [get_ports {scan_in[9]}]
set_input_delay  {*}$link_side -min 0                          [get_ports {scan_in[9]}]
set_output_delay {*}$link_side -max [expr {0.60 * $pg_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$link_side -min 0                          [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# core_clk and pg_clk are asynchronous. Every path between them is a Gray
# pointer, a FIFO word held behind its pointer, or a reset passed to the other
# side's synchronizer. Each is bounded by one period of the faster clock, so
# that the bits of a pointer arrive within one read cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pg_clk]   -to [get_clocks core_clk]

# The capturing flop is a synchronizer stage or waits for a synchronized
# pointer, so hold between the unrelated clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pg_clk]
set_false_path -hold -from [get_clocks pg_clk]   -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The reset pins assert asynchronously and reach only the asynchronous pins
# of reset synchronizers, so they have no input delay. Each is bounded by one
# period of its clock to keep the reset tree short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $pg_period   -ignore_clock_latency -from [get_ports pg_rst_n]

# Release is retimed by the synchronizers, so removal at their pins is not checked
set_false_path -hold -from [get_ports {core_rst_n pg_rst_n}]
