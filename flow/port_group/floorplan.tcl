# ============================================================================
# floorplan.tcl
# Partition outline, rows, pins and scan flops
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(NETLIST)
link_design port_group
read_constraints $::env(SDC)
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The area counts every DFFHQN as the scan flop that replaces it below. The
# core is square: the top stacks two partitions in its west leg and lines up
# three along its south edge, each pair 12 um apart, and a square partition
# fits both legs with one outline.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set planned_utilization 0.58
set aspect       1.0
set site_width   0.054
set row_height   0.270
set margin       1.08

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# The link pins take the lower half of the west edge and the core pins the
# north edge, one pin every second track, so the pin counts set a floor on the
# height and width.
set link_ports  [get_ports {link* pg_clk pg_rst_n}]
set core_ports  [get_ports {desc_* fetch_* beat_* core_ready core_clk core_rst_n scan_*}]
set pin_pitch   0.096
set pin_corner  2.0
set min_height  [expr {2 * ([llength $link_ports] * $pin_pitch + $pin_corner)}]
set min_width   [expr {[llength $core_ports] * $pin_pitch + 2 * $pin_corner}]

set core_area   [expr {$scan_area / $planned_utilization}]
set core_width  [expr {max(sqrt($core_area / $aspect), $min_width)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {max($core_area / $core_width, $min_height)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The outline is fixed at RTL freeze, and the top's floorplan, bumps and grid
# are built around it. The stage applies the frozen side, so a smaller netlist
# leaves the core less full than planned, and one that needs more at the
# planned utilization stops here.
set core_side 89.64
if {$core_width > $core_side || $core_height > $core_side} {
  error [format "the netlist needs a %.3f x %.3f um core at %.0f%%, over the frozen %.3f um" \
    $core_width $core_height [expr {$planned_utilization * 100}] $core_side]
}
set core_width  $core_side
set core_height $core_side
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "Synthesized cell area  %10.1f um2" $cell_area]
puts [format "With scan flops        %10.1f um2" $scan_area]
puts [format "Frozen core            %10.1f um2  (%.3f x %.3f um)" \
  [expr {$core_width * $core_height}] $core_width $core_height]
puts [format "Pins need at least     %.3f x %.3f um" $min_width $min_height]
puts [format "Die                    %.3f x %.3f um" $die_width $die_height]
puts [format "Utilization            %.1f%%" [expr {100 * $scan_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M5 -clock M4-M5

# ----------------------------------------------------------------------------
# Register polarity
# ----------------------------------------------------------------------------
# Both sides of every clock-domain crossing keep their polarity, so that the
# synchronizers and qualified words stay as the crossing schemes describe them.
# The RTL check finds no partner for the inverted prefetch and fetch bitmaps
# and pointers, so they keep theirs too. With the inferred clock gates the
# step also inverted a FIFO write index bit, a scheduler in-flight bit and an
# entry link bit, and the RTL check then paired neither FIFO's write pointers
# nor the scheduler's counts (partition sign-off of run P, rtl item), so
# those registers keep their polarity as well.
set polarity_keep {
  *_sync.* *gray_q* *u_path_reset.* *u_fifo.storage*
  *u_prefetch.head_bitmap_q* *u_prefetch.second_bitmap_q* *u_prefetch.second_pointer_q* *u_fetch_port.bitmap_q*
  *u_fifo.write_index_q* *u_fifo.write_address_q* *u_scheduler.in_flight_q* *u_scheduler.used_q*
  *u_beat_receive.entry_link_q*
}
set polarity_keep_links 0
source $::env(FLOW_DIR)/register_polarity.tcl
write_verilog $::env(OUT_DIR)/2_polarity.v

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $::env(OUT_DIR)/2_floorplan.odb
write_def $::env(OUT_DIR)/2_floorplan.def
