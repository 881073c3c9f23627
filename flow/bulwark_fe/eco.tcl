# ============================================================================
# eco.tcl
# Threshold swap of slew violators on the routed top
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FINAL_DIR)/6_final.odb

set final_dir  $::env(FINAL_DIR)
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength $corners] < 2} {
  error "the swap is judged at several corners: set CORNERS"
}
foreach scene $corners {
  read_spef -corner $scene $final_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Drivers over their slew limit
# ----------------------------------------------------------------------------
# The extracted wires load some hold buffers into SRAM data pins more than
# the router's estimate did. Each such driver takes the SLVT cell of the same
# size and footprint, which leaves every wire and via in place.
proc slew_violators {} {
  set pins {}
  with_output_to_variable report {report_check_types -max_slew -violators}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# A pin over its limit is mended at the driver of its net, which is the pin
# itself where it is an output
proc net_driver {pin_name} {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] eq "output"} {
    return [get_cells -of_objects $pin]
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "$pin_name is over its slew limit, and its net has no single driving pin"
  }
  get_cells -of_objects $drivers
}

set violators [slew_violators]
set drivers   [lsort -unique [lmap pin_name $violators {get_full_name [net_driver $pin_name]}]]
set swapped {}
foreach name $drivers {
  set inst   [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
    error "$name drives a pin over its slew limit, and $master has no faster threshold of its size"
  }
  replace_cell $name $faster
  lappend swapped [list $name $master $faster]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set remaining [slew_violators]
set report [open $report_dir/6_eco.txt w]
puts $report "Slew violators before the swap: [llength $violators]"
foreach entry $swapped {
  puts $report [format "swapped  %-24s %-24s -> %s" {*}$entry]
}
puts $report "Slew violators after the swap:  [llength $remaining]"
set hold_failed {}
foreach scene $corners {
  set slack [sta::worst_slack -min -corner $scene]
  if {![string is double -strict $slack]} {
    error "no hold slack at $scene"
  }
  puts $report [format "Worst hold slack at %s: %.1f ps" $scene $slack]
  if {$slack < 0} {
    lappend hold_failed $scene
  }
}
close $report

if {[llength $remaining]} {
  error "slew violators remain after the swap: $remaining"
}
if {[llength $hold_failed]} {
  error "the swap leaves hold violations at $hold_failed"
}

write_def     $final_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/6_final.v
write_db      $final_dir/6_final.odb
