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
# Pins
# ----------------------------------------------------------------------------
# Link side on the west edge, lower half, facing the top's link channel.
# Core side on the north edge, facing the top's read hub and pumps. Pins are
# placed after the grid, because the M5 straps reach the die edge and a pin
# beside one cannot be routed.
set link_ports [get_ports {link* pg_clk pg_rst_n}]
set core_ports [get_ports {desc_* fetch_* beat_* core_ready core_clk core_rst_n scan_*}]
set die_height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pin_corner 2.0

set_io_pin_constraint -pin_names $link_ports -region left:0-[expr {$die_height / 2}]
set_io_pin_constraint -pin_names $core_ports -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $pin_corner

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db  $::env(OUT_DIR)/2_power_grid.odb
write_def $::env(OUT_DIR)/2_power_grid.def
