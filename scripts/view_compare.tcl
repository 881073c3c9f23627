# ============================================================================
# view_compare.tcl
# Port slack of a timing view against its netlist
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl

set design $::env(DESIGN)
set report_path $::env(REPORT)
file mkdir [file dirname $report_path]

# ----------------------------------------------------------------------------
# Port delays against the mean clock arrival
# ----------------------------------------------------------------------------
# The constraints give port delays after the clock's arrival at a register
# near the mean of the tree. A view has no registers, so that arrival is taken
# from the netlist's session and added to the view's port delays, late for an
# input and early for an output in setup and the reverse in hold, as the
# netlist's session applies it.
set reference_pins {}
set clock_offsets  {}

proc shifted_delay {command args} {
  set options {}
  set values  {}
  set clock   ""
  set sides   {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock {
        set clock [lindex $args [incr index]]
        lappend options -clock $clock
      }
      -reference_pin {
        set pin [lindex $args [incr index]]
        dict set ::reference_pins [get_full_name [get_clocks $clock]] [get_full_name $pin]
        lappend options -reference_pin $pin
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  lassign $values delay objects
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set shift 0.0
    set name [expr {$clock ne "" ? [get_full_name [get_clocks $clock]] : ""}]
    if {[dict exists $::clock_offsets $name]} {
      lassign [dict get $::clock_offsets $name] early late
      if {$command eq "set_input_delay"} {
        set shift [expr {$side eq "max" ? $late : $early}]
      } else {
        set shift [expr {$side eq "max" ? -$early : -$late}]
      }
    }
    original_$command {*}$options -$side [expr {$delay + $shift}] $objects
  }
}

proc read_port_constraints {file} {
  foreach command {set_input_delay set_output_delay} {
    rename $command original_$command
    proc $command {args} "shifted_delay $command {*}\$args"
  }
  set failed [catch {read_constraints $file} message]
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename original_$command $command
  }
  if {$failed} {
    error $message
  }
}

# ----------------------------------------------------------------------------
# Worst slack at every port
# ----------------------------------------------------------------------------
# Each input gets the worst slack of the paths that start at it and each
# output that of the paths that end at it. Clock ports are left out.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths $option $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend figures -
      } else {
        lappend figures [format %.2f $worst]
      }
    }
    dict set slacks $name [list $direction {*}$figures]
  }
  return $slacks
}

set ::clock_tree_built 1

# Reset pins that the views stage cuts from the model, since the level above
# bounds them at the pins. They are cut in both sessions.
set cut_ports [expr {[info exists ::env(CUT_PORTS)] ? $::env(CUT_PORTS) : ""}]
proc cut_from_model {ports} {
  if {[llength $ports] == 0} {
    return
  }
  set found [get_ports -quiet $ports]
  if {[llength $found] != [llength $ports]} {
    error "cut ports not all found: $ports"
  }
  set_false_path -from $found
}

# Output delays are taken from a register whose clock path shares its first
# buffers with the launching registers. The netlist would credit that common
# path, which a view cannot see, so pessimism removal is off in both sessions.
set sta_crpr_enabled 0

if {[info exists ::env(NETLIST)]} {

  # --------------------------------------------------------------------------
  # Netlist with its parasitics
  # --------------------------------------------------------------------------
  read_verilog $::env(NETLIST)
  link_design $design
  read_port_constraints $::env(SDC)
  cut_from_model $cut_ports
  set_propagated_clock [all_clocks]
  foreach spef $::env(SPEF) {
    read_spef $spef
  }

  # Every driven net with a load must carry parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
    }
  }
  if {$missing} {
    error "$missing nets of $design have no parasitics"
  }

  set output [open $report_path w]
  puts $output "# $design netlist $::env(NETLIST)"
  puts $output "corner $corner"
  puts $output "constraints $::env(SDC)"
  puts $output "cut {$cut_ports}"
  dict for {clock pin} $reference_pins {
    with_output_to_variable arrival {report_arrival -digits 4 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      error "no rising arrival of $clock at $pin"
    }
    puts $output [format "clock %-10s %10.4f %10.4f  %s" $clock $early $late $pin]
  }
  dict for {port figures} [port_slacks] {
    puts $output [format "port  %-24s %-6s %10s %10s" $port {*}$figures]
  }
  close $output
  exit
}

# ----------------------------------------------------------------------------
# Netlist figures
# ----------------------------------------------------------------------------
set source [open $::env(REFERENCE)]
set reference {}
set reference_corner ""
set reference_sdc ""
set reference_cut ""
foreach line [split [read $source] \n] {
  if {[regexp {^cut\s+\{(.*)\}} $line -> reference_cut]} continue
  if {[regexp {^corner\s+(\S+)} $line -> reference_corner]} continue
  if {[regexp {^constraints\s+(\S+)} $line -> reference_sdc]} continue
  if {[regexp {^clock\s+(\S+)\s+(\S+)\s+(\S+)} $line -> clock early late]} {
    dict set clock_offsets $clock [list $early $late]
  } elseif {[regexp {^port\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> port direction setup hold]} {
    dict set reference $port [list $direction $setup $hold]
  }
}
close $source
if {![dict size $reference]} {
  error "no port figures in $::env(REFERENCE)"
}
if {$reference_corner ne $corner || [file normalize $reference_sdc] ne [file normalize $::env(SDC)]} {
  error "$::env(REFERENCE) is of corner $reference_corner with $reference_sdc, not $corner with $::env(SDC)"
}
if {$reference_cut ne $cut_ports} {
  error "$::env(REFERENCE) cuts {$reference_cut}, not {$cut_ports}"
}

# ----------------------------------------------------------------------------
# View in a wrapper of the same ports
# ----------------------------------------------------------------------------
# The wrapper netlist and the view's constraints are temporary files.
read_liberty $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  read_lef $::env(VIEW_LEF)
}
set view_cell [get_lib_cells -quiet */$design]
if {[llength $view_cell] != 1} {
  error "$::env(VIEW_LIB) holds no single cell $design"
}

set buses {}
set ports {}
foreach pin [get_lib_pins -of_objects $view_cell] {
  set name [get_property $pin name]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set ports $bus $direction
  } else {
    dict set ports $name $direction
  }
}

set wrapper_name ${design}_view
set wrapper [file tempfile wrapper_path ${wrapper_name}.v]
puts $wrapper "module $wrapper_name ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
  if {[dict exists $buses $name]} {
    set bits [lsort -integer [dict get $buses $name]]
    puts $wrapper "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
  } else {
    puts $wrapper "  $direction $name;"
  }
}
puts $wrapper "  $design view ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $wrapper_path
link_design $wrapper_name
file delete $wrapper_path

# ----------------------------------------------------------------------------
# Constraints of the view
# ----------------------------------------------------------------------------
# Lines that name pins, cells or nets inside the design have nothing to match
# in a view and are left out, each listed in the report.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set internal [lsearch -all -inline -regexp $lines {get_(pins|cells|nets)\s}]
set sdc [file tempfile view_sdc ${wrapper_name}.sdc]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {get_(pins|cells|nets)\s}] \n]
close $sdc
set failed [catch {read_port_constraints $view_sdc} message]
file delete $view_sdc
if {$failed} {
  error $message
}
cut_from_model $cut_ports
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set bound $::env(BOUND)
set view_slacks [port_slacks]
set rows {}
set largest 0.0
set worst_port ""
set over 0
set unmatched 0

foreach port [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $view_slacks]]]] {
  if {![dict exists $view_slacks $port]} {
    lappend rows [list $port - - - - - - - missing_in_view]
    puts "FAIL  $port missing in the view"
    incr unmatched
    continue
  }
  if {![dict exists $reference $port]} {
    lappend rows [list $port - - - - - - - missing_in_netlist]
    puts "FAIL  $port missing in the netlist"
    incr unmatched
    continue
  }
  lassign [dict get $reference $port] direction net_setup net_hold
  lassign [dict get $view_slacks $port] view_direction view_setup view_hold
  if {$view_direction ne $direction} {
    lappend rows [list $port $direction - - - - - - direction_in_view_$view_direction]
    puts "FAIL  $port $direction in the netlist, $view_direction in the view"
    incr unmatched
    continue
  }
  set result ok
  set differences {}
  foreach check {setup hold} net [list $net_setup $net_hold] view [list $view_setup $view_hold] {
    if {$net eq "-" && $view eq "-"} {
      lappend differences -
    } elseif {$net eq "-" || $view eq "-"} {
      lappend differences -
      puts "FAIL  $port $check path in one of netlist and view only"
      set result unmatched
    } else {
      set difference [expr {$view - $net}]
      lappend differences [format %+.2f $difference]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set worst_port "$port $check"
      }
      if {abs($difference) > $bound} {
        puts [format "FAIL  %s %s %+.2f ps" $port $check $difference]
        if {$result eq "ok"} {
          set result over_bound
        }
      }
    }
  }
  if {$result eq "unmatched"} {
    incr unmatched
  } elseif {$result eq "over_bound"} {
    incr over
  }
  lappend rows [list $port $direction $net_setup $view_setup [lindex $differences 0] \
    $net_hold $view_hold [lindex $differences 1] $result]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set verdict [expr {$over || $unmatched ? "FAIL" : "PASS"}]
set output [open $report_path w]
puts $output "View       $::env(VIEW_LIB)"
puts $output "Netlist    $::env(REFERENCE)"
puts $output "Corner     $corner"
puts $output "Bound      $bound ps"
puts $output ""
puts $output "Slack in ps. Difference is view minus netlist."
foreach line $internal {
  puts $output "Left out of the view's constraints: [string trim $line]"
}
if {[llength $cut_ports]} {
  puts $output "Cut from the model and from the netlist: $cut_ports (bounded at the level above)"
}
dict for {clock offsets} $clock_offsets {
  puts $output [format "Port delays on %s shifted by %.2f early, %.2f late" $clock {*}$offsets]
}
puts $output ""
set format "%-24s %-6s %10s %10s %8s %10s %10s %8s  %s"
puts $output [format $format port dir setup_net setup_view diff hold_net hold_view diff result]
foreach row $rows {
  puts $output [format $format {*}$row]
}
puts $output ""
puts $output [format "Ports compared     %d" [llength $rows]]
puts $output [format "Largest difference %+.2f ps at %s" $largest $worst_port]
puts $output [format "Ports over bound   %d" $over]
puts $output [format "Ports unmatched    %d" $unmatched]
puts $output "Result             $verdict"
close $output

if {$verdict eq "FAIL"} {
  error "$over ports differ by more than $bound ps and $unmatched are unmatched, see $report_path"
}
puts [format "largest difference %+.2f ps at %s" $largest $worst_port]
