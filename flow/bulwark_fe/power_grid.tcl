# ============================================================================
# power_grid.tcl
# Top-level rails, straps and M8/M9 mesh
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
# Core grid
# ----------------------------------------------------------------------------
# Supply enters on M9 at the bumps. The vias from M6 to M7 and from M8 to M9
# get a wider cut pitch than pdngen picks, which the kit's via spacing rules
# need. M7 carries only the straps that join M6 to the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The memories' supply pins run on M4, so M5 straps cross each one.
define_pdn_grid -name memories -macro -cells {fakeram.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions' M5 straps are their supply pins, joined from the top's M6.
define_pdn_grid -name partitions -macro -cells {port_group} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
write_db  $::env(OUT_DIR)/2_power_grid.odb
write_def $::env(OUT_DIR)/2_power_grid.def
