# ============================================================================
# clock_report.tcl
# Insertion delay, skew and slew of each clock
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(DATABASE)

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set spef [file rootname $::env(REPORT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef  $spef

set block [ord::get_db_block]
set gate  [expr {[info exists ::env(GATE)] ? $::env(GATE) : ""}]

# ----------------------------------------------------------------------------
# Sinks behind the regional gate
# ----------------------------------------------------------------------------
# The tree below the gate holds buffers, inverters and the gates inferred by
# synthesis, so a walk through them from the gate output finds every gated
# register. The registers behind an inferred gate are also listed apart.
proc tree_sinks {net} {
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inferred
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $inferred]
          }
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output 1]
        }
      } else {
        dict set sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" $inferred
      }
    }
  }
  return $sinks
}

set gated {}
if {$gate ne ""} {
  set gate_inst [$block findInst $gate]
  if {$gate_inst eq "NULL"} {
    error "no clock gate $gate in the design"
  }
  set gated [tree_sinks [[$gate_inst findITerm GCLK] getNet]]
}

# ----------------------------------------------------------------------------
# Figures of a group of clock pins
# ----------------------------------------------------------------------------
# Latency is midway between the early and late arrival of the rising edge,
# derates included, as the port budgets count it.
proc group_figures {pins} {
  set latencies {}
  set late_max  0.0
  set slew_max  0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    lappend latencies [expr {($early + $late) / 2.0}]
    set late_max [expr {max($late_max, $late)}]
    set slew_max [expr {max($slew_max, [get_property $pin slew_max_rise])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set low  [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  list [llength $pins] $low $mean $high [expr {$high - $low}] $late_max $slew_max
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report "Corner $corner, times in ps from the clock pin of the partition"
puts $report ""
puts $report [format "%-10s %-8s %6s %8s %8s %8s %6s %9s %9s" \
  clock group sinks lat_min lat_mean lat_max skew late_max slew_max]

foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set direct   {}
  set behind   {}
  set inferred {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![dict exists $gated $name]} {
      lappend direct $pin
    } else {
      lappend behind $pin
      if {[dict get $gated $name]} {
        lappend inferred $pin
      }
    }
  }
  set groups [list all [concat $direct $behind]]
  if {[llength $behind]} {
    lappend groups gated $behind ungated $direct
  }
  if {[llength $inferred]} {
    lappend groups inferred $inferred
  }
  foreach {group pins} $groups {
    if {![llength $pins]} continue
    puts $report [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %6.1f %9.1f %9.1f" \
      $clock $group {*}[group_figures $pins]]
  }
}

if {$gate ne ""} {
  puts $report ""
  foreach pin {CLK GCLK} {
    set gate_pin [get_pins $gate/$pin]
    puts $report [format "Gate %-40s early %6.1f  late %6.1f  slew %5.1f" \
      $gate/$pin [get_property $gate_pin arrival_min_rise] [get_property $gate_pin arrival_max_rise] \
      [get_property $gate_pin slew_max_rise]]
  }
}
close $report
file delete $spef
