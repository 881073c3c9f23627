# ============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and location
# ============================================================================

set block      [ord::get_db_block]
set chain_max  1000
set band_width 10.0
set dbu        [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops per clock domain
# ----------------------------------------------------------------------------
set domains  {}
set clock_of {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $clock_of $name]} continue
    dict set clock_of $name $clock
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
  }
  if {[llength $flops] > 0} {
    dict set domains $clock $flops
  }
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Every domain starts with one chain, and the rest go one at a time to the
# domain whose chains are longest. A level whose constraints fix the chains
# of each clock gives scan_chains as a dictionary of clock and count instead.
# The level's own chains take scan_in[0] upwards; at the top the higher ports
# belong to the partitions. Chains over the length limit are still stitched
# and reported, so that the floorplan check shows the miss.
set chains {}
dict for {clock flops} $domains {
  dict set chains $clock 1
  puts [format "Scan flops on %-10s %6d" $clock [llength $flops]]
}
if {[llength $scan_chains] > 1} {
  set chains      $scan_chains
  set chain_count [tcl::mathop::+ {*}[dict values $chains]]
  if {[lsort [dict keys $chains]] ne [lsort [dict keys $domains]]} {
    error "scan chains are given for [dict keys $chains], the design has [dict keys $domains]"
  }
} else {
  set chain_count $scan_chains
}
if {[dict size $chains] > $chain_count} {
  error "scan needs a chain for each of [dict size $chains] clock domains, the design has $chain_count"
}
proc longest_domain {} {
  upvar #0 chains chains domains domains
  set longest ""
  set length  0
  dict for {clock count} $chains {
    set average [expr {[llength [dict get $domains $clock]] / double($count)}]
    if {$average > $length} {
      set longest $clock
      set length  $average
    }
  }
  list $longest $length
}
for {set used [tcl::mathop::+ {*}[dict values $chains]]} {$used < $chain_count} {incr used} {
  dict incr chains [lindex [longest_domain] 0]
}
set longest [expr {int(ceil([lindex [longest_domain] 1]))}]
if {$longest > $chain_max} {
  puts "Warning: chains of $longest flops, over the limit of $chain_max, with $chain_count chains"
}

# A first synchronizer stage has a register of another clock in its fan-in
proc first_stage {inst clock} {
  upvar #0 clock_of clock_of
  foreach cell [get_fanin -to [get_pins "[$inst getName]/D"] -startpoints_only -only_cells] {
    set source [get_full_name $cell]
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A group is walked in columns of band_width, up and down in turn, and the
# walk of a domain is cut into chains of equal length.
proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_band {flops column} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set index [expr {$x / $column}]
    set along [expr {$index % 2 ? 100000000 - $y : $y}]
    lappend keyed [list [expr {$index * 100000000 + $along}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(OUT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %-50s %s" chain clock length first last]
set index 0

# Flops that share a clock net (a regional gate, or the clock itself) are
# walked as one group, and the groups follow one another from south to
# north, so that a chain crosses from one gate's tree to another's only at a
# group's end. Neighbours on two trees would see the skew between them as
# hold time on the scan path.
proc clock_groups {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [flop_center $inst] 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $net]
  }
  lmap entry [lsort -integer -index 0 $keyed] {dict get $groups [lindex $entry 1]}
}

dict for {clock flops} $domains {
  set walk {}
  foreach group [clock_groups $flops] {
    set walk [concat $walk [order_band $group [expr {int($band_width * $dbu)}]]]
  }

  set count [dict get $chains $clock]
  set total [llength $walk]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set order [lrange $walk $first $last]

    # A synchronizer's first stage must not drive the scan output, because
    # that path would leave the domain before the second stage.
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [first_stage [lindex $order $tail] $clock]} {
      incr tail -1
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set scan_in  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous $scan_in
    foreach inst $order {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Scan outputs come tied low from synthesis. Remove the tie and its
    # buffers, then drive the port from the last flop through a buffer.
    set port     [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set inputs {}
        foreach other [$driver getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend inputs [$other getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach net $inputs {
          if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set tie [[lindex [$net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
          }
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [flop_center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report [format "%-6d %-10s %6d  %-50s %s" $index $clock [llength $order] \
      [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
    incr index
  }
}
close $report
puts "Scan chains stitched   $index"
