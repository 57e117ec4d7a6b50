# ----------------------------------------------------------------------
# layout_picture.tcl  Picture of a placed level for the documents
# ----------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options -display_option [list Layers/$layer false]
}

save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
