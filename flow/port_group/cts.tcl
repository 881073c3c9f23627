# ============================================================================
# cts.tcl
# Partition clock trees and post-tree timing repair
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/3_place.odb

set ::clock_tree_built 0
read_constraints $::env(SDC)
source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um, and the tree is routed on M4
# and M5 at about 19, so the estimate takes M5 to avoid an over-built tree.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every data port gets a buffer of its own, so that the top sees one known
# pin load and drive at each partition pin.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# Regional gate at the pin
# ----------------------------------------------------------------------------
# The gate takes core_clk straight from the pin, and the few ungated
# registers (reset synchronizers, busy flag, path resets) move to a buffer of
# their own. The top's trunk then reaches the gate with no tree of the
# partition in between.
set gate          u_core_clock_gate.u_icg
set delay_buffer  BUFx2_ASAP7_75t_L
set block         [ord::get_db_block]
set pin_net       [[$block findBTerm core_clk] getNet]

set ungated_pins {}
foreach iterm [$pin_net getITerms] {
  if {[[$iterm getInst] getName] ne $gate} {
    lappend ungated_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
}
set ungated_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $ungated_pins] \
  -buffer_name core_clk_ungated_buffer -net_name core_clk_ungated]
set ungated_driver [$block findInst [get_full_name $ungated_buffer]]
set ungated_net    [[$ungated_driver findITerm Y] getNet]
set gated_net      [[[$block findInst $gate] findITerm GCLK] getNet]
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# LVT buffers keep the insertion delay short. The slew aim is set below the
# typical-corner limit of 60 ps at clock pins, because the slow corner sees
# the tree with about 1.4 times the typical edge.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew    70
set clock_skew    30

clock_tree_synthesis \
  -clk_nets   [list [$gated_net getName] [$ungated_net getName] [[[$block findBTerm pg_clk] getNet] getName]] \
  -buf_list   $clock_buffers \
  -root_buf   BUFx12f_ASAP7_75t_L \
  -max_slew   $clock_slew \
  -max_skew   $clock_skew \
  -no_gate_clones

# ----------------------------------------------------------------------------
# Ungated branch delay
# ----------------------------------------------------------------------------
# The tree builder does not balance listed nets against each other, so the
# ungated branch gets delay buffers at its root until its registers see
# core_clk with the gated ones.

# Mean arrival at the slow corner over a branch's registers, midway between
# early and late
proc branch_latency {net} {
  set total 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
      with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
      if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin]"
      }
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  expr {$total / $count}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gated_latency [branch_latency $gated_net]
set pad 0
while {[branch_latency $ungated_net] < $gated_latency - 3.0} {
  lassign [[$ungated_driver findITerm Y] getAvgXY] found x y
  set padded [odb::dbNet_create $block core_clk_ungated_delayed$pad]
  foreach load [$ungated_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $padded
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] core_clk_ungated_delay$pad]
  [$inst findITerm A] connect $ungated_net
  [$inst findITerm Y] connect $padded
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set ungated_net    $padded
  set ungated_driver $inst
  detailed_placement
  estimate_parasitics -placement
  incr pad
  if {$pad > 30} {
    error "the ungated branch stays early after 30 delay buffers"
  }
}
puts [format "Ungated branch          %d delay buffers, %.1f ps against %.1f ps gated" \
  $pad [branch_latency $ungated_net] $gated_latency]

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The constraints count port delays from the mean arrival at the port
# registers, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Shift paths get hold repair here, although the functional constraints hold
# scan_en at 0, because sign-off times the shift mode with the same tree.
# scan_en itself is held constant in both modes, so it is left untimed, and
# freeing it also gives it a buffer tree in repair_design.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold buffers come from the kit's delay cells, which the platform's bar on
# the smallest sizes would otherwise leave out.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The hold margin covers the largest difference between the placement
# estimate and the sign-off extraction at FF on endpoints within 30 ps of
# the bar (7.1 ps, Release 1.1 Area and Power Recovery, section 4.3).
set setup_margin 20
set hold_margin  8

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
estimate_parasitics -placement
report_cts -out_file $report_dir/4_cts_tree.txt
report_clock_skew       > $report_dir/4_cts_skew.txt
report_clock_skew -hold >> $report_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/4_cts_hold.txt
report_worst_slack -max
report_worst_slack -min

write_def     $::env(OUT_DIR)/4_cts.def
write_verilog $::env(OUT_DIR)/4_cts.v
write_db      $::env(OUT_DIR)/4_cts.odb
