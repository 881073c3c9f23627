# ============================================================================
# finish.tcl
# Partition row fill, final database and netlist
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_2_route.odb

set final_dir  $::env(FINAL_DIR)
set report_dir $::env(OUT_DIR)/reports
file mkdir $final_dir $report_dir

# ----------------------------------------------------------------------------
# Row fill
# ----------------------------------------------------------------------------
# Plain fillers carry no metal beyond the rails and cannot break spacing to
# the routed wires. Each gap takes the threshold voltage of its neighbours,
# so every flavour is offered.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Routing check
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $report_dir/6_final_drc.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_def     $final_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/6_final.v
write_db      $final_dir/6_final.odb
