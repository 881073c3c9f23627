# ============================================================================
# finish.tcl
# Top-level row fill, final database and netlist
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_2_route.odb

set final_dir  $::env(FINAL_DIR)
set report_dir $::env(OUT_DIR)/reports
file mkdir $final_dir $report_dir

# ----------------------------------------------------------------------------
# Row fill
# ----------------------------------------------------------------------------
# Plain fillers only, in every threshold voltage, as in the partition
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

# ----------------------------------------------------------------------------
# Parasitics for flat timing
# ----------------------------------------------------------------------------
# Extraction comes after the database is written, because it drops the
# router's patches from the session.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/6_final.spef
