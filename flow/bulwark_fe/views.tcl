# ============================================================================
# views.tcl
# Top-level timing view of one corner and hand-off SDC
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FINAL_DIR)/6_final.odb

set view     $::env(VIEW)
set mode     $::env(MODE)
set view_dir $::env(OUT_DIR)/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
# The model would otherwise count the driving cell of each clock port into
# every arc, as in the partition's views.
set source [open $::env(SDC)]
set lines  [split [read $source] \n]
close $source
set sdc [open $view_dir/bulwark_fe_views_$mode.sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $sdc

set ::clock_tree_built 1
read_constraints $view_dir/bulwark_fe_views_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics of the routed top
# ----------------------------------------------------------------------------
# The finish stage extracted them with the kit's one set of rules, so every
# corner reads the same file. The partitions' parasitics are in their views.
read_spef $::env(FINAL_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The scan shift session writes its SDC only. Liberty views are of the
# functional mode.
if {$mode eq "shift"} {
  write_sdc -no_timestamp $view_dir/bulwark_fe_shift.sdc
} else {
  if {$view eq "slow"} {
    write_sdc -no_timestamp $view_dir/bulwark_fe_func.sdc
  }

  # The reset pins are bounded by set_max_delay -ignore_clock_latency, which
  # the model would turn into a setup check short by the clock latency. They
  # are cut from the model, and the chip bounds them at the pins.
  set_false_path -from [get_ports {core_rst_n mgmt_rst_n pg_rst_n0 pg_rst_n1 pg_rst_n2 pg_rst_n3}]
  write_timing_model -library_name bulwark_fe_$view $view_dir/bulwark_fe_$view.lib
  report_worst_slack -max
  report_worst_slack -min
}
