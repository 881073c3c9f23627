# ============================================================================
# layout_picture.tcl
# Small PNG of a placed level
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Supply and signal wiring is left out, so that cells, macros, pins and
# blockages can be told apart at a small size. Cells under a pixel high are
# not drawn, which keeps the top's picture to its floorplan.
set hidden {
  "Layers/M1" "Layers/M2" "Layers/M6" "Layers/M7" "Layers/M8" "Layers/M9"
  "Layers/V1" "Layers/V2" "Layers/V3" "Layers/V4" "Layers/V5" "Layers/V6"
  "Layers/V7" "Layers/V8" "Nets/Signal" "Nets/Clock"
  "Misc/Instances/Names" "Misc/Instances/Pins"
}
if {[info exists ::env(PICTURE_HIDE)]} {
  lappend hidden {*}$::env(PICTURE_HIDE)
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
