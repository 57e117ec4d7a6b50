# ----------------------------------------------------------------------
# check_layout.tcl  Final layout against threshold, row and keep-out targets
# ----------------------------------------------------------------------

set level $::env(FLOW_LEVEL)
set layout $::env(FLOW_DEF)
if {![file readable $layout]} {
  puts "FAIL check_layout/$level: no layout $layout"
  exit 1
}
source $::env(FLOW_SETTINGS)
foreach lef $::env(FLOW_LEFS) {
  if {![file readable $lef]} {
    puts "FAIL check_layout/$level: no abstract $lef"
    exit 1
  }
  read_lef $lef
}
read_def $layout

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc judge {item title faults} {
  if {$faults eq {}} {
    puts "PASS check_layout/$::level/$item: $title"
    incr ::passed
  } else {
    puts "FAIL check_layout/$::level/$item: $title: [llength $faults] faults, first [join [lrange $faults 0 4] {; }]"
    incr ::failed
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1}
}

# Kinds of instance: macro, tap, fill (fill and decap) or cell
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    return tap
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  return cell
}

# ----------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------

# Logic cells only. The kit's SLVT cells end in _SL.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[kind $inst] eq "cell"} {
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
set slvt_limit $::env(CHECK_SLVT_LIMIT)
set faults {}
if {$cells == 0} {
  lappend faults "no logic cells"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "SLVT %d of %d logic cells, %.1f%%" $slvt $cells $share]
  if {$share > $slvt_limit} {
    lappend faults [format %.1f%% $share]
  }
}
judge slvt "SLVT at most $slvt_limit% of logic cells" $faults

# ----------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------

if {$level eq "pe_slice"} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[kind $inst] ne "fill"} {
      set master [$inst getMaster]
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  puts [format "utilization %.2f%% of the core" $utilization]
  set faults {}
  if {$utilization > $utilization_limit} {
    lappend faults [format %.2f%% $utilization]
  }
  judge utilization "cells, taps and memories at most $utilization_limit% of the core" $faults
}

# ----------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------

if {$level eq "pe_top"} {
  set channel_limit $::env(CHECK_CHANNEL_LIMIT)
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
  set faults {}
  if {[llength $slices] != $slice_count} {
    lappend faults "[llength $slices] slices"
  }
  set widest 0.0
  set previous {}
  foreach inst $slices {
    if {$previous ne {}} {
      set channel [expr {([[$inst getBBox] xMin] - [[$previous getBBox] xMax]) / $micron}]
      set widest [expr {max($widest, $channel)}]
      if {$channel > $channel_limit || $channel < 0} {
        lappend faults [format "%.3f um between %s and %s" $channel [$previous getName] [$inst getName]]
      }
    }
    set previous $inst
  }
  puts [format "widest channel %.3f um" $widest]
  judge channels "channels between slices at most $channel_limit um" $faults
}

# ----------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------

# Centred at two thirds of the width with its top edge at mid-height
if {$level eq "pe_top"} {
  set die [$block getDieArea]
  set half [expr {$monitor_size / 2.0 * $micron}]
  set centre_x [expr {[$die xMin] + [$die dx] * 2.0 / 3.0}]
  set centre_y [expr {[$die yMin] + [$die dy] / 2.0 - $half}]
  set keep_x0 [expr {round($centre_x - $half)}]
  set keep_y0 [expr {round($centre_y - $half)}]
  set keep_x1 [expr {round($centre_x + $half)}]
  set keep_y1 [expr {round($centre_y + $half)}]
  puts [format "monitor keep-out x %.3f to %.3f, y %.3f to %.3f um" \
    [expr {$keep_x0 / $micron}] [expr {$keep_x1 / $micron}] [expr {$keep_y0 / $micron}] [expr {$keep_y1 / $micron}]]
  set highest [[$tech findLayer [lindex $monitor_layers end]] getRoutingLevel]

  set faults {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      lappend faults "[$inst getName] placed in it"
    }
  }
  judge monitor_cells "no instance in the monitor keep-out" $faults

  # Supply wires and vias
  proc low_layer {layer} {
    expr {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $::highest}
  }
  set faults {}
  set supply_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        incr supply_shapes
        if {![overlaps $sbox $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$sbox getTechLayer]]
        }
        foreach layer $layers {
          if {[low_layer $layer]} {
            lappend faults "[$net getName] on [$layer getName] at [format {%.3f %.3f} [expr {[$sbox xMin] / $micron}] [expr {[$sbox yMin] / $micron}]]"
            break
          }
        }
      }
    }
  }

  # Signal wires and vias, read from the nets section of the layout. A
  # point is ( x y [extension] ), where * repeats the last coordinate.
  set file [open $layout]
  set in_nets 0
  set net ""
  set routes 0
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    regexp {^\s*- (\S+)} $line -> net
    if {![regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(.*)$} $line -> layer_name rest]} {
      continue
    }
    incr routes
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      lappend faults "$net on unknown layer $layer_name"
      continue
    }
    set half_width [expr {[$layer getWidth] / 2}]
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $rest]
    set last {}
    set index 0
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -start $index $tokens ")"]
        lassign [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]] x y
        if {$last ne {}} {
          if {$x eq "*"} { set x [lindex $last 0] }
          if {$y eq "*"} { set y [lindex $last 1] }
        }
        set point [list $x $y]
        if {$last ne {} && [low_layer $layer]} {
          set x0 [expr {min($x, [lindex $last 0]) - $half_width}]
          set y0 [expr {min($y, [lindex $last 1]) - $half_width}]
          set x1 [expr {max($x, [lindex $last 0]) + $half_width}]
          set y1 [expr {max($y, [lindex $last 1]) + $half_width}]
          if {$x0 < $keep_x1 && $keep_x0 < $x1 && $y0 < $keep_y1 && $keep_y0 < $y1} {
            lappend faults "$net on $layer_name at [format {%.3f %.3f} [expr {$x / $micron}] [expr {$y / $micron}]]"
          }
        }
        set last $point
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx0 dy0 dx1 dy1
        lassign $last x y
        if {[low_layer $layer] && $x + $dx0 < $keep_x1 && $keep_x0 < $x + $dx1 && $y + $dy0 < $keep_y1 && $keep_y0 < $y + $dy1} {
          lappend faults "$net patch on $layer_name at [format {%.3f %.3f} [expr {$x / $micron}] [expr {$y / $micron}]]"
        }
        set index [expr {$index + 7}]
      } elseif {$token in {+ ;}} {
        break
      } elseif {$token in {VIRTUAL TAPER TAPERRULE STYLE MASK N S E W FN FS FE FW} || [string is integer $token]} {
        incr index
      } else {
        # A via at the last point
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          set via [$tech findVia $token]
        }
        if {$via eq "NULL"} {
          lappend faults "$net has unknown via $token"
        } elseif {$last ne {}} {
          lassign $last x y
          foreach box [$via getBoxes] {
            if {[low_layer [$box getTechLayer]] && [overlaps $box [expr {$keep_x0 - $x}] [expr {$keep_y0 - $y}] [expr {$keep_x1 - $x}] [expr {$keep_y1 - $y}]]} {
              lappend faults "$net via $token at [format {%.3f %.3f} [expr {$x / $micron}] [expr {$y / $micron}]]"
              break
            }
          }
        }
        incr index
      }
    }
  }
  close $file
  if {!$in_nets} {
    lappend faults "no nets section in $layout"
  }
  if {$supply_shapes == 0} {
    lappend faults "no supply wires in $layout"
  }

  # A placed layout has no signal wires yet, and a routed one must.
  puts "$supply_shapes supply shapes and $routes signal routes read"
  if {$::env(CHECK_ROUTED) && $routes == 0} {
    lappend faults "no signal wires in $layout"
  }
  judge monitor_wires "no wire or via on M1 to [lindex $monitor_layers end] in the monitor keep-out" $faults
}

puts "check_layout $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
