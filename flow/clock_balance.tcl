# ============================================================================
# clock_balance.tcl
# Inferred clock gates in the regional trees
# ============================================================================

# Delay cells for padding. A branch is padded with whole buffers of the first
# kind, and its last pad then takes the cell of the list that brings it
# nearest to its target.
set ::balance_pad_cell  BUFx2_ASAP7_75t_L
set ::balance_trim_cells {
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L  BUFx3_ASAP7_75t_L  BUFx4_ASAP7_75t_L  BUFx6f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R  BUFx3_ASAP7_75t_R  BUFx4_ASAP7_75t_R  BUFx6f_ASAP7_75t_R
  HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
}
set ::balance_tolerance  2.0
set ::balance_gate_index 0

proc balance_pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc balance_is_inferred_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_icg [$inst getName]]}
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register clock pins below a net, through buffers, inverters and inferred
# gates. A regional gate ends the walk.
proc balance_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[balance_is_inferred_gate $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [balance_pin_name $iterm]
      }
    }
  }
  return $pins
}

# Midway between early and late rising arrival at one corner
proc balance_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene $::corner -digits 3 [get_pins $pin_name]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches $pin_name"
  }
  expr {($early + $late) / 2.0}
}

# Mean over at most 300 sinks, evenly spaced in the list, to keep large
# branches quick. The caller renews the parasitics after a change of wires.
proc balance_mean {pins} {
  if {![llength $pins]} {
    error "a clock branch without sinks"
  }
  set step  [expr {max(1, [llength $pins] / 300)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set total [expr {$total + [balance_arrival [lindex $pins $index]]}]
    incr count
  }
  expr {$total / $count}
}

# ----------------------------------------------------------------------------
# Region split
# ----------------------------------------------------------------------------
# A regional net that drives inferred gates is split at its root into two
# buffers beside the driver, one for the gates and one for the other sinks.
# Each gets a tree of its own, so that the tree over the gates, which are
# few and far apart, does not delay the other sinks' tree, and each branch
# can be padded apart. Returns the two new nets, or an empty list when the
# net drives no inferred gate.
proc balance_split_region {net index} {
  set block  [ord::get_db_block]
  set direct {}
  set gates  {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[balance_is_inferred_gate [$iterm getInst]]} {
        lappend gates $iterm
      } else {
        lappend direct $iterm
      }
    }
  }
  if {![llength $gates] || ![llength $direct]} {
    return {}
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set outputs {}
  foreach name [list clock_direct_$index clock_gates_$index] loads [list $direct $gates] {
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend outputs $output
  }
  return $outputs
}

# Each inferred gate takes its clock through a buffer of its own beside it,
# so that the tree builder sees the gates as sinks of one kind, and a pad put
# in later between buffer and gate leaves the other branches as they are.
# The gate itself becomes the faster SLVT cell of twice the drive, because
# its delay adds to the whole region's insertion delay. Returns the count.
proc balance_feed_gates {nets} {
  set block [ord::get_db_block]
  set fed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      if {![balance_is_inferred_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [$inst getLocation] x y
      set name   clock_gate_feed_$fed
      set feed   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      $iterm disconnect
      [$feed findITerm A] connect $net
      [$feed findITerm Y] connect $output
      $iterm connect $output
      $feed setLocation $x $y
      $feed setPlacementStatus PLACED
      $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
      incr fed
    }
  }
  return $fed
}

# Output nets of every inferred gate below a list of nets
proc balance_gate_nets {nets} {
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[balance_is_inferred_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Small gated nets
# ----------------------------------------------------------------------------
# The tree builder can leave a gated net of a few registers with no buffer,
# which sign-off's clock check fails. Such a net gets one buffer beside the
# gate. Returns the count.
proc balance_small_nets {nets limit} {
  set block [ord::get_db_block]
  set added 0
  foreach net $nets {
    set gate ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffered 0
    foreach iterm $loads {
      if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$buffered || [llength $loads] > $limit || ![llength $loads]} continue
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    set name   clock_small_$added
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr added
  }
  if {$added} {
    detailed_placement
  }
  return $added
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# Moves the loads onto a new net behind a delay cell placed at (x, y), and
# returns the cell.
proc balance_add_pad {net loads name x y} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_pad_cell] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The cell of the trim list that brings the sinks nearest to the target
proc balance_trim {inst sinks target} {
  set best_cell  [[$inst getMaster] getName]
  set best_error [expr {abs([balance_mean $sinks] - $target)}]
  foreach cell $::balance_trim_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set trial [expr {abs([balance_mean $sinks] - $target)}]
    if {$trial < $best_error - 0.05} {
      set best_cell  $cell
      set best_error $trial
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_cell]
  return $best_error
}

# Pads the given loads of a net with whole delay cells while the sinks below
# them stay early of the target. A pad that overshoots by more than the
# branch was early goes again. The last pad, or the branch's own first
# buffer where it has none, then takes the cell of the trim list that fits
# best. Returns the number of pads and the final mean.
proc balance_pad {net loads sinks target name {first ""}} {
  set mean [balance_mean $sinks]
  set pads 0
  set last $first
  while {$mean < $target - $::balance_tolerance} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {[llength $loads] > 1} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
        }
      }
    }
    set pad [balance_add_pad $net $loads $name$pads $x $y]
    estimate_parasitics -placement
    set padded [balance_mean $sinks]
    if {$padded - $target > $target - $mean} {
      set output [[$pad findITerm Y] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set net  [[$pad findITerm Y] getNet]
    set last $pad
    set mean $padded
    incr pads
    if {$pads > 24} {
      error "$name stays early after 24 delay cells"
    }
  }
  if {$last ne "" && abs($mean - $target) > $::balance_tolerance} {
    balance_trim $last $sinks $target
    estimate_parasitics -placement
    set mean [balance_mean $sinks]
  }
  list $pads $mean
}

# ----------------------------------------------------------------------------
# Region balance
# ----------------------------------------------------------------------------
# The branches of a region are its direct sinks (behind the split buffer) and
# the sinks behind each inferred gate. Every branch is padded at its root to
# the latest one: the direct branch behind the split buffer, a gate at its
# clock pin. Returns the target, or the empty string for a region without
# inferred gates.
proc balance_region {net direct_net label} {
  set branches {}
  set split ""
  if {$direct_net ne ""} {
    set loads {}
    foreach iterm [$direct_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        set split [$iterm getInst]
      }
    }
    dict set branches direct [list $direct_net $loads [balance_sinks $direct_net] $label]
  }
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $split} continue
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[balance_is_inferred_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sinks [balance_sinks [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks]} {
          set index $::balance_gate_index
          incr ::balance_gate_index
          dict set branches gate$index [list $current [list $iterm] $sinks clock_inferred_$index]
        }
      }
    }
  }
  if {![llength [lsearch -all -glob [dict keys $branches] gate*]]} {
    return ""
  }

  # Legalizing a pad can move its neighbours, so the branches are read again
  # and padded in rounds until they meet.
  set padded 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {branch entry} $branches {
      dict set means $branch [balance_mean [lindex $entry 2]]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    if {$target - [tcl::mathfunc::min {*}[dict values $means]] <= 2 * $::balance_tolerance} break
    dict for {branch entry} $branches {
      lassign $entry branch_net loads sinks prefix
      if {[dict get $means $branch] >= $target - $::balance_tolerance} continue
      set branch_net [[lindex $loads 0] getNet]
    set first ""
    foreach iterm [$branch_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set first [$iterm getInst]
      }
    }
    lassign [balance_pad $branch_net $loads $sinks $target ${prefix}_r${round}_delay $first] pads mean
      incr padded $pads
    }
  }
  estimate_parasitics -placement
  set spread {}
  dict for {branch entry} $branches {
    lappend spread [balance_mean [lindex $entry 2]]
  }
  puts [format "Region %-24s %3d branches, %3d delay cells in %d rounds, target %.1f ps, branch means %.1f to %.1f ps" \
    $label [dict size $branches] $padded $round $target \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  return $target
}
