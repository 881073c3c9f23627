# ============================================================================
# kit.tcl
# ASAP7 libraries at the slow corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Timing views, one corner a session (SS by default)
# ----------------------------------------------------------------------------
# CORNERS (such as "SS FF") loads several corners at once for the stages that
# repair setup and hold together. Views and reports keep to one corner.
set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  set corner [lindex $corners 0]
}
foreach scene [expr {[llength $corners] > 1 ? $corners : [list $corner]}] {
  set scene_option [expr {[llength $corners] > 1 ? [list -corner $scene] : ""}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$scene_option $lib_dir/asap7sc7p5t_AO_${vt}_${scene}_nldm_211120.lib.gz
    read_liberty {*}$scene_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${scene}_nldm_220122.lib.gz
    read_liberty {*}$scene_option $lib_dir/asap7sc7p5t_OA_${vt}_${scene}_nldm_211120.lib.gz
    read_liberty {*}$scene_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_220123.lib
    read_liberty {*}$scene_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${scene}_nldm_211120.lib.gz
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR*}

# ----------------------------------------------------------------------------
# Memories and the hardened partition, top level only
# ----------------------------------------------------------------------------
# The SRAMs have one typical view, which serves every corner. The partition
# has a view per corner beside the slow one that BLOCK_LIB names.
set scenes [expr {[llength $corners] > 1 ? $corners : [list {}]}]
foreach macro [expr {[info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : ""}] {
  read_lef $platform/lef/$macro.lef
  foreach scene $scenes {
    read_liberty {*}[expr {$scene ne "" ? [list -corner $scene] : ""}] $lib_dir/$macro.lib
  }
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
  foreach scene $scenes {
    set view [dict get {SS slow TT typical FF fast} [expr {$scene ne "" ? $scene : $corner}]]
    read_liberty {*}[expr {$scene ne "" ? [list -corner $scene] : ""}] \
      [regsub {_slow\.lib$} $::env(BLOCK_LIB) _$view.lib]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A query in the constraints that matches nothing stops the stage, because a
# constraint that names a lost port or pin leaves its paths untimed.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach command $queries {
    rename $command strict_$command
    proc $command {args} [string map [list COMMAND $command] {
      set objects [strict_COMMAND {*}$args]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $objects
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $queries {
    rename $command {}
    rename strict_$command $command
  }
  if {$failed} {
    error $message
  }
}
