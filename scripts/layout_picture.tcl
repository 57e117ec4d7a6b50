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

# The viewer draws cells only at fine resolutions and no wider than
# 7,200 pixels, so a wide die is drawn in strips that the Makefile joins.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]
set strips [expr {int(ceil($width / $::env(PICTURE_RESOLUTION) / 7000.0))}]
set strip_width [expr {$width / $strips}]
for {set strip 0} {$strip < $strips} {incr strip} {
  set x1 [expr {$strip * $strip_width}]
  save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) \
    -area [list $x1 0 [expr {$x1 + $strip_width}] $height] \
    [file rootname $::env(PICTURE_PNG)]_$strip.png
}
