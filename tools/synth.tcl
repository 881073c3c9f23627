# ============================================================================
# synth.tcl
# gatesyn script for both levels, ASAP7 slow corner
# ============================================================================

set option [dict merge {macro_libs "" block "" block_lib "" threads 4} $argv]
set top    [dict get $option top]
set out    [dict get $option out]
set block  [dict get $option block]

file mkdir $out
set_thread_count [dict get $option threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Macros and the hardened block go last, since the first library sets the units
foreach lib [concat [dict get $option libs] [dict get $option macro_libs] [dict get $option block_lib]] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Flops are limited to DFFHQNx1 to x3 because the floorplan step swaps each one
# for the SDFH cell of the same size. Asynchronous reset flops come only from
# the wrappers that instantiate them, and the inferred clock gates only from
# ICGx1 in RVT, the cell of the regional gates.
set_dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*
  SDF*  DFFHQx4*  DFFLQ*  DHL*  DLL*  DFFASRHQN*
  ICGx1_ASAP7_75t_L  ICGx1_ASAP7_75t_SL  ICGx2*  ICGx3*  ICGx4*  ICGx5*  ICGx6*  ICGx8*
}

# Paths between registers get 5% on top of the constraints' derate, as room
# for what placement and the clock tree take from the estimate
set_layout_estimate -figures {derate 0.05}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set include_dirs {}
set list_file [open [dict get $option files]]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
    lappend include_dirs $dir
  } else {
    lappend sources $line
  }
}
close $list_file

set read_options {}
foreach dir $include_dirs {
  lappend read_options -include $dir
}
if {$block ne "" && [dict get $option block_lib] eq ""} {
  lappend read_options -blackbox $block
}
read_rtl -top $top {*}$read_options $sources

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and polarity so that the equivalence and RTL
# checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff [dict get $option sdc]

# An instantiated clock gate whose enable folds to a constant would be removed
set icg_cells [get_cells -quiet -hierarchical *u_icg]
if {[llength $icg_cells]} {
  set_dont_touch $icg_cells
}

# ----------------------------------------------------------------------------
# Register clock gates
# ----------------------------------------------------------------------------
# Every group of at least four flops on one load enable and one clock gets a
# gate of its own, however wide, and the clock-tree stage builds the tree
# behind it. Four is the fewest flops whose multiplexers outweigh the gate and
# the buffer that a small gated net needs.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 1024

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The hints tell the equivalence checker which gate stands for which enable
synthesize -stages $out/stages
write_hints $out/hints

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/synth.v
file copy -force [dict get $option sdc] $out/synth.sdc

report_results          > $out/results.txt
report_estimate         > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks           > $out/worst_path.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check       > $out/self_check.txt

# Cell counts by kind and threshold voltage
set total       0
set flops       0
set clock_gates 0
set inferred_gates 0
set macros      0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $kind -> vt]} {
    incr macros
    continue
  }
  incr total
  incr by_vt($vt)
  if {[regexp {^(DFF|SDF)} $kind]} {
    incr flops
  } elseif {[regexp {^ICG} $kind]} {
    incr clock_gates
    if {![string match *u_icg [get_name $cell]]} {
      incr inferred_gates
    }
  }
}

set counts [open $out/counts.txt w]
puts $counts [format "%-22s %s" design $top]
puts $counts [format "%-22s %d" cells $total]
puts $counts [format "%-22s %d" flops $flops]
puts $counts [format "%-22s %d" clock_gates $clock_gates]
puts $counts [format "%-22s %d" inferred_gates $inferred_gates]
puts $counts [format "%-22s %d" macros_and_blocks $macros]
foreach vt {LVT RVT SLVT} tag {L R SL} {
  set share [expr {$total ? 100.0 * $by_vt($tag) / $total : 0.0}]
  puts $counts [format "%-22s %-8d %5.1f%%" cells_$vt $by_vt($tag) $share]
}
close $counts
