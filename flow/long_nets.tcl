# ----------------------------------------------------------------------
# long_nets.tcl  Upper routing layers for long nets
# ----------------------------------------------------------------------

# A net whose pins span more than a threshold keeps to the layers given
# for it, and the buffers that repairs put on it later keep them too.
# Each stage that repairs or routes sets the ranges again on its own nets
# rather than rely on the saved database to keep them.
if {![info exists long_net_layers]} {
  set long_net_layers {}
}
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::micron)}
}

if {$long_net_layers ne {}} {
  set thresholds [lsort -real -decreasing -stride 2 -index 0 $long_net_layers]
  set counts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set span [net_span $net]
    foreach {length layers} $thresholds {
      if {$span > $length} {
        set_net_routing -layers $layers [get_nets [$net getName]]
        dict incr counts $layers
        break
      }
    }
  }
  puts "Long nets by layers: $counts"
}
