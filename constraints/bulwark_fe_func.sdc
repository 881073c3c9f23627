# ============================================================================
# bulwark_fe_func.sdc
# Top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 1000
set pg_period   1280
set mgmt_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
foreach group {0 1 2 3} {
  create_clock -name pg_clk$group -period $pg_period [get_ports pg_clk$group]
}

set_clock_uncertainty -setup 30  [get_clocks {core_clk pg_clk*}]
set_clock_uncertainty -setup 250 [get_clocks mgmt_clk]
set_clock_uncertainty -hold  10  [all_clocks]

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

# The SRAM views are typical only, so their delays get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Crossbar port, core_clk
# ----------------------------------------------------------------------------
set core_side [at_mean_arrival core_clk]

set_input_delay  {*}$core_side -max 550 [get_ports {xbar_data* xbar_valid xbar_sop}]
set_input_delay  {*}$core_side -min 0   [get_ports {xbar_data* xbar_valid xbar_sop}]
set_output_delay {*}$core_side -max 500 [get_ports {xbar_credit xbar_ready}]
set_output_delay {*}$core_side -min 0   [get_ports {xbar_credit xbar_ready}]

# ----------------------------------------------------------------------------
# Reachability update bus, core_clk
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_side -max 450 [get_ports {reach_valid reach_link* reach_row*}]
set_input_delay  {*}$core_side -min 0   [get_ports {reach_valid reach_link* reach_row*}]
set_output_delay {*}$core_side -max [expr {0.40 * $core_period}] [get_ports reach_ready]
set_output_delay {*}$core_side -min 0                            [get_ports reach_ready]

# ----------------------------------------------------------------------------
# Register port, mgmt_clk
# ----------------------------------------------------------------------------
set mgmt_side [at_mean_arrival mgmt_clk]

set_input_delay  {*}$mgmt_side -max 4500 [get_ports {mgmt_req mgmt_write mgmt_addr* mgmt_wdata*}]
set_input_delay  {*}$mgmt_side -min 0    [get_ports {mgmt_req mgmt_write mgmt_addr* mgmt_wdata*}]
set_output_delay {*}$mgmt_side -max 4500 [get_ports {mgmt_ack mgmt_rdata*}]
set_output_delay {*}$mgmt_side -min 0    [get_ports {mgmt_ack mgmt_rdata*}]

# ----------------------------------------------------------------------------
# Links, pg_clk0 to pg_clk3
# ----------------------------------------------------------------------------
# Links 2p and 2p+1 belong to port group p and run on its pg_clk
foreach group {0 1 2 3} {
  set pg_side($group) [at_mean_arrival pg_clk$group]

  foreach link [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
    set_input_delay  {*}$pg_side($group) -max 510 [get_ports link${link}_credit]
    set_input_delay  {*}$pg_side($group) -min 0   [get_ports link${link}_credit]
    set_output_delay {*}$pg_side($group) -max 580 [get_ports "link${link}_data* link${link}_valid link${link}_sop link${link}_ready"]
    set_output_delay {*}$pg_side($group) -min 0   [get_ports "link${link}_data* link${link}_valid link${link}_sop link${link}_ready"]
  }
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The top's own chains 0 to 8 hold core_clk flops and chain 9 its mgmt_clk
# flops. Port group p has chains 10p+10 to 10p+19, of which the last holds
# its pg_clk flops and the others core_clk flops.
set_input_delay {*}$core_side -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_side -min 0                            [get_ports scan_en]

for {set chain 0} {$chain < 50} {incr chain} {
  if {$chain == 9} {
    set chain_side   $mgmt_side
    set chain_budget [expr {0.40 * $mgmt_period}]
  } elseif {$chain % 10 == 9} {
    set chain_side   $pg_side([expr {$chain / 10 - 1}])
    set chain_budget [expr {0.40 * $pg_period}]
  } else {
    set chain_side   $core_side
    set chain_budget [expr {0.40 * $core_period}]
  }
  set_input_delay  {*}$chain_side -max $chain_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_side -min 0             [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_side -max $chain_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_side -min 0             [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The register port crosses between mgmt_clk and core_clk by a four-phase
# handshake whose address and data are held while the request is up. Every
# such path is bounded by one period of the faster clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# The handshake is captured by synchronizers and the held words only after
# them, so hold between the unrelated clocks has no meaning
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The reset pins assert asynchronously and reach only reset synchronizers,
# here or in the port groups, so they have no input delay. Each is bounded by
# one period of its clock to keep the reset tree short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $mgmt_period -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_max_delay $pg_period   -ignore_clock_latency -from [get_ports {pg_rst_n0 pg_rst_n1 pg_rst_n2 pg_rst_n3}]

# Release is retimed by the synchronizers, so removal at their pins is not checked
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n pg_rst_n0 pg_rst_n1 pg_rst_n2 pg_rst_n3}]

# The partitions' timing views carry no check on their raw reset pins, so the
# same bound is set on those pins as endpoints. The partitions synchronize
# them inside, and hold is waived for the same reason as above.
set_max_delay $core_period -ignore_clock_latency -to [get_pins {u_port_group*/core_rst_n}]
set_max_delay $pg_period   -ignore_clock_latency -to [get_pins {u_port_group*/pg_rst_n}]
set_false_path -hold -to [get_pins {u_port_group*/core_rst_n u_port_group*/pg_rst_n}]
