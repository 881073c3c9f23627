# ============================================================================
# idle_power.tcl
# Power of a routed level with activity from a dump
# ============================================================================

set corner  $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
sta::set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries at the power corner
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}
if {$::env(BLOCK_LIB) ne ""} {
  read_liberty $::env(BLOCK_LIB)
}

# ----------------------------------------------------------------------------
# Routed netlist and parasitics
# ----------------------------------------------------------------------------
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Clocks from the constraints
# ----------------------------------------------------------------------------
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
set clock_lines {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  lappend clock_lines [format "clock %s %.3f" [get_name $clock] [expr {[get_property $clock period] / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Activity from the dump
# ----------------------------------------------------------------------------
# Densities in the file are transitions per ns
set_cmd_units -time ns

set pin_activity [dict create]
set port_activity [dict create]
set macro_names [dict create]
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] kind name pin density duty
  switch -- $kind {
    pin     { dict set pin_activity $name $pin [list $density $duty $kind] }
    macro   {
      dict set pin_activity $name $pin [list $density $duty $kind]
      dict set macro_names $name 1
    }
    port    { dict set port_activity $name [list $density $duty] }
    default { error "$::env(ACTIVITY): cannot read line '$line'" }
  }
}
close $stream

# A macro's clocked outputs are no start point of the activity search, so
# they and the cells that only they feed count as static. The dump must show
# every such output static.
set annotated_pins 0
set static_outputs 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $pin_activity $name]} continue
  set inst_pins [dict create]
  foreach pin [get_pins -of_objects $inst] {
    dict set inst_pins [get_property $pin name] $pin
  }
  dict for {pin_name values} [dict get $pin_activity $name] {
    lassign $values density duty kind
    if {![dict exists $inst_pins $pin_name]} {
      error "$name has no pin $pin_name"
    }
    set pin [dict get $inst_pins $pin_name]
    if {$kind eq "macro"} {
      if {[get_property $pin direction] ne "output"} continue
      if {$density > 0.0} {
        error "$name/$pin_name toggles in the window, and the power session cannot carry a macro output's activity"
      }
      incr static_outputs
      continue
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated_pins
  }
  dict unset pin_activity $name
}
if {[dict size $pin_activity]} {
  error "[dict size $pin_activity] instances of the activity file are not in the netlist, first [lindex [dict keys $pin_activity] 0]"
}

set annotated_ports 0
set default_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[dict exists $port_activity $name]} {
    lassign [dict get $port_activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated_ports
  } else {
    lappend default_ports $name
  }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 6 > $::env(POWER_REPORT)

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "unknown" && [dict exists $macro_names $name]} {
      set origin macro
    }
    dict incr origins "[get_property $pin direction] $origin"
  }
}
close $table

# Origin of the activity each pin was given, for the report
set summary [open $::env(PIN_REPORT) w]
foreach line $clock_lines {
  puts $summary $line
}
puts $summary "annotated_pins $annotated_pins"
puts $summary "static_outputs $static_outputs"
puts $summary "annotated_ports $annotated_ports"
puts $summary "clock_ports [llength $clock_ports]"
puts $summary "default_ports [llength $default_ports] [lrange $default_ports 0 7]"
dict for {key count} $origins {
  puts $summary "origin $key $count"
}
close $summary
puts "IDLE_POWER session done"
