# ============================================================================
# flat_timing.tcl
# Setup and hold across both levels, one mode and corner
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl

set report_path $::env(REPORT)
file mkdir [file dirname $report_path]

# ----------------------------------------------------------------------------
# Netlists of both levels
# ----------------------------------------------------------------------------
# The partition's routed netlist stands in for its timing view, so the top
# and every copy of the partition are timed as one design.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier bulwark_fe

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Partition crossings
# ----------------------------------------------------------------------------
# The top's constraints see the partition as a macro, so its own bounds on
# paths between its clocks are applied here for each copy, with its clock
# names replaced by the top's clocks at that copy's pins (PARTITION_CLOCK_MAP
# holds instance, partition clock and top clock, three words an entry).
set partition_sdc [open $::env(PARTITION_SDC)]
set partition_lines [split [read $partition_sdc] \n]
close $partition_sdc
set crossings {}
foreach line $partition_lines {
  if {[regexp {^set\s+(\w+)\s+([0-9.]+)\s*$} $line -> name value]} {
    set $name $value
  }
  if {[regexp {^\s*(set_max_delay|set_false_path)\s.*-from \[get_clocks \S+\].*-to \[get_clocks \S+\]} $line]} {
    lappend crossings $line
  }
}
if {![llength $crossings]} {
  error "no clock crossings in $::env(PARTITION_SDC)"
}
foreach instance $::env(PARTITION_INSTANCES) {
  set names {}
  foreach {mapped partition_clock top_clock} $::env(PARTITION_CLOCK_MAP) {
    if {$mapped eq $instance} {
      lappend names "\[get_clocks $partition_clock\]" "\[get_clocks $top_clock\]"
    }
  }
  foreach line $crossings {
    eval [string map $names $line]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so each corner reads the same
# files. Every copy of the partition takes the partition's parasitics under
# its own instance name.
read_spef $::env(TOP_SPEF)
foreach instance $::env(PARTITION_INSTANCES) {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# Every net with a driver and a load must be annotated, or the figures below
# would rest on guesses for part of the design. Outputs that drive nothing,
# such as unused carry outputs, have no parasitics and are passed by.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no annotation report: $annotation"
}
set missing 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $loads] || [llength $ports]} {
    incr missing
  }
}

# ----------------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------------
proc clock_figures {clock delay} {
  set worst [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    return [list none 0.0 0]
  }
  set failing [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  list [get_property [lindex $worst 0] slack] $total [llength $failing]
}

set report [open $report_path w]
puts $report "Mode $::env(MODE), corner $corner, times in ps\n"
puts $report [format "%-10s %10s %12s %8s %10s %12s %8s" \
  clock setup_wns setup_tns failing hold_wns hold_tns failing]

set failed 0
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  lassign [clock_figures $clock max] setup_wns setup_tns setup_count
  lassign [clock_figures $clock min] hold_wns hold_tns hold_count
  puts $report [format "%-10s %10s %12.1f %8d %10s %12.1f %8d" $clock \
    [expr {$setup_wns eq "none" ? "-" : [format %.1f $setup_wns]}] $setup_tns $setup_count \
    [expr {$hold_wns eq "none" ? "-" : [format %.1f $hold_wns]}] $hold_tns $hold_count]
  incr failed [expr {$setup_count + $hold_count}]
}

puts $report ""
puts $report [format "Nets without parasitics  %d" $missing]
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file rootname $report_path]_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file rootname $report_path]_hold.txt

if {$missing != 0} {
  error "parasitics missing on part of the design, see $report_path"
}
if {$failed} {
  error "$failed endpoints fail setup or hold, see $report_path"
}
