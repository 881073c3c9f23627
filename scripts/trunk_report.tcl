# ============================================================================
# trunk_report.tcl
# Regional gate arrivals, enable slack and clock sinks
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl

set report_path $::env(REPORT)
file mkdir [file dirname $report_path]

# LOAD=flat reads the routed netlists of both levels for the sinks of every
# clock. Otherwise one routed database is read, with the partition as a macro.
set flat [expr {[info exists ::env(LOAD)] && $::env(LOAD) eq "flat"}]

# ----------------------------------------------------------------------------
# Limits of the specification, in ps from the clock pin
# ----------------------------------------------------------------------------
set gate_earliest  200.0
set gate_latest    260.0
set gate_spread    25.0
set sink_latest    600.0
set slice_skew     100.0
set pg_sink_latest 350.0
set pg_skew        80.0

# ----------------------------------------------------------------------------
# Arrivals and checks
# ----------------------------------------------------------------------------
# Arrival is midway between the early and late rising edge, derates included,
# as the port budgets count it.
proc edges {pin_name} {
  set pin   [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no rising clock edge reaches $pin_name"
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

proc spread {pins} {
  set values [lmap pin $pins {lindex [edges $pin] 2}]
  list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# A figure that could not be measured is given as "-" and fails
set failed 0
proc judge {report name figure limit method} {
  upvar #0 failed failed
  if {$figure eq "-"} {
    set passed 0
    set method "not measured, $method"
  } else {
    set passed [expr "$figure $limit"]
    set figure [format %.1f $figure]
  }
  set result [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failed
  }
  set line [format "%-5s %-18s %9s   %-9s %s" $result $name $figure $limit $method]
  puts $report $line
  puts $line
}

if {$flat} {

# ============================================================================
# Flat session: sinks of core_clk and of each copy's pg_clk
# ============================================================================
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier bulwark_fe

# Linking makes a module of its own for every copy after the first, so a
# copy is known by its instance name only
set instances $::env(PARTITION_INSTANCES)
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    error "partition copy $instance is not in $::env(TOP_NETLIST)"
  }
}

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every copy of the partition takes the partition's parasitics under its own
# instance name. A driven net without parasitics stops the report, because
# its arrivals would rest on a guess.
read_spef $::env(TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no annotation report: $annotation"
}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    error "net of $pin_name has no parasitics"
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# A sink is the clock pin of a register or SRAM. Clock gates, regional and
# inferred, are passed through, so they count as no sink.
set core_sinks [all_registers -clock core_clk -clock_pins]
if {![llength $core_sinks]} {
  error "core_clk reaches no register"
}
set rows [list [list core_clk slice {*}[spread $core_sinks]]]

foreach instance $instances {
  set clock ""
  foreach {mapped partition_clock top_clock} $::env(PARTITION_CLOCK_MAP) {
    if {$mapped eq $instance && $partition_clock eq "pg_clk"} {
      set clock $top_clock
    }
  }
  if {$clock eq "" || [get_clocks -quiet $clock] eq ""} {
    error "no top clock drives the pg_clk pin of $instance"
  }
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks]} {
    lappend rows [list $clock $instance {*}[spread $sinks]]
  } else {
    puts "$clock reaches no register in $instance"
    lappend rows [list $clock $instance 0 - - -]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_path w]
puts $report "Corner $corner, flat netlists of both levels, times in ps from each clock pin\n"
puts $report [format "%-5s %-9s %-16s %6s %8s %8s %8s" "" clock region sinks sink_min sink_mean sink_max]
foreach row $rows {
  lassign $row clock region count low mean high
  if {$count > 0} {
    puts $report [format "%-5s %-9s %-16s %6d %8.1f %8.1f %8.1f" flat $clock $region $count $low $mean $high]
  } else {
    puts $report [format "%-5s %-9s %-16s %6d %8s %8s %8s" flat $clock $region 0 - - -]
  }
}

puts $report ""
foreach row $rows {
  lassign $row clock region count low mean high
  set skew [expr {$count > 0 ? $high - $low : "-"}]
  set high [expr {$count > 0 ? $high : "-"}]
  if {$clock eq "core_clk"} {
    judge $report flat_insertion_max $high "<= $sink_latest" flat
    judge $report flat_slice_skew $skew "<= $slice_skew" flat
  } else {
    judge $report ${clock}_insertion $high "<= $pg_sink_latest" "flat, $region"
    judge $report ${clock}_skew $skew "<= $pg_skew" "flat, $region"
  }
}
close $report

if {$failed} {
  error "$failed flat clock checks failed, see $report_path"
}

} else {

# ============================================================================
# Database session: trunk, regional gates and their enables
# ============================================================================
read_db $::env(DATABASE)

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed database is extracted. PARASITICS=placement estimates the wires of
# a database from before routing, to follow the trunk while it is built.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  set spef [file rootname $report_path].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef  $spef
  file delete $spef
}

# ----------------------------------------------------------------------------
# Partition figures
# ----------------------------------------------------------------------------
# The partition's own report, made by this script on its database, gives its
# gate and sinks behind its core_clk pin. The top sees the partition only as
# a macro, so those figures are added to the arrival at each copy's pin.
set partition_gate {}
set partition_sinks {}
if {[info exists ::env(PARTITION_REPORT)]} {
  set file [open $::env(PARTITION_REPORT)]
  foreach line [split [read $file] \n] {
    if {[regexp {^gate\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)} $line -> name early late mean slack]} {
      set partition_gate [list $name $early $late $mean $slack]
    }
    if {[regexp {^sinks\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> count low mean high]} {
      set partition_sinks [list $count $low $mean $high]
    }
  }
  close $file
  if {![llength $partition_gate] || ![llength $partition_sinks]} {
    error "no gate or sink figures in $::env(PARTITION_REPORT)"
  }
}

# ----------------------------------------------------------------------------
# Clock network from the core_clk pin
# ----------------------------------------------------------------------------
# Buffers and inverters are walked through. A regional gate (an ICG named
# u_icg) starts a region, and every other clock pin is a sink of the region
# it lies in: registers, SRAMs and the partitions' core_clk pins. An inferred
# gate is walked through as well, so its flops are sinks of the region above.
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set gates      {}
set inferred   0
set partitions {}
set sinks      {}
set nets [list [list [[$block findBTerm core_clk] getNet] ungated]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net region
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "port_group"} {
      lappend partitions [pin_name $iterm]
    } elseif {[string match ICG* [$master getName]]} {
      if {[$iterm getMTerm] ne [$master findMTerm CLK]} continue
      set gate   [string map {\\ {}} [$inst getName]]
      set output [[$inst findITerm GCLK] getNet]
      if {[regexp {(^|[./])u_icg$} $gate]} {
        lappend gates $gate
        lappend nets [list $output $gate]
      } else {
        incr inferred
        if {$output ne "NULL"} {
          lappend nets [list $output $region]
        }
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets [list $output $region]
      }
    } else {
      dict lappend sinks $region [pin_name $iterm]
    }
  }
}
if {![llength $gates] && ![llength $partitions]} {
  error "core_clk reaches no regional gate"
}
puts "core_clk reaches [llength $gates] regional gates, [llength $partitions] partition pins\
  and $inferred inferred gates"

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------
# The database holds no pg_clk sink of the partition copies, so the top's
# report takes the pg_clk figures, and core_clk sinks seen inside every copy,
# from the flat session's report of the same corner.
set flat_rows {}
if {[llength $partitions]} {
  if {![info exists ::env(FLAT_REPORT)]} {
    error "the partitions' pg_clk figures need FLAT_REPORT"
  }
  set file [open $::env(FLAT_REPORT)]
  set flat_lines [split [read $file] \n]
  close $file
  if {![regexp -line "^Corner (\\w+)," [join $flat_lines \n] -> flat_corner] || $flat_corner ne $corner} {
    error "$::env(FLAT_REPORT) is not a flat report of corner $corner"
  }
  foreach line $flat_lines {
    if {[regexp {^flat\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> clock region count low mean high]} {
      dict set flat_rows $region [list $clock $count $low $mean $high]
    }
  }
  foreach region [concat slice [lmap pin $partitions {file dirname $pin}]] {
    if {![dict exists $flat_rows $region]} {
      error "no flat figures for $region in $::env(FLAT_REPORT)"
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set rows {}
foreach gate $gates {
  lassign [edges $gate/CLK] early late mean
  set slack [get_property [get_pins $gate/ENA] slack_max]
  set figures [expr {[dict exists $sinks $gate] ? [spread [dict get $sinks $gate]] : {0 {} {} {}}}]
  lappend rows [list $gate $early $late $mean [format %.1f $slack] {*}$figures]
}

foreach pin $partitions {
  if {![llength $partition_gate]} {
    error "partition pin $pin needs PARTITION_REPORT"
  }
  lassign [edges $pin] early late mean
  lassign $partition_gate name gate_early gate_late gate_mean slack
  lassign $partition_sinks count low sink_mean high
  lappend rows [list [file dirname $pin]/$name [expr {$early + $gate_early}] [expr {$late + $gate_late}] \
    [expr {$mean + $gate_mean}] $slack $count [expr {$mean + $low}] [expr {$mean + $sink_mean}] [expr {$mean + $high}]]
}

if {[dict exists $sinks ungated]} {
  set ungated [spread [dict get $sinks ungated]]
} else {
  set ungated {0 {} {} {}}
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_path w]
puts $report "Corner $corner, times in ps from the core_clk pin\n"
puts $report [format "%-5s %-42s %7s %7s %7s %9s %6s %8s %8s %8s" \
  "" region early late arrival enable sinks sink_min sink_mean sink_max]

set arrivals {}
set lows     {}
set highs    {}
set slacks   {}
foreach row [lsort -index 0 $rows] {
  lassign $row name early late mean slack count low sink_mean high
  lappend arrivals $mean
  lappend slacks $slack
  if {$count > 0} {
    lappend lows $low
    lappend highs $high
    set sink_text [format "%6d %8.1f %8.1f %8.1f" $count $low $sink_mean $high]
  } else {
    set sink_text [format "%6d %8s %8s %8s" 0 - - -]
  }
  puts $report [format "%-5s %-42s %7.1f %7.1f %7.1f %9s %s" gate $name $early $late $mean $slack $sink_text]
}
lassign $ungated count low sink_mean high
if {$count > 0} {
  lappend lows $low
  lappend highs $high
  puts $report [format "%-5s %-42s %7s %7s %7s %9s %6d %8.1f %8.1f %8.1f" \
    "" "ungated" - - - - $count $low $sink_mean $high]
}

# The partition gates and their sinks above are the partition's own report
# added to each copy's pin arrival, while the rows below see every sink
if {[llength $flat_rows]} {
  puts $report "\nFlat netlists of both levels, times in ps from each clock pin\n"
  puts $report [format "%-5s %-9s %-16s %6s %8s %8s %8s" "" clock region sinks sink_min sink_mean sink_max]
  dict for {region row} $flat_rows {
    lassign $row clock count low mean high
    puts $report [format "%-5s %-9s %-16s %6d %8s %8s %8s" flat $clock $region $count $low $mean $high]
  }
}

# A partition's figures for the top's report, from behind its own pin
if {![llength $partitions] && [llength $rows] == 1} {
  lassign [lindex $rows 0] name early late mean slack
  puts $report ""
  puts $report [format "gate  %s %.1f %.1f %.1f %s" $name $early $late $mean $slack]
  puts $report [format "sinks %d %.1f %.1f %.1f" {*}[spread [concat {*}[dict values $sinks]]]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# A partition's own report judges only its enable, since its gate and sinks
# count from its own pin and are judged where it is placed.
puts $report ""
set method [expr {[llength $partitions] ? "database, partition report added" : "database"}]
judge $report enable_slack [tcl::mathfunc::min {*}$slacks] ">= 0" $method
if {[llength $partitions]} {
  set first [tcl::mathfunc::min {*}$arrivals]
  set last  [tcl::mathfunc::max {*}$arrivals]

  # The window of the gate arrivals holds at the slow corner, where the
  # enable budget is derived. Every delay shrinks at the fast corner, so
  # there the arrivals are listed unjudged and the enable slack covers them.
  if {$corner eq "SS"} {
    judge $report gate_arrival_min $first ">= $gate_earliest" $method
    judge $report gate_arrival_max $last "<= $gate_latest" $method
  } else {
    foreach {name figure limit} [list gate_arrival_min $first ">= $gate_earliest" gate_arrival_max $last "<= $gate_latest"] {
      puts $report [format "%-5s %-18s %9.1f   %-9s %s" - $name $figure $limit "not judged at $corner"]
    }
  }
  judge $report gate_spread [expr {$last - $first}] "<= $gate_spread" $method
  set low  [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  judge $report insertion_max $high "<= $sink_latest" $method
  judge $report slice_skew [expr {$high - $low}] "<= $slice_skew" $method

  dict for {region row} $flat_rows {
    lassign $row clock count low mean high
    set skew [expr {$count > 0 ? $high - $low : "-"}]
    if {$region eq "slice"} {
      judge $report flat_insertion_max $high "<= $sink_latest" flat
      judge $report flat_slice_skew $skew "<= $slice_skew" flat
    } else {
      judge $report ${clock}_insertion $high "<= $pg_sink_latest" "flat, $region"
      judge $report ${clock}_skew $skew "<= $pg_skew" "flat, $region"
    }
  }
}
close $report

if {$failed} {
  error "$failed trunk checks failed, see $report_path"
}

}
