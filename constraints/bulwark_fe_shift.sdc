# ============================================================================
# bulwark_fe_shift.sdc
# Top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name mgmt_clk -period $shift_period [get_ports mgmt_clk]
foreach group {0 1 2 3} {
  create_clock -name pg_clk$group -period $shift_period [get_ports pg_clk$group]
}

set_clock_uncertainty -setup 30  [get_clocks {core_clk pg_clk*}]
set_clock_uncertainty -setup 250 [get_clocks mgmt_clk]
set_clock_uncertainty -hold  10  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift selects every scan input and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# Resets stay inactive for the whole shift
set_case_analysis 1 [get_ports {core_rst_n mgmt_rst_n pg_rst_n0 pg_rst_n1 pg_rst_n2 pg_rst_n3}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

set budget [expr {0.40 * $shift_period}]

# ----------------------------------------------------------------------------
# Crossbar port and reachability update bus, core_clk
# ----------------------------------------------------------------------------
set core_side [at_mean_arrival core_clk]

set core_inputs  [get_ports {xbar_data* xbar_valid xbar_sop reach_valid reach_link* reach_row* scan_en}]
set core_outputs [get_ports {xbar_credit xbar_ready reach_ready}]

set_input_delay  {*}$core_side -max $budget $core_inputs
set_input_delay  {*}$core_side -min 0       $core_inputs
set_output_delay {*}$core_side -max $budget $core_outputs
set_output_delay {*}$core_side -min 0       $core_outputs

# ----------------------------------------------------------------------------
# Register port, mgmt_clk
# ----------------------------------------------------------------------------
set mgmt_side [at_mean_arrival mgmt_clk]

set_input_delay  {*}$mgmt_side -max $budget [get_ports {mgmt_req mgmt_write mgmt_addr* mgmt_wdata*}]
set_input_delay  {*}$mgmt_side -min 0       [get_ports {mgmt_req mgmt_write mgmt_addr* mgmt_wdata*}]
set_output_delay {*}$mgmt_side -max $budget [get_ports {mgmt_ack mgmt_rdata*}]
set_output_delay {*}$mgmt_side -min 0       [get_ports {mgmt_ack mgmt_rdata*}]

# ----------------------------------------------------------------------------
# Links, pg_clk0 to pg_clk3
# ----------------------------------------------------------------------------
# Links 2p and 2p+1 belong to port group p and run on its pg_clk
foreach group {0 1 2 3} {
  set pg_side($group) [at_mean_arrival pg_clk$group]

  foreach link [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
    set_input_delay  {*}$pg_side($group) -max $budget [get_ports link${link}_credit]
    set_input_delay  {*}$pg_side($group) -min 0       [get_ports link${link}_credit]
    set_output_delay {*}$pg_side($group) -max $budget [get_ports "link${link}_data* link${link}_valid link${link}_sop link${link}_ready"]
    set_output_delay {*}$pg_side($group) -min 0       [get_ports "link${link}_data* link${link}_valid link${link}_sop link${link}_ready"]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain 9 holds the top's mgmt_clk flops and chain 10p+19 the pg_clk flops of
# port group p. Every other chain holds core_clk flops.
for {set chain 0} {$chain < 50} {incr chain} {
  if {$chain == 9} {
    set chain_side $mgmt_side
  } elseif {$chain % 10 == 9} {
    set chain_side $pg_side([expr {$chain / 10 - 1}])
  } else {
    set chain_side $core_side
  }
  set_input_delay  {*}$chain_side -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_side -min 0       [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_side -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_side -min 0       [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Each chain holds flops of one clock, so shift itself never crosses between
# mgmt_clk and core_clk. The register-port crossing keeps a bound of one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# In shift every scan flop takes its scan input, so a functional crossing
# carries nothing and its hold is not checked
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
