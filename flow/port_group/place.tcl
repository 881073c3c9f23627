# ============================================================================
# place.tcl
# Partition global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/2_power_grid.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl

set density     0.65
set scan_chains {core_clk 9 pg_clk 1}
set max_wire    200

# ----------------------------------------------------------------------------
# First placement for the scan order
# ----------------------------------------------------------------------------
global_placement -density $density
source $::env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
# Timing weights the nets, but the placer's own buffering is left out: with
# ideal clocks and no routes it buffered thousands of nets that had slack,
# and the repair after the clock tree times the real paths.
global_placement -timing_driven -density $density -skip_initial_place -keep_resize_below_overflow 0
# The nets over a limit of the kit before repair, which the repair buffers
file mkdir $::env(OUT_DIR)/reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/reports/3_place_design_rules.txt
repair_design -max_wire_length $max_wire
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/report_place.tcl
write_def     $::env(OUT_DIR)/3_place.def
write_verilog $::env(OUT_DIR)/3_place.v
if {$constraint_gaps ne ""} {
  error "constraint gaps after placement, see reports/3_place_check_setup.txt"
}
write_db      $::env(OUT_DIR)/3_place.odb
