# ============================================================================
# route.tcl
# Partition global and detailed routing on M1 to M5
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/hold_endpoints.tcl
read_db $::env(OUT_DIR)/4_cts.odb

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Same treatment of scan_en as after the tree
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The partition keeps M6 and above free for the top's wires and straps.
set_routing_layers -signal M2-M5 -clock M4-M5

global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The hold margin covers the difference between the global-route estimate
# and the sign-off extraction at FF (Release 1.1 Area and Power Recovery,
# section 4.3).
set setup_margin 10
set hold_margin  8

# The constraints are read again on the routes, because the port budgets
# take their reference register from the clock arrivals at reading time.
estimate_parasitics -global_routing
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/5_1_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/5_1_hold.txt
write_hold_endpoints $report_dir/5_1_hold_endpoints.txt

write_def $::env(OUT_DIR)/5_1_grt.def
write_db  $::env(OUT_DIR)/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -top_routing_layer M5 \
  -output_drc        $report_dir/5_2_route_drc.rpt \
  -verbose           1

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------
check_placement
write_def $::env(OUT_DIR)/5_2_route.def
write_db  $::env(OUT_DIR)/5_2_route.odb
