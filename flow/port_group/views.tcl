# ============================================================================
# views.tcl
# Partition abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/3_place.odb

set view_dir $::env(OUT_DIR)/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
# The model would otherwise count the driving cell of the clock port into
# every arc, which hides hold at the top.
set source [open $::env(SDC)]
set lines  [split [read $source] \n]
close $source
set sdc [open $view_dir/port_group_views.sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $sdc
read_constraints $view_dir/port_group_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set view $::env(VIEW)
write_timing_model -library_name port_group_$view $view_dir/port_group_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/port_group.lef
}
