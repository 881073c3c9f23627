# ============================================================================
# abstract.tcl
# Top-level abstract LEF with the L outline
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FINAL_DIR)/6_final.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $::env(FINAL_DIR)/bulwark_fe.lef
set full  $::env(FINAL_DIR)/bulwark_fe_box.lef

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The free notch is the routing obstruction in the die's northeast corner,
# not the placement blockage. The router and the rails of the last rows use
# the 0.1 um band between the two, so the abstract covers that band.
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend notch [list [$box xMin] [$box yMin]]
  }
}
set notch [lsort -unique $notch]
if {[llength $notch] != 1} {
  error "expected one routing obstruction corner in the northeast of the die, found [llength $notch]"
}
lassign [lindex $notch 0] notch_x notch_y

# ----------------------------------------------------------------------------
# Supply pins at the bumps
# ----------------------------------------------------------------------------
# A bump's source points lie along one M9 strap of its rail. Each run of
# points becomes one pin rectangle, as wide as the strap under it.
set source [open $::env(BUMPS)]
set points [dict create]
foreach line [split [read $source] \n] {
  if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> rail entries]} continue
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $entries] {
    if {$layer ne "M9"} {
      error "bump point of $rail on $layer, not M9"
    }
    dict lappend points $rail [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $source

set pads [dict create]
foreach rail {VDD VSS} {
  if {![dict exists $points $rail]} {
    error "no bump points of $rail in $::env(BUMPS)"
  }
  set straps {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Points of one strap, bottom to top, split where the pitch breaks
  set columns [dict create]
  foreach point [lsort -integer -index 1 [dict get $points $rail]] {
    dict lappend columns [lindex $point 0] [lindex $point 1]
  }
  dict for {x ys} $columns {
    set strap {}
    foreach box $straps {
      lassign $box x1 y1 x2 y2
      if {$x1 < $x && $x < $x2 && $y1 <= [lindex $ys 0] && [lindex $ys end] <= $y2} {
        set strap $box
      }
    }
    if {$strap eq ""} {
      error "bump points of $rail at x [um $x] lie on no M9 strap of $rail"
    }
    lassign $strap x1 y1 x2 y2
    set half [expr {($x2 - $x1) / 2}]
    set runs [list [list [lindex $ys 0]]]
    foreach y [lrange $ys 1 end] {
      if {$y - [lindex $runs end end] > 4 * $half} {
        lappend runs [list $y]
      } else {
        lset runs end [concat [lindex $runs end] $y]
      }
    }
    foreach run $runs {
      set bottom [expr {max($y1, [lindex $run 0] - $half)}]
      set top    [expr {min($y2, [lindex $run end] + $half)}]
      dict lappend pads $rail [list $x1 $bottom $x2 $top]
    }
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# The L as two rectangles, and on M9 the L less the supply pins, so that
# the bumps reach the pins from above.
proc subtract {rects hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set result {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend result $rect
      continue
    }
    if {$y1 < $hy1} { lappend result [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend result [list $x1 $hy2 $x2 $y2] }
    set low  [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$x1 < $hx1} { lappend result [list $x1 $low $hx1 $high] }
    if {$hx2 < $x2} { lappend result [list $hx2 $low $x2 $high] }
  }
  return $result
}

set outline [list \
  [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
  [list [$die xMin] $notch_y $notch_x [$die yMax]]]
set m9_obstruction $outline
foreach rail {VDD VSS} {
  foreach pad [dict get $pads $rail] {
    set m9_obstruction [subtract $m9_obstruction $pad]
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The kit's technology has no overlap layer, so SIZE stays the bounding box
# and the L is carried by the obstructions. The writer gives the signal pins
# and the occupied layers. Its supply pins and obstructions are replaced.
write_abstract_lef -bloat_occupied_layers $full
set source [open $full]
set lines  [split [read $source] \n]
close $source
file delete $full

set occupied {}
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend occupied $layer
  }
}

# A cut layer is obstructed where the metal above it is occupied
set obstructed {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name in $occupied} {
    lappend obstructed $name
  } elseif {[$layer getType] eq "CUT" && [$layer getUpperLayer] ne "NULL"
            && [[$layer getUpperLayer] getName] in $occupied} {
    lappend obstructed $name
  }
}
if {"M9" ni $obstructed} {
  error "the writer found no geometry on M9, so the supply pins have no layer"
}

proc rect_line {indent rect} {
  return [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $rect {um $value}]]
}

# Every port of a supply pin is dropped, and the pads go in at its first
set target [open $lef w]
set skip 0
set rail ""
set written 0
foreach line $lines {
  if {$skip} {
    if {[regexp {^\s*END\s*$} $line]} {
      set skip 0
    }
    continue
  }
  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> rail]} {
    set written 0
  } elseif {$rail ne "" && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
    set rail ""
  }
  if {$rail ne "" && [regexp {^\s*PORT\s*$} $line]} {
    if {!$written} {
      puts $target "    PORT"
      puts $target "      LAYER M9 ;"
      foreach pad [lsort -integer -index 1 [lsort -integer -index 0 [dict get $pads $rail]]] {
        puts $target [rect_line "        " $pad]
      }
      puts $target "    END"
      set written 1
    }
    set skip 1
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    puts $target "  OBS"
    foreach name $obstructed {
      puts $target "    LAYER $name ;"
      foreach rect [expr {$name eq "M9" ? $m9_obstruction : $outline}] {
        puts $target [rect_line "     " $rect]
      }
    }
    puts $target "  END"
    set skip 1
    continue
  }
  puts $target $line
}
close $target

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts [format "Abstract       %s x %s um, notch x > %s, y > %s um" \
  [um [$die xMax]] [um [$die yMax]] [um $notch_x] [um $notch_y]]
foreach rail {VDD VSS} {
  puts [format "Supply pins    %s  %d on M9" $rail [llength [dict get $pads $rail]]]
}
puts "Obstructions   $obstructed"
puts [format "M9 obstruction %d rectangles" [llength $m9_obstruction]]
