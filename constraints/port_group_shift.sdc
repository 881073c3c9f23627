# ============================================================================
# port_group_shift.sdc
# Port-group partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name pg_clk   -period $shift_period [get_ports pg_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk pg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk pg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift selects every scan input and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# Resets stay inactive for the whole shift
set_case_analysis 1 [get_ports {core_rst_n pg_rst_n}]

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
set core_side [at_mean_arrival core_clk]
set budget    [expr {0.40 * $shift_period}]

set core_inputs  [get_ports {core_ready desc_wake desc_valid desc_link desc_pointer* desc_bitmap* fetch_accept beat_valid beat_data* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {desc_credit* fetch_valid fetch_link fetch_pointer* fetch_discard scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core_side -max $budget $core_inputs
set_input_delay  {*}$core_side -min 0       $core_inputs
set_output_delay {*}$core_side -max $budget $core_outputs
set_output_delay {*}$core_side -min 0       $core_outputs

# ----------------------------------------------------------------------------
# pg_clk ports
# ----------------------------------------------------------------------------
set link_side [at_mean_arrival pg_clk]

set link_inputs  [get_ports {link0_credit link1_credit scan_in[9]}]
set link_outputs [get_ports {link0_data* link0_valid link0_sop link0_ready link1_data* link1_valid link1_sop link1_ready scan_out[9]}]

set_input_delay  {*}$link_side -max $budget $link_inputs
set_input_delay  {*}$link_side -min 0       $link_inputs
set_output_delay {*}$link_side -max $budget $link_outputs
set_output_delay {*}$link_side -min 0       $link_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Each chain holds flops of one clock, so shift itself never crosses between
# core_clk and pg_clk. The functional crossings keep a bound of one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pg_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pg_clk]   -to [get_clocks core_clk]

# In shift every scan flop takes its scan input, so a functional crossing
# carries nothing and its hold is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pg_clk]
set_false_path -hold -from [get_clocks pg_clk]   -to [get_clocks core_clk]
