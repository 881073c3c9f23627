# ============================================================================
# hold_margin.tcl
# Endpoint hold slack of a routed level by one parasitics source
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/hold_endpoints.tcl
read_db $::env(DATABASE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The constraints are read once to mark the clock nets and again after the
# parasitics, because the port budgets take their reference register from
# the clock arrivals at the time they are read.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  }
  spef {
    read_spef $::env(SPEF)
  }
  default {
    error "PARASITICS is placement, extracted or spef, not $::env(PARASITICS)"
  }
}

read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# As in the repair stages, shift paths are timed with the functional ones
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
report_worst_slack -min
write_hold_endpoints $::env(REPORT)
