# ============================================================================
# hold_endpoints.tcl
# Hold slack of every endpoint near the bar
# ============================================================================

# One line per endpoint with hold slack under 100 ps, worst of the loaded
# corners, in ps
proc write_hold_endpoints {file} {
  set out [open $file w]
  puts $out [format "%-90s %9s" endpoint slack_ps]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
    set pin [get_full_name [[$path_end path] pin]]
    puts $out [format "%-90s %9.2f" $pin [expr {1e12 * [$path_end slack]}]]
  }
  close $out
}
