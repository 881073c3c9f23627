# ============================================================================
# place.tcl
# Top-level global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/2_power_grid.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl

set density     0.65
set scan_chains {core_clk 9 mgmt_clk 1}
set max_wire    200

# ----------------------------------------------------------------------------
# First placement for the scan order
# ----------------------------------------------------------------------------
global_placement -density $density
source $::env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Scan ports of the top's own chains
# ----------------------------------------------------------------------------
# The top's chains run in bands across the whole die, so their ports are
# placed again once the chains are stitched, near each chain's ends. Every
# other pin stays where the floorplan put it, and the notch's share of the
# north and east edges stays closed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {[$box xMin] / double($dbu)}]
    set notch_y [expr {[$box yMin] / double($dbu)}]
  }
}

set chain_ports {}
for {set chain 0} {$chain < [tcl::mathop::+ {*}[dict values $scan_chains]]} {incr chain} {
  lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach bterm [$block getBTerms] {
  set status FIRM
  if {[$bterm getName] in $chain_ports} {
    set status PLACED
    $bterm resetConstraintRegion
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus $status
  }
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 \
  -exclude top:$notch_x-[expr {[$die xMax] / double($dbu)}] \
  -exclude right:$notch_y-[expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
# Timing weights the nets, but the placer's own buffering is left out: with
# ideal clocks and no routes it buffered thousands of nets that had slack,
# and the repair after the clock tree times the real paths.
global_placement -timing_driven -density $density -skip_initial_place -keep_resize_below_overflow 0
# The nets over a limit of the kit before repair, which the repair buffers
file mkdir $::env(OUT_DIR)/reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/reports/3_place_design_rules.txt
repair_design -max_wire_length $max_wire
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/report_place.tcl
write_def     $::env(OUT_DIR)/3_place.def
write_verilog $::env(OUT_DIR)/3_place.v
# The partitions' raw reset pins have no check in their timing views, so the
# timer lists them as unconstrained. They are bounded by set_max_delay in the
# constraints and synchronized inside the partition, so they are dropped here
# and every other gap still fails the stage.
set other_gaps {}
foreach line [split $constraint_gaps "\n"] {
  set line [string trim $line]
  if {[regexp {^u_port_group[0-3]/(core_rst_n|pg_rst_n)$} $line]} continue
  if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} continue
  if {$line ne ""} {
    lappend other_gaps $line
  }
}
if {[llength $other_gaps] > 0} {
  error "constraint gaps after placement, see reports/3_place_check_setup.txt"
}
write_db      $::env(OUT_DIR)/3_place.odb
