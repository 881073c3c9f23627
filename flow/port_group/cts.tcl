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
# Inferred gates
# ----------------------------------------------------------------------------
# In each region the sinks that are not inferred gates move behind a buffer of
# their own, and every gate's output net is built, so that each branch can be
# padded after the tree.
source $::env(FLOW_DIR)/clock_balance.tcl
set pg_clk_net [[$block findBTerm pg_clk] getNet]
set regions    {}
set tree_nets [list $ungated_net]
foreach region_net [list $gated_net $pg_clk_net] label {core_clk_region pg_clk_region} index {0 1} {
  set split [balance_split_region $region_net $index]
  if {[llength $split]} {
    dict set regions $label [list $region_net [lindex $split 0]]
    lappend tree_nets {*}$split
  } else {
    lappend tree_nets $region_net
  }
}
puts "Gate feed buffers       [balance_feed_gates [list $gated_net $pg_clk_net]]"
set gate_nets [balance_gate_nets [list $gated_net $pg_clk_net]]
lappend tree_nets {*}$gate_nets
detailed_placement
puts "Inferred gates          [llength $gate_nets]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# SLVT buffers keep the insertion delay short, since the inferred gates add
# a second tree below the first. The slew aim is set below the
# typical-corner limit of 60 ps at clock pins, because the slow corner sees
# the tree with about 1.4 times the typical edge.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_slew    70
set clock_skew    30

clock_tree_synthesis \
  -clk_nets   [lmap net $tree_nets {$net getName}] \
  -buf_list   $clock_buffers \
  -root_buf   BUFx12f_ASAP7_75t_SL \
  -max_slew   $clock_slew \
  -max_skew   $clock_skew \
  -no_gate_clones

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder does not balance listed nets against each other. Small
# gated nets get a buffer, each region's branches are padded to its latest
# one, and the ungated branch is padded to the core_clk region.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Small gated nets        [balance_small_nets $gate_nets 10] buffers"
set region_target {}
dict for {label entry} $regions {
  dict set region_target $label [balance_region {*}$entry $label]
}

set ungated_loads {}
foreach iterm [$ungated_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ungated_loads $iterm
  }
}
set gated_latency [dict get $region_target core_clk_region]
if {$gated_latency eq ""} {
  estimate_parasitics -placement
  set gated_latency [balance_mean [balance_sinks $gated_net]]
}
estimate_parasitics -placement
lassign [balance_pad $ungated_net $ungated_loads [balance_sinks $ungated_net] $gated_latency \
  core_clk_ungated_delay] pad ungated_latency
puts [format "Ungated branch          %d delay buffers, %.1f ps against %.1f ps gated" \
  $pad $ungated_latency $gated_latency]
detailed_placement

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
