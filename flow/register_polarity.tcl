# ============================================================================
# register_polarity.tcl
# Registers stored inverted where that saves inverters
# ============================================================================

# The kit's flops have only an inverted output, so a register whose readers
# need its true value drives an inverter. Storing such a register inverted
# turns its output into the true value: the inverters behind it go, and its
# data input takes the complement, from an inverter that is already there,
# from the complement twin of a gate that drives it alone, or from a new
# inverter. A register is flipped only where that removes more cells than it
# adds. Asynchronous-reset flops, registers that drive a port directly and
# the registers that the level lists in polarity_keep (both sides of every
# clock-domain crossing) keep their polarity.
set block    [ord::get_db_block]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

# Gates and their complement twins with the same pins. The twin is the
# smallest size outside the platform's bar on small cells, or the one size
# that the kit has, which serves here because the gate drives one data pin.
set twins {
  AND2 NAND2x1      NAND2 AND2x2     OR2 NOR2x1        NOR2 OR2x2
  AND3 NAND3x1      NAND3 AND3x1     OR3 NOR3x1        NOR3 OR3x1
  AND4 NAND4xp75    NAND4 AND4x1     OR4 NOR4xp75      NOR4 OR4x1
  AO21 AOI21x1      AOI21 AO21x1     OA21 OAI21x1      OAI21 OA21x2
  AO22 AOI22x1      AOI22 AO22x1     OA22 OAI22x1      OAI22 OA22x2
  AO211 AOI211x1    AOI211 AO211x2   OA211 OAI211xp5   OAI211 OA211x2
  AO221 AOI221x1    AOI221 AO221x1   OA221 OAI221xp5   OAI221 OA221x2
  AO222 AOI222xp33  AOI222 AO222x2   OA222 OAI222xp33  OAI222 OA222x2
  AO31 AOI31xp67    AOI31 AO31x2     OA31 OAI31xp67    OAI31 OA31x2
  AO32 AOI32xp33    AOI32 AO32x1     AO33 AOI33xp33    AOI33 AO33x2
  OA33 OAI33xp33    OAI33 OA33x2     AO322 AOI322xp5   AOI322 AO322x2
  AO331 AOI331xp33  AOI331 AO331x1   OA331 OAI331xp33  OAI331 OA331x1
  AO332 AOI332xp33  AOI332 AO332x1   OA332 OAI332xp33  OAI332 OA332x1
  AO333 AOI333xp33  AOI333 AO333x1   OA333 OAI333xp33  OAI333 OA333x1
  XOR2 XNOR2x1      XNOR2 XOR2x1     MAJ MAJIxp5       MAJI MAJx2
  BUF INVx1
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc twin_master {inst} {
  upvar #0 twins twins
  if {![regexp {^([A-Z0-9]+?)(x|xp)[0-9p]+f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind size vt]} {
    return NULL
  }
  if {![dict exists $twins $kind]} {
    return NULL
  }
  [ord::get_db] findMaster [dict get $twins $kind]_ASAP7_75t_$vt
}

# How a register's data pin gets the complement, and the cells that saves:
# the input of an inverter that drives it (which goes if it drives nothing
# else), the twin of a gate that drives it alone, or a new inverter.
proc data_complement {flop} {
  set data   [[$flop findITerm D] getNet]
  set driver [net_driver $data]
  set alone  [expr {[llength [net_loads $data]] == 1 && [llength [$data getBTerms]] == 0}]
  if {$driver ne "NULL"} {
    set source [$driver getInst]
    if {[is_inverter $source]} {
      return [list [expr {$alone ? 1 : 0}] inverter]
    }
    if {$alone && [twin_master $source] ne "NULL"} {
      return {0 twin}
    }
  }
  return {-1 new}
}

# Change in cell count if the register were flipped, or "" where it can't be
proc flip_gain {flop} {
  upvar #0 polarity_keep_links polarity_keep_links
  set data [[$flop findITerm D] getNet]
  set out  [[$flop findITerm QN] getNet]
  if {$data eq "NULL" || $out eq "NULL" || $data eq $out || [llength [$out getBTerms]] > 0} {
    return ""
  }

  set driver [net_driver $data]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [[[$driver getInst] findITerm A] getNet] eq $out} {
    return ""
  }

  # Where polarity_keep_links is set, an inverter from another flop is kept
  # as the only delay on that link, because hold repair would put a larger
  # buffer in its place
  if {$polarity_keep_links && $driver ne "NULL" && [is_inverter [$driver getInst]]} {
    set source [net_driver [[[$driver getInst] findITerm A] getNet]]
    if {$source ne "NULL" && [[$source getMTerm] getName] eq "QN"} {
      return ""
    }
  }

  set gain   [lindex [data_complement $flop] 0]
  set ports  0
  set others 0
  foreach load [net_loads $out] {
    set reader [$load getInst]
    if {$reader ne $flop && [is_inverter $reader]} {
      incr gain
      incr ports [llength [[[$reader findITerm Y] getNet] getBTerms]]
    } else {
      incr others
    }
  }
  if {$ports > 1} {
    return ""
  }
  expr {$others > 0 ? $gain - 1 : $gain}
}

# Moves every pin of net from onto net to, and removes from
proc merge_nets {from to} {
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
  odb::dbNet_destroy $from
}

proc new_inverter {input} {
  upvar #0 block block inverter inverter added added
  set inst [odb::dbInst_create $block $inverter polarity_inverter_$added]
  set net  [odb::dbNet_create $block polarity_net_$added]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  incr added
  return $net
}

# A flipped register takes _inverted after its base name, before any bit
# index and the suffix that synthesis adds, so that no check pairs it with
# the true value of the RTL's register of the old name.
proc inverted_name {name} {
  set suffix ""
  set at [string first {$_} $name]
  if {$at >= 0} {
    set suffix [string range $name $at end]
    set name   [string range $name 0 [expr {$at - 1}]]
  }
  regexp {^(.*?)((\\\[[0-9]+\\\])*)$} $name -> base index
  return ${base}_inverted$index$suffix
}

proc flip {flop} {
  upvar #0 removed removed swapped swapped
  $flop rename [inverted_name [$flop getName]]
  set data [[$flop findITerm D] getNet]
  set out  [[$flop findITerm QN] getNet]

  # Data side
  set driver [net_driver $data]
  set method [lindex [data_complement $flop] 1]
  if {$method eq "inverter"} {
    set source [$driver getInst]
    set input  [[$source findITerm A] getNet]
    [$flop findITerm D] disconnect
    if {[llength [net_loads $data]] == 0} {
      odb::dbInst_destroy $source
      odb::dbNet_destroy $data
      incr removed
    }
    [$flop findITerm D] connect $input
  } elseif {$method eq "twin" && [[$driver getInst] swapMaster [twin_master [$driver getInst]]]} {
    incr swapped
  } else {
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [new_inverter $data]
  }

  # Output side
  set others {}
  foreach load [net_loads $out] {
    set reader [$load getInst]
    if {$reader ne $flop && [is_inverter $reader]} {
      set inverted [[$reader findITerm Y] getNet]
      odb::dbInst_destroy $reader
      if {[llength [$inverted getBTerms]] > 0} {
        merge_nets $out $inverted
        set out $inverted
      } else {
        merge_nets $inverted $out
      }
      incr removed
    } else {
      lappend others $load
    }
  }
  if {[llength $others] > 0} {
    set complement [new_inverter $out]
    foreach load $others {
      $load disconnect
      $load connect $complement
    }
  }
}

# ----------------------------------------------------------------------------
# Flip in passes until no register gains
# ----------------------------------------------------------------------------
set removed 0
set added   0
set swapped 0
set flipped {}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  if {[llength [lmap pattern $polarity_keep {if {![string match $pattern $name]} continue; set pattern}]] > 0} continue
  lappend candidates $inst
}

for {set pass 1} {$pass <= 4} {incr pass} {
  set count 0
  foreach flop $candidates {
    if {[dict exists $flipped [$flop getName]]} continue
    set gain [flip_gain $flop]
    if {$gain eq "" || $gain <= 0} continue
    flip $flop
    dict set flipped [$flop getName] 1
    incr count
  }
  puts [format "Polarity pass %d        %6d registers flipped" $pass $count]
  if {$count == 0} break
}

puts [format "Registers stored inverted %6d of %d" [dict size $flipped] [llength $candidates]]
puts [format "Inverters removed      %6d" $removed]
puts [format "Inverters added        %6d" $added]
puts [format "Gates swapped to twin  %6d" $swapped]

set report [open $::env(OUT_DIR)/inverted_registers.txt w]
foreach name [lsort [dict keys $flipped]] {
  puts $report $name
}
close $report
