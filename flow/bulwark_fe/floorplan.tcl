# ============================================================================
# floorplan.tcl
# Top-level L outline, partitions, memories and pins
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(NETLIST)
link_design bulwark_fe
read_constraints $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Blocks and memories go on a grid that keeps their M4 and M5 pins on the
# top's tracks (0.048 um) and their rows in step with the top's sites
# (0.054 um) and rows (0.27 um).
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
set grid_x 0.432
set grid_y 2.16

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
lassign [master_size port_group]      partition_width partition_height
lassign [master_size fakeram7_64x256] buffer_width    buffer_height
lassign [master_size fakeram_256x128] queue_width     queue_height
lassign [master_size fakeram_256x64]  group_width     group_height

set edge           10.0
set channel        12.0
set halo           2.0
set region_gap     10.0
set pair_channel   24.0
set memory_channel 15.0
set row_gap        8.0
set strip_logic    20.0
set management     30.0
set aspect         1.25

# Facing pairs: a mirrored macro on the left and a plain one on the right,
# with their pins on the logic channel between them.
set buffer_pair    [expr {2 * $buffer_width + $pair_channel}]
set bank_width     [expr {2 * $buffer_pair + $region_gap}]
set banks_height   [expr {2 * $buffer_height + $row_gap}]
set queue_pair     [expr {2 * $queue_width + $memory_channel}]
set hub_width      [expr {2 * $queue_pair + $region_gap}]

# ----------------------------------------------------------------------------
# Die from the regions
# ----------------------------------------------------------------------------
# West leg, bottom to top: two partitions, buffer banks 0 and 1, and the north
# strip with the group memories. The read hub with the descriptor memories
# sits east of port_group0 and above the south partitions, at the elbow. South
# leg, west to east: three partitions (the corner one included), banks 2 and
# 3, and the management region on the east edge.
set partitions_top  [expr {$edge + 2 * $partition_height + $channel}]
set partitions_east [expr {$edge + 3 * $partition_width + 2 * $channel}]
set hub_bottom      [expr {$edge + max($partition_height, $banks_height) + $region_gap}]
set hub_top         [expr {$hub_bottom + $queue_height}]
set west_banks_y    [expr {max($partitions_top, $hub_top) + $region_gap}]

set height_need [expr {max($west_banks_y + $banks_height + $region_gap + $group_height + $strip_logic + $edge, \
                           2 * ($hub_top + $region_gap), 2 * ($edge + $banks_height + $region_gap))}]
set width_need  [expr {max($partitions_east + $region_gap + $bank_width + $management + $edge, \
                           2 * ($edge + $bank_width + $region_gap), \
                           2 * ($edge + $partition_width + $region_gap + $hub_width))}]

set die_width  [expr {max($width_need, $aspect * $height_need)}]
set die_height [expr {max($height_need, $die_width / $aspect)}]
set die_width  [expr {ceil($die_width / $grid_x) * $grid_x}]
set die_height [expr {ceil($die_height / $grid_y) * $grid_y}]
set notch_x    [snap [expr {$die_width / 2}] $grid_x]
set notch_y    [snap [expr {$die_height / 2}] $grid_y]

puts [format "Partition              %.3f x %.3f um" $partition_width $partition_height]
puts [format "Regions need           %.1f x %.1f um" $width_need $height_need]
puts [format "Die (bounding box)     %.3f x %.3f um  (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Notch                  x > %.3f, y > %.3f um" $notch_x $notch_y]

set core_margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# Rows are cut back to the notch's west edge, and the notch is blocked for
# placement and for routing on every metal, so that the grid and the router
# stop at its edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y * $dbu} continue
  set site       [$row getSite]
  set origin     [$row getOrigin]
  set orient     [$row getOrient]
  set name       [$row getName]
  set site_count [expr {int(($notch_x * $dbu - [lindex $origin 0]) / [$site getWidth])}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $site_count [$site getWidth]
}

# The routing blockage starts 0.1 um inside the notch, clear of the rails
# that the last rows share with the notch edge.
set notch [list [expr {int($notch_x * $dbu)}] [expr {int($notch_y * $dbu)}] \
  [expr {int($die_width * $dbu)}] [expr {int($die_height * $dbu)}]]
set inset [expr {int(0.1 * $dbu)}]
odb::dbBlockage_create $block {*}$notch
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [regexp {^(M|V)[1-9]$} [$layer getName]]} {
    odb::dbObstruction_create $block $layer [expr {[lindex $notch 0] + $inset}] \
      [expr {[lindex $notch 1] + $inset}] [lindex $notch 2] [lindex $notch 3]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# An L of four around the southwest corner: port_group1 in the corner,
# port_group0 above it, port_group2 and port_group3 east of it. Every
# channel is snapped down so it stays within 12 um.
proc place_block {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $inst
}

set column_1 [snap $edge $grid_x]
set row_1    [snap $edge $grid_y]
set column_2 [snap [expr {$column_1 + $partition_width + $channel}] $grid_x]
set column_3 [snap [expr {$column_2 + $partition_width + $channel}] $grid_x]
set row_2    [snap [expr {$row_1 + $partition_height + $channel}] $grid_y]

place_block u_port_group1 $column_1 $row_1 R0
place_block u_port_group0 $column_1 $row_2 R0
place_block u_port_group2 $column_2 $row_1 R0
place_block u_port_group3 $column_3 $row_1 R0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      lappend found [list $index $inst]
    }
  }
  return $found
}

# One facing pair: left macro mirrored so its pins face right
proc place_pair {left right x y width gap} {
  upvar #0 grid_x grid_x
  place_block [$left getName]  [snap $x $grid_x] $y MY
  place_block [$right getName] [snap [expr {$x + $width + $gap}] $grid_x] $y R0
}

# Cell buffer: bank k holds columns 0 to 3 as two facing pairs, one above
# the other, so that the bank's column multiplexer and beat register sit in
# one logic channel. Banks 0 and 1 stand side by side in the west leg above
# the partitions, banks 2 and 3 in the south leg east of them.
set banks {}
foreach entry [find_macros fakeram7_64x256 {g_bank\[(\d)\]\.u_bank\.g_column\[(\d)\]}] {
  lassign $entry index inst
  regexp {g_column\\?\[(\d)\\?\]} [$inst getName] -> column
  dict set banks $index $column $inst
}
if {[dict size $banks] != 4} {
  error "expected 4 buffer banks, found [dict size $banks]"
}

set west_banks_y  [snap $west_banks_y $grid_y]
set south_banks_x [snap [expr {$partitions_east + $region_gap}] $grid_x]
set bank_step     [expr {$buffer_pair + $region_gap}]
set bank_origin [dict create \
  0 [list $column_1 $west_banks_y] \
  1 [list [expr {$column_1 + $bank_step}] $west_banks_y] \
  2 [list $south_banks_x $row_1] \
  3 [list [expr {$south_banks_x + $bank_step}] $row_1]]

dict for {bank columns} $banks {
  lassign [dict get $bank_origin $bank] x y
  set upper [snap [expr {$y + $buffer_height + $row_gap}] $grid_y]
  place_pair [dict get $columns 0] [dict get $columns 1] $x $y     $buffer_width $pair_channel
  place_pair [dict get $columns 2] [dict get $columns 3] $x $upper $buffer_width $pair_channel
}

# Descriptor queues at the elbow, just southwest of the notch corner
set queues [lsort -index 0 [find_macros fakeram_256x128 {g_queue\[(\d)\]}]]
set hub_x  [expr {$notch_x - $hub_width - $halo}]
set hub_y  [expr {[snap $hub_bottom $grid_y] + $grid_y}]
place_pair [lindex $queues 0 1] [lindex $queues 1 1] $hub_x $hub_y $queue_width $memory_channel
place_pair [lindex $queues 2 1] [lindex $queues 3 1] [expr {$hub_x + $queue_pair + $region_gap}] $hub_y \
  $queue_width $memory_channel

# Group tables along the north edge of the west leg
set groups  [lsort -index 0 [find_macros fakeram_256x64 {u_lookup\.g_bank\[(\d)\]}]]
set group_y [snap [expr {$die_height - $edge - $group_height}] $grid_y]
set group_pair [expr {2 * $group_width + $memory_channel}]
place_pair [lindex $groups 0 1] [lindex $groups 1 1] $column_1 $group_y $group_width $memory_channel
place_pair [lindex $groups 2 1] [lindex $groups 3 1] [expr {$column_1 + $group_pair + $region_gap}] $group_y \
  $group_width $memory_channel

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {int($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# ----------------------------------------------------------------------------
# Register polarity
# ----------------------------------------------------------------------------
# Both sides of every clock-domain crossing keep their polarity, so that the
# synchronizers and qualified words stay as the crossing schemes describe them.
# So do the enable flops and the reachability input register, which later
# steps find by name, and the data paths for which the RTL check finds no
# partner once inverted. The allocator, copy-count, split-control, lookup,
# pending-head, register-map and intake registers at the end of the list
# were inverted once the netlist had inferred gates, and the RTL check of
# run Q's top then paired neither them nor the queues and split registers
# that they feed.
set polarity_keep {
  *_sync.* *u_core_reset.* *u_mgmt_reset.*
  *u_register_port.request_q* *u_register_port.done_q* *u_register_port.hold_write_q*
  *u_register_port.hold_address_q* *u_register_port.hold_data_q* *u_register_port.core_read_data_q*
  bank_enable_q* *u_reach.ready_q* *u_reach.update_q* *u_reach.update_link_q* *u_reach.update_row_q*
  *u_hub.path1_data_q* *u_hub.path2_data_q* *u_intake.delay1_data_q* *u_intake.delay2_data_q*
  *u_intake.delay3_data_q* *u_queue.bitmap_q* *u_queue.pointer_q* *u_queue.write_pointer_q*
  *u_queue.write_parity_q* *u_queue.link_q* *u_queue.read_link_q* *u_split.sub_bitmap_q*
  *u_register_port.core_data_q* *u_register_map.staged_low_q* *u_register_map.read_data_q*
  *u_allocator.free_q* *u_allocator.chunk_free_q* *u_allocator.candidate_valid_q*
  *u_allocator.column_free_q* *u_copy_counts.count_q* *u_lookup.u_split.ahead_q*
  *u_lookup.read_q* *u_lookup.bitmap_valid_q* *u_pending.head_q* *u_register_map.copies_q*
  *u_intake.pending_q*
}

# The intake and read-hub pipelines cross between clock trees, where a link
# from flop to flop without its inverter took two or three hold buffers.
set polarity_keep_links 1
source $::env(FLOW_DIR)/register_polarity.tcl
write_verilog $::env(OUT_DIR)/2_polarity.v

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ----------------------------------------------------------------------------
# Regional clock gates
# ----------------------------------------------------------------------------
# Each bank gate sits in the middle of its bank's logic channel, and the
# lookup gate at the elbow, just west of the descriptor memories. They
# are placed after the taps, because rows that hold a placed cell are not
# cut around the macros, and moved off any cell they land on.
proc place_cell {name x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y * $dbu || $y * $dbu >= [$box yMax]} continue
    if {[$box xMin] > $x * $dbu || $x * $dbu + $width >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + int(($x * $dbu - [$box xMin]) / $site) * $site}]
    foreach other [$block getInsts] {
      set taken [$other getBBox]
      if {$other ne $inst && [$taken yMin] == [$box yMin]
          && [$taken xMin] < $left + $width && $left < [$taken xMax]} {
        set left [expr {$left + int(ceil(([$taken xMax] - $left) / double($site))) * $site}]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row under $name"
}

dict for {bank origin} $bank_origin {
  lassign $origin x y
  place_cell "g_bank_gate\[$bank\].u_gate.u_icg" \
    [expr {$x + $buffer_width + $pair_channel / 2}] [expr {$y + $buffer_height + $row_gap / 2}]
}
place_cell u_gate_lookup.u_icg [expr {$hub_x - $region_gap}] [expr {$hub_y + $queue_height / 2}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# core_clk enters from the PLL at the notch's inner corner, inside the box.
# The pin is one M7 track wide and lies on a track, because M7 takes only
# on-grid rectangles of its table widths, and a square pin broke three rules.
set m7_pitch  0.064
set m7_offset 0.016
set clock_pin_x [expr {$m7_offset + round(($notch_x - 1.0 - $m7_offset) / $m7_pitch) * $m7_pitch}]
place_pin -pin_name core_clk -layer M7 -pin_size {0.032 0.4} \
  -location [list $clock_pin_x [expr {$notch_y - 1.0}]]

# Each partition's links, pg_clk and scan ports leave by the nearest edge:
# west for port_group0 and 1, south under the channel west of port_group2 and
# 3. A scan port belongs to the partition whose pin its net reaches.
proc link_ports {partition} {
  set block [ord::get_db_block]
  set ports [get_ports "pg_clk$partition pg_rst_n$partition"]
  foreach link [list [expr {2 * $partition}] [expr {2 * $partition + 1}]] {
    set ports [concat $ports [get_ports "link${link}_*"]]
  }
  foreach port [get_ports {scan_in* scan_out*}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq "u_port_group$partition"} {
        lappend ports $port
        break
      }
    }
  }
  return $ports
}
set link_span 40.0
set_io_pin_constraint -pin_names [link_ports 0] -region left:$row_2-[expr {$row_2 + $partition_height}]
set_io_pin_constraint -pin_names [link_ports 1] -region left:$row_1-[expr {$row_1 + $partition_height}]
set_io_pin_constraint -pin_names [link_ports 2] \
  -region bottom:[expr {$column_2 - $link_span}]-[expr {$column_2 + $channel}]
set_io_pin_constraint -pin_names [link_ports 3] \
  -region bottom:[expr {$column_3 - $link_span}]-[expr {$column_3 + $channel}]

# Crossbar and the top's own scan ports on the north edge west of the notch,
# reachability and register port on the east edge south of it
set partition_ports {}
foreach partition {0 1 2 3} {
  foreach port [link_ports $partition] {
    dict set partition_ports [get_full_name $port] $partition
  }
}
set north_ports [get_ports {xbar_* core_rst_n scan_en}]
foreach port [get_ports {scan_in* scan_out*}] {
  if {![dict exists $partition_ports [get_full_name $port]]} {
    lappend north_ports $port
  }
}
set east_ports  [get_ports {reach_* mgmt_*}]
set_io_pin_constraint -pin_names $north_ports -region top:$edge-[expr {$notch_x - $edge}]
set_io_pin_constraint -pin_names $east_ports  -region right:$edge-[expr {$notch_y - $edge}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl

# Registers are found by the name that synthesis gives, which may carry a suffix
proc find_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Bank gate enables
# ----------------------------------------------------------------------------
# Each bank's enable flop is placed beside its gate, because the flop is
# clocked at the end of the tree and the gate near its root, so the path
# between them has the skew taken from its cycle. The flop's own inputs are
# timed between balanced flops and can cross the die.
foreach bank {0 1 2 3} {
  set gate [$block findInst "g_bank_gate\[$bank\].u_gate.u_icg"]
  lassign [$gate getLocation] gate_x gate_y
  foreach inst [find_registers "bank_enable_q\\\[$bank\\\]*"] {
    place_cell [$inst getName] [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]
  }
}

# ----------------------------------------------------------------------------
# Reachability input register
# ----------------------------------------------------------------------------
# The update bus is registered in a fence on the east edge beside its pins,
# so the input delay of 450 ps leaves the wire to the matrix a whole cycle.
set reach_low  $die_height
set reach_high 0
foreach port [get_ports {reach_*}] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set reach_low  [expr {min($reach_low, [$box yMin] / double($dbu))}]
  set reach_high [expr {max($reach_high, [$box yMax] / double($dbu))}]
}
set fence_width  10.0
set fence_height 20.0
set fence_top    [expr {min(($reach_low + $reach_high + $fence_height) / 2, $notch_y - $halo)}]
set fence_box [list \
  [snap [expr {$die_width - $core_margin - $fence_width}] 0.054] \
  [snap [expr {$fence_top - $fence_height}] 0.27] \
  [snap [expr {$die_width - $core_margin}] 0.054] \
  [snap $fence_top 0.27]]

set reach_region [odb::dbRegion_create $block reach_input]
$reach_region setRegionType EXCLUSIVE
odb::dbBox_create $reach_region {*}[lmap value $fence_box {expr {int(round($value * $dbu))}}]
set reach_group [odb::dbGroup_create $reach_region reach_input]
foreach pattern {u_reach.ready_q* u_reach.update_q* u_reach.update_link_q* u_reach.update_row_q*} {
  foreach inst [find_registers $pattern] {
    $reach_group addInst $inst
  }
}
puts [format "Reach input fence      %.3f %.3f %.3f %.3f um, %d flops" {*}$fence_box \
  [llength [$reach_group getInsts]]]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $::env(OUT_DIR)/2_floorplan.odb
write_def $::env(OUT_DIR)/2_floorplan.def
