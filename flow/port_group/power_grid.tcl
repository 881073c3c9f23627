# ============================================================================
# power_grid.tcl
# Partition rails and M5 supply straps
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The straps stop on M5 and become the partition's supply pins, so the top
# joins them from its M6 straps without a ring.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db  $::env(OUT_DIR)/2_power_grid.odb
write_def $::env(OUT_DIR)/2_power_grid.def
