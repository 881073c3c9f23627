# ============================================================================
# cts.tcl
# Top-level core_clk trunk, regional trees and repair
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/3_place.odb

set ::clock_tree_built 0
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Partition clock figures
# ----------------------------------------------------------------------------
# The partition's own clock report gives the slow-corner delay from its
# core_clk pin to its regional gate and to its sinks. The trunk aims every
# gate at the same arrival, so a partition pin is driven earlier by its gate
# delay, and the top's regional trees are built out to the partition sinks.
set partition_report [open $::env(PARTITION_CLOCKS)]
set partition_gate  ""
set partition_sinks ""
foreach line [split [read $partition_report] \n] {
  if {[regexp {^core_clk\s+all\s+\d+\s+\S+\s+(\S+)} $line -> mean]} {
    set partition_sinks $mean
  }
  if {[regexp {^Gate \S+/CLK\s+early\s+(\S+)\s+late\s+(\S+)} $line -> early late]} {
    set partition_gate [expr {($early + $late) / 2.0}]
  }
}
close $partition_report
if {$partition_gate eq "" || $partition_sinks eq ""} {
  error "no core_clk figures in $::env(PARTITION_CLOCKS)"
}

set gate_target   245.0
set gate_window   10.0
set trunk_step    80.0
set trunk_buffer  BUFx12f_ASAP7_75t_L
set delay_buffer  BUFx2_ASAP7_75t_L
puts [format "Partition gate and sinks  %.1f / %.1f ps after its pin" $partition_gate $partition_sinks]
puts [format "Gate target               %.1f ps, partition sinks %.1f ps" $gate_target \
  [expr {$gate_target - $partition_gate + $partition_sinks}]]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/clock_balance.tcl

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc full_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Early and late arrival of the rising clock edge at a pin, at the slow
# corner alone, since the session also holds the fast one
proc clock_edges {pin_name} {
  with_output_to_variable text [list report_arrival -scene $::corner -digits 3 [get_pins $pin_name]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches $pin_name"
  }
  list $early $late
}

# Midway between early and late, by the placement estimate
proc arrival {pin_name} {
  estimate_parasitics -placement
  lassign [clock_edges $pin_name] early late
  expr {($early + $late) / 2.0}
}

# Mean arrival over the register clock pins of a tree
proc tree_latency {pins} {
  estimate_parasitics -placement
  set total 0.0
  foreach pin $pins {
    lassign [clock_edges $pin] early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins]}
}

# A placed buffer from one net to a new one
proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  $input setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Trunk targets
# ----------------------------------------------------------------------------
# Five gates of the top (four banks, lookup and split) and the core_clk pins
# of the four partitions, whose gates sit right behind them.
set clock_net [[$block findBTerm core_clk] getNet]
set targets {}
set ungated {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set targets $iterm partition
  } elseif {[string match *u_icg [$inst getName]]} {
    dict set targets $iterm gate
  } else {
    lappend ungated $iterm
  }
}
if {[dict size $targets] != 9} {
  error "the trunk needs nine regional gates, core_clk reaches [dict size $targets]"
}

# ----------------------------------------------------------------------------
# Lookup gate position
# ----------------------------------------------------------------------------
# The lookup and split region reaches from the hub to the intake registers and
# group tables on the north edge. Its gate is moved to the point nearest to the
# farthest of its loads, so that the tree below it stays short, and the trunk
# carries the clock there instead of delay buffers.
proc farthest_load_center {net} {
  set u_range {}
  set v_range {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_location $iterm] x y
    lappend u_range [expr {$x + $y}]
    lappend v_range [expr {$x - $y}]
  }
  set u [expr {([tcl::mathfunc::min {*}$u_range] + [tcl::mathfunc::max {*}$u_range]) / 2.0}]
  set v [expr {([tcl::mathfunc::min {*}$v_range] + [tcl::mathfunc::max {*}$v_range]) / 2.0}]
  list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]
}

set lookup_gate [$block findInst u_gate_lookup.u_icg]
lassign [farthest_load_center [[$lookup_gate findITerm GCLK] getNet]] center_x center_y
$lookup_gate setPlacementStatus PLACED
$lookup_gate setLocation [expr {int($center_x)}] [expr {int($center_y)}]
detailed_placement
$lookup_gate setPlacementStatus FIRM
lassign [$lookup_gate getLocation] gate_x gate_y
puts [format "Lookup gate               %.1f %.1f um" [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# One root buffer at the pin, then one chain of placed buffers for each gate,
# first across and then along. Every chain starts with a buffer beside the
# root, so that the root drives nine short stubs rather than nine long wires,
# and then places one every trunk_step.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x  [expr {[$pin_box xMin] - 2 * $dbu}]
set root_y  [expr {[$pin_box yMin] - 2 * $dbu}]
set root    [add_buffer BUFx12f_ASAP7_75t_L clock_trunk_root $clock_net $root_x $root_y]

set index 0
dict for {iterm kind} $targets {
  lassign [pin_location $iterm] x y
  set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  $iterm disconnect
  set net $root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {($stage - 1) * $trunk_step * $dbu}]
    set across [expr {abs($x - $root_x)}]
    if {$share <= $across} {
      set buffer_x [expr {$root_x + ($x > $root_x ? $share : -$share)}]
      set buffer_y $root_y
    } else {
      set buffer_x $x
      set rest [expr {min($share - $across, abs($y - $root_y))}]
      set buffer_y [expr {$root_y + ($y > $root_y ? $rest : -$rest)}]
    }
    set net [add_buffer $trunk_buffer clock_trunk_${index}_$stage $net $buffer_x $buffer_y]
  }
  $iterm connect $net
  dict set trunk_end $iterm [list $net $index]
  incr index
}

# Ungated registers hang on a branch of their own from the root
set ungated_net [add_buffer BUFx12f_ASAP7_75t_L clock_ungated $root $root_x $root_y]
foreach iterm $ungated {
  $iterm disconnect
  $iterm connect $ungated_net
}
detailed_placement

# ----------------------------------------------------------------------------
# Gate arrivals
# ----------------------------------------------------------------------------
# Short branches get delay buffers in front of their gate until every gate
# sees the clock within the window around the target.
set_propagated_clock [all_clocks]
dict for {iterm end} $trunk_end {
  lassign $end net index
  set kind [dict get $targets $iterm]
  set offset [expr {$kind eq "partition" ? $partition_gate : 0.0}]
  set pad 0
  while {[arrival [full_name $iterm]] + $offset < $gate_target - $gate_window / 2} {
    lassign [pin_location $iterm] x y
    $iterm disconnect
    set net [add_buffer $delay_buffer clock_trunk_${index}_delay$pad $net $x $y]
    $iterm connect $net
    detailed_placement
    incr pad
    if {$pad > 20} {
      error "gate [full_name $iterm] stays early after 20 delay buffers"
    }
  }

  # The last delay buffer takes the cell that brings the gate nearest to the
  # target, since a whole buffer is a step of about 18 ps.
  if {$pad} {
    set last [$block findInst clock_trunk_${index}_delay[expr {$pad - 1}]]
    set best_cell  [[$last getMaster] getName]
    set best_error [expr {abs([arrival [full_name $iterm]] + $offset - $gate_target)}]
    foreach cell $::balance_trim_cells {
      $last swapMaster [[ord::get_db] findMaster $cell]
      set trial [expr {abs([arrival [full_name $iterm]] + $offset - $gate_target)}]
      if {$trial < $best_error} {
        set best_cell  $cell
        set best_error $trial
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best_cell]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------------
# Each SRAM clock pin is moved behind a small buffer of its own beside the
# pin before the trees are built. The tree builder then clocks the SRAM
# through that buffer at its registers' level, where it would otherwise put
# the macros on a tree of their own. Hanging them on a leaf after the tree
# left the group tables 100 ps late, at the end of long leaf wires.
set sram_count 0
set tree_nets [list $ungated_net]
set other_trees {}
foreach clock {mgmt_clk pg_clk0 pg_clk1 pg_clk2 pg_clk3} {
  set net [[$block findBTerm $clock] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      lappend other_trees $net
      break
    }
  }
}
dict for {iterm kind} $targets {
  if {$kind ne "gate"} continue
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  lappend tree_nets $gated
  foreach load [$gated getITerms] {
    if {![[[$load getInst] getMaster] isBlock]} continue
    lassign [pin_location $load] x y
    $load disconnect
    set sram_net [add_buffer BUFx4_ASAP7_75t_SL clock_sram_$sram_count $gated $x $y]
    $load connect $sram_net
    incr sram_count
  }
}

# In each region the sinks that are not inferred gates move behind a buffer of
# their own, and every gate's output net is built, so that each branch can be
# padded after the tree.
set regions    {}
set index      0
set build_nets {}
foreach net [concat $tree_nets $other_trees] {
  set split [balance_split_region $net $index]
  if {[llength $split]} {
    dict set regions [$net getName] [list $net [lindex $split 0]]
    lappend build_nets {*}$split
  } else {
    lappend build_nets $net
  }
  incr index
}
puts "Gate feed buffers         [balance_feed_gates [concat $tree_nets $other_trees]]"
set gate_nets [balance_gate_nets [concat $tree_nets $other_trees]]
detailed_placement
puts "Inferred gates            [llength $gate_nets] in [dict size $regions] regions"

# The regional trees are built of SLVT buffers, and the lookup gate is an SLVT
# cell, because the lookup region's 6,600 sinks need six levels of tree and
# would otherwise be clocked 80 ps after the partitions' sinks.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
$lookup_gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
clock_tree_synthesis \
  -clk_nets   [lmap net [concat $build_nets $gate_nets] {$net getName}] \
  -buf_list   $clock_buffers \
  -root_buf   BUFx12f_ASAP7_75t_SL \
  -max_slew   70 \
  -max_skew   30 \
  -no_gate_clones \
  -no_tree_balance

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Small gated nets get a buffer, and within each region the branches behind
# inferred gates and the direct one are padded to the latest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Small gated nets          [balance_small_nets $gate_nets 10] buffers"
dict for {name entry} $regions {
  balance_region {*}$entry ${name}_direct
}

# ----------------------------------------------------------------------------
# Regional tree latency
# ----------------------------------------------------------------------------
# The lookup region has the deepest tree. Every other tree is padded at its
# root to the lookup region's mean, so that the port registers, wherever they
# are, sit at the top's mean arrival, from which the port budgets count.
proc register_pins {net} {
  balance_sinks $net
}

estimate_parasitics -placement
set sink_target [balance_mean [balance_sinks [[$lookup_gate findITerm GCLK] getNet]]]
puts [format "Regional sink target      %.1f ps" $sink_target]

foreach net $tree_nets {
  set pins [balance_sinks $net]
  if {![llength $pins] || $net eq [[$lookup_gate findITerm GCLK] getNet]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [balance_pad $net $loads $pins $sink_target [$net getName]_delay] pads mean
  puts [format "Tree %-32s %2d delay cells, %.1f ps" [$net getName] $pads $mean]
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The hold margin covers the largest difference between the placement
# estimate and the sign-off extraction at FF, 8.7 ps at the top on release
# 1.1 (Release 1.1 Area and Power Recovery, section 4.3).
set setup_margin 20
set hold_margin  9

# Every port gets a buffer of its own, since most link ports would otherwise
# meet a partition pin directly and leave the port's load to the partition.
# The sign-off's electrical check asks for a buffer at every port, and the
# trial without the 672 that meet only partition pins failed it on 566.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------
# Arrivals are midway between early and late at the slow corner, from the
# core_clk pin. A partition's gate and sinks count its own delays behind its
# pin, and its enable is timed inside it.
estimate_parasitics -placement
set trunk [open $report_dir/4_cts_trunk.txt w]
puts $trunk [format "%-42s %8s %8s %8s %8s %12s" gate early late arrival sinks enable_slack]
dict for {iterm kind} $targets {
  set name [full_name $iterm]
  lassign [clock_edges $name] early late
  if {$kind eq "partition"} {
    set early [expr {$early + $partition_gate}]
    set late  [expr {$late + $partition_gate}]
    set sinks [expr {($early + $late) / 2.0 - $partition_gate + $partition_sinks}]
    set slack inside
  } else {
    set sinks [tree_latency [register_pins [[[$iterm getInst] findITerm GCLK] getNet]]]
    set slack [format %.1f [get_property [get_pins [string map {/CLK /ENA} $name]] slack_max]]
  }
  puts $trunk [format "%-42s %8.1f %8.1f %8.1f %8.1f %12s" $name $early $late [expr {($early + $late) / 2.0}] $sinks $slack]
}
puts $trunk [format "%-42s %8s %8s %8s %8.1f %12s" "ungated registers" - - - \
  [tree_latency [register_pins $ungated_net]] -]
close $trunk

report_clock_skew > $report_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/4_cts_hold.txt
report_worst_slack -max
report_worst_slack -min

write_def     $::env(OUT_DIR)/4_cts.def
write_verilog $::env(OUT_DIR)/4_cts.v
write_db      $::env(OUT_DIR)/4_cts.odb
