# ============================================================================
# scan_swap.tcl
# Replace plain flops by their scan twins
# ============================================================================

# The kit's DFFHQN and SDFH share D, CLK and QN, so the twin keeps every
# functional connection. SI stays open until the chains are stitched after
# global placement. Flops without a scan twin (the asynchronous-reset flops of
# the reset synchronizers) are left as they are and listed.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set unscanned   {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      lappend unscanned [list [$inst getName] $master_name]
    }
    continue
  }

  set name      [$inst getName]
  set location  [$inst getLocation]
  set nets      {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $twin setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Scan flops swapped in  $swapped"
puts "Flops left unscanned   [llength $unscanned]"
set report [open $::env(OUT_DIR)/scan_unscanned.txt w]
foreach entry $unscanned {
  puts $report [format "%-60s %s" {*}$entry]
}
close $report
