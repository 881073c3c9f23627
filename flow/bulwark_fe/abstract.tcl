# ============================================================================
# abstract.tcl
# Top-level abstract LEF with the L outline
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FINAL_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $::env(FINAL_DIR)/bulwark_fe.lef
set full  $::env(FINAL_DIR)/bulwark_fe_box.lef

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The notch is the placement blockage in the die's northeast corner.
set notch_x ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {[$box xMin] / double($dbu)}]
    set notch_y [expr {[$box yMin] / double($dbu)}]
  }
}
if {$notch_x eq ""} {
  error "no notch blockage in the northeast corner of the die"
}
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The database's die is the bounding box, so the abstract is written with a
# full obstruction on every used layer, and each obstruction is then cut back
# to the L. The kit's technology has no overlap layer, so the L is carried by
# the obstructions alone, and the notch stays free for the PLL.
write_abstract_lef -bloat_occupied_layers $full

proc cut_notch {x1 y1 x2 y2 notch_x notch_y} {
  if {$x2 <= $notch_x || $y2 <= $notch_y} {
    return [list [list $x1 $y1 $x2 $y2]]
  }
  set pieces {}
  if {$y1 < $notch_y} {
    lappend pieces [list $x1 $y1 $x2 $notch_y]
  }
  if {$x1 < $notch_x} {
    lappend pieces [list $x1 [expr {max($y1, $notch_y)}] $notch_x $y2]
  }
  return $pieces
}

set source [open $full]
set target [open $lef w]
set in_obstruction 0
set cut 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set pieces [cut_notch $x1 $y1 $x2 $y2 $notch_x $notch_y]
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x1 $y1 $x2 $y2]} {
      incr cut
    }
    foreach piece $pieces {
      puts $target [format "%sRECT  %s %s %s %s ;" $indent {*}$piece]
    }
    continue
  }
  puts $target $line
}
close $source
close $target
file delete $full

if {$cut == 0} {
  error "no obstruction reached the notch, so the abstract was not cut to the L"
}
puts [format "Abstract %.3f x %.3f um, notch x > %.3f, y > %.3f um, %d obstructions cut" \
  $width $height $notch_x $notch_y $cut]
