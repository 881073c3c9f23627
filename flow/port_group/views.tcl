# ============================================================================
# views.tcl
# Partition abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FINAL_DIR)/6_final.odb

set view     $::env(VIEW)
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

set ::clock_tree_built 1
read_constraints $view_dir/port_group_views.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics of the routed partition
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner reads the same
# parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/port_group.spef
read_spef  $view_dir/port_group.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/port_group.lef
  write_sdc -no_timestamp $view_dir/port_group.sdc

  # The abstract obstructs M1 to M5 but none of the cut layers between them,
  # so V0 to V4 are obstructed over the whole outline as well.
  set lef  [open $view_dir/port_group.lef]
  set text [read $lef]
  close $lef
  set die  [[ord::get_db_block] getDieArea]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set rect [format "     RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set cuts ""
  foreach layer {V0 V1 V2 V3 V4} {
    append cuts "    LAYER $layer ;\n$rect\n"
  }
  set at [string last "  END\nEND port_group" $text]
  if {$at < 0} {
    error "no obstruction section in $view_dir/port_group.lef"
  }
  set lef [open $view_dir/port_group.lef w]
  puts -nonewline $lef "[string range $text 0 [expr {$at - 1}]]$cuts[string range $text $at end]"
  close $lef
}

# The reset pins are bounded by set_max_delay -ignore_clock_latency, which the
# model turns into a setup check that subtracts the internal clock latency
# (about 200 ps optimistic at SS). They are cut from the model, and the level
# above bounds them at the pins.
set_false_path -from [get_ports {core_rst_n pg_rst_n}]
write_timing_model -library_name port_group_$view $view_dir/port_group_$view.lib
report_worst_slack -max
report_worst_slack -min
