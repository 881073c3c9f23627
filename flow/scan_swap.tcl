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
# Test pins of the inferred clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test pin of each gate that it infers low. It moves to
# scan_en, as on the regional gates, so that shift holds every gate open. A
# tie cell left without loads goes.
set test_pins 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_icg [$inst getName]]} continue
  set test_pin [$inst findITerm SE]
  set tie_net  [$test_pin getNet]
  if {$tie_net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr test_pins
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Scan flops swapped in  $swapped"
puts "Gate test pins on scan_en $test_pins"
puts "Flops left unscanned   [llength $unscanned]"
set report [open $::env(OUT_DIR)/scan_unscanned.txt w]
foreach entry $unscanned {
  puts $report [format "%-60s %s" {*}$entry]
}
close $report
