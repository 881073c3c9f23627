# ============================================================================
# report_place.tcl
# Slack per clock, congestion and setup checks
# ============================================================================

set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Slack per clock at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set summary [open $report_dir/3_place_timing.txt w]
puts $summary [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set worst [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
  set wns   [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set tns   0.0
  set failing [find_timing_paths -path_delay max -to [get_clocks $clock] \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set line [format "%-12s %10s %12.1f %10d" $clock $wns $tns [llength $failing]]
  puts $summary $line
  puts $line
}
close $summary
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} > $report_dir/3_place_setup.txt

# ----------------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers and loops fail the stage once
# the layout is saved, so that the reports can be read.
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report_dir/3_place_check_setup.txt
set gaps_file [open $report_dir/3_place_check_setup.txt]
set constraint_gaps [string trim [read $gaps_file]]
close $gaps_file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_limits.txt

# ----------------------------------------------------------------------------
# Congestion from a global route
# ----------------------------------------------------------------------------
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt
