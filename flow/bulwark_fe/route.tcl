# ============================================================================
# route.tcl
# Top-level global and detailed routing on M1 to M7
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/hold_endpoints.tcl
read_db $::env(OUT_DIR)/4_cts.odb

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives the mesh layers no resistance. The values are those of
# the kit's extraction rules, and M8 and M9 carry only supply.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M8 and M9 carry the supply mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The hold margin covers the largest difference between the global-route
# estimate and the sign-off extraction at FF, 8.8 ps at the top on release
# 1.1 (Release 1.1 Area and Power Recovery, section 4.3).
set setup_margin 10
set hold_margin  9

# The constraints are read again on the routes, because the port budgets
# take their reference register from the clock arrivals at reading time.
estimate_parasitics -global_routing
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# Hold buffers come after the design-rule repair, and the weakest of them
# can drive a net over its slew limit once extracted (a routed trial of
# release 1.1 left one that no threshold swap mended), so the design rules are
# repaired again with a margin for extraction.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# ----------------------------------------------------------------------------
# Gate arrivals on global routes
# ----------------------------------------------------------------------------
# The trunk was padded by placement estimates, which price its long wires
# differently from their routes, so the gates' arrivals spread once routed.
# Each gate that is earlier than the latest by more than a delay buffer gets
# one more in front of it. This keeps the nine within 25 ps of each other and
# never moves the latest gate.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set partition_report [open $::env(PARTITION_CLOCKS)]
set partition_gate ""
foreach line [split [read $partition_report] \n] {
  if {[regexp {^Gate \S+/CLK\s+early\s+(\S+)\s+late\s+(\S+)} $line -> early late]} {
    set partition_gate [expr {($early + $late) / 2.0}]
  }
}
close $partition_report
if {$partition_gate eq ""} {
  error "no partition gate figure in $::env(PARTITION_CLOCKS)"
}

proc gate_arrival {iterm offset} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  with_output_to_variable text [list report_arrival -scene $::corner -digits 3 [get_pins $name]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches $name"
  }
  expr {($early + $late) / 2.0 + $offset}
}

set gate_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *u_icg [$inst getName]]} {
    dict set gate_pins [$inst findITerm CLK] 0.0
  } elseif {[$master getName] eq "port_group"} {
    dict set gate_pins [$inst findITerm core_clk] $partition_gate
  }
}

set pad_delay  18.0
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
estimate_parasitics -global_routing
for {set round 0} {$round < 3} {incr round} {
  set arrivals {}
  dict for {iterm offset} $gate_pins {
    dict set arrivals $iterm [gate_arrival $iterm $offset]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set padded 0
  dict for {iterm arrival} $arrivals {
    puts [format "Gate %-40s %.1f ps" [[$iterm getInst] getName] $arrival]
    if {$latest - $arrival < $pad_delay} continue
    set net  [$iterm getNet]
    set name clock_gate_pad_${round}_$padded
    set inst [odb::dbInst_create $block $pad_master $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $iterm connect $output
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    puts [format "Gate %-40s padded" [[$iterm getInst] getName]]
    incr padded
  }
  if {!$padded} break
  detailed_placement
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Buffers at far input pins
# ----------------------------------------------------------------------------
# Repair takes some port buffers out and drives the port from a cell up to 90
# um inside. The top's timing view then lumps that wire into the pin's load,
# and three register-port inputs of a trial differed from the netlist by 13
# ps. Each data input whose nearest load is more than 20 um from its pin gets
# a buffer at the pin.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_reach  [expr {20 * $dbu}]
set far_ports   0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [get_clocks -quiet [$bterm getName]]]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [$net getITerms]
  set nearest ""
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] load_x load_y
    }
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest <= $port_reach} continue
  set name   input_pin_buffer_$far_ports
  set inst   [odb::dbInst_create $block $port_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr far_ports
}
puts "Input pins given a buffer: $far_ports"
detailed_placement

# The gate pads, the pin buffers and the design-rule repair above move clock
# arrivals and loads after the hold repair, and left SRAM write-data pins of
# one bank 1.3 ps short of hold at FF in a trial, so hold is repaired once
# more.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/5_1_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/5_1_hold.txt
write_hold_endpoints $report_dir/5_1_hold_endpoints.txt

write_def $::env(OUT_DIR)/5_1_grt.def
write_db  $::env(OUT_DIR)/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -top_routing_layer M7 \
  -output_drc        $report_dir/5_2_route_drc.rpt \
  -verbose           1

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------
check_placement
write_def $::env(OUT_DIR)/5_2_route.def
write_db  $::env(OUT_DIR)/5_2_route.odb
