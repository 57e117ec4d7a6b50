# ----------------------------------------------------------------------
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

set level $::env(FLOW_LEVEL)
source $::env(FLOW_SETTINGS)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0
set open   0

# Misses that signoff/pending lists, under check_floorplan/LEVEL/ITEM
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(check_floorplan/\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

proc judge {item title faults} {
  set key check_floorplan/$::level/$item
  set listed [dict exists $::pending $key]
  if {$faults eq {} && !$listed} {
    puts "PASS $item: $title"
    incr ::passed
  } elseif {$faults eq {}} {
    puts "FAIL $item: $title passes, but signoff/pending still lists $key"
    incr ::failed
  } else {
    set summary "[llength $faults] faults, first [join [lrange $faults 0 4] {; }]"
    if {$listed} {
      puts "OPEN $item: $title: $summary (pending: [dict get $::pending $key])"
      incr ::open
    } else {
      puts "FAIL $item: $title: $summary"
      incr ::failed
    }
  }
}

proc um {dbu} {
  format %.3f [expr {$dbu / $::micron}]
}

proc on_grid {dbu step {offset 0}} {
  set steps [expr {($dbu / $::micron - $offset) / $step}]
  expr {abs($steps - round($steps)) < 1e-6}
}

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.2f%% of the core" $utilization]
if {[info exists utilization_limit]} {
  set faults {}
  if {$utilization > $utilization_limit} {
    lappend faults [format %.2f%% $utilization]
  }
  judge utilization "at most $utilization_limit%" $faults
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set limits [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> top_layer
close $limits
set faults {}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set highest [lindex [split $range -] end]
  if {[layer_level $highest] > [layer_level $top_layer]} {
    lappend faults "$name reach $highest"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $top_layer]} {
        lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Signal wires, read from the nets section of the layout
set layout [open $::env(FLOW_DEF)]
set in_nets 0
while {[gets $layout line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(M[0-9]+|Pad)} $line -> layer]} {
    if {[layer_level $layer] > [layer_level $top_layer]} {
      lappend faults "wire on $layer: [string trim $line]"
    }
  }
}
close $layout
judge layers "signals at or below $top_layer" $faults

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set allowed [expr {$level eq "pe_slice" ? {R0 MY MX} : {R0}}]
set grid [expr {[$tech getManufacturingGrid] / $micron}]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $allowed} {
    lappend faults "[$inst getName] orientation [$inst getOrient]"
  }
  if {![on_grid [$box xMin] $grid] || ![on_grid [$box yMin] $grid]} {
    lappend faults "[$inst getName] off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] not fixed"
  }
}
judge macros "orientation, grid and place of the macros" $faults

set faults {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] < [$second getName] && [boxes_overlap [$first getBBox] [$second getBBox]]} {
      lappend faults "[$first getName] on [$second getName]"
    }
  }
}
judge overlaps "macros apart" $faults

# The memories' pins are all on one edge: west in R0 and MX, east in MY.
# That edge must face a channel of at least two halos.
if {$level eq "pe_slice"} {
  set room [expr {round(2 * $macro_halo * $micron)}]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set facing [odb::Rect new [$box xMax] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
    } else {
      set facing [odb::Rect new [expr {[$box xMin] - $room}] [$box yMin] [$box xMin] [$box yMax]]
    }
    foreach other $macros {
      if {$other ne $inst && [boxes_overlap $facing [$other getBBox]]} {
        lappend faults "pins of [$inst getName] face [$other getName]"
      }
    }
    if {[$facing xMin] < [$core xMin] || [$facing xMax] > [$core xMax]} {
      lappend faults "pins of [$inst getName] face the core edge"
    }
  }
  judge channels "memory pins facing channels" $faults

  # Keep-out around each memory
  set halo [expr {round($macro_halo * $micron) - 1}]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [odb::Rect new [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach cell $cells {
      if {[boxes_overlap $keepout [$cell getBBox]]} {
        lappend faults "[$cell getName] in the halo of [$inst getName]"
      }
    }
  }
  judge halos "memory halos of $macro_halo um" $faults
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  lindex [lsort -integer -stride 2 -index 0 $distances] 1
}

if {$level eq "pe_slice"} {
  set pin_step [expr {[[$tech findLayer $pin_layer] getPitch] / $micron}]
  set faults {}
  set order_faults {}
  foreach edge {north south} {
    set last -1
    foreach bus [set ${edge}_pin_order] {
      set names {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
          lappend names [list 0 $name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus} {
          lappend names [list $bit $name]
        }
      }
      foreach entry [lsort -integer -index 0 $names] {
        set name [lindex $entry 1]
        set box [pin_box $name]
        if {$box eq {}} {
          lappend faults "$name has no pin"
          continue
        }
        if {[pin_edge $box] ne $edge} {
          lappend faults "$name on the [pin_edge $box] edge"
        }
        if {[[$box getTechLayer] getName] ne $pin_layer} {
          lappend faults "$name on [[$box getTechLayer] getName]"
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {![on_grid $centre $pin_step $pin_track_offset]} {
          lappend faults "$name at x [um $centre] off the $pin_layer tracks"
        }
        if {$centre <= $last} {
          lappend order_faults "$name west of the pin before it"
        }
        set last $centre
      }
    }
  }
  judge pins "pin sides, layer and tracks" $faults
  judge pin_order "pin order" $order_faults
}

if {$level eq "pe_top"} {
  set sides {
    {^mac[0-9]+_}            south
    {^host[0-9]+_}           north
    {^clk$}                  north
    {^(reg_|rst_n|mgmt_)}    west
    {^(scan_|test_mode)}     east
  }
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $name]
    if {$box eq {}} {
      lappend faults "$name has no pin"
      continue
    }
    foreach {pattern edge} $sides {
      if {[regexp $pattern $name]} {
        if {[pin_edge $box] ne $edge} {
          lappend faults "$name on the [pin_edge $box] edge"
        }
        break
      }
    }
  }
  judge pins "pin sides" $faults

  # MAC ports in port order, host ports in stream order, west to east
  set faults {}
  foreach {group pattern} {MAC {^mac([0-9]+)_} host {^host([0-9]+)_}} {
    set spans {}
    foreach bterm [$block getBTerms] {
      if {[regexp $pattern [$bterm getName] -> index] && [pin_box [$bterm getName]] ne {}} {
        set box [pin_box [$bterm getName]]
        dict lappend spans $index [$box xMin]
      }
    }
    set previous -1
    foreach index [lsort -integer [dict keys $spans]] {
      set west [tcl::mathfunc::min {*}[dict get $spans $index]]
      set east [tcl::mathfunc::max {*}[dict get $spans $index]]
      if {$west <= $previous} {
        lappend faults "$group $index overlaps the one before it"
      }
      set previous $east
    }
  }
  judge pin_order "pin order" $faults

  # Slice origins, orientation and channels
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
  set faults {}
  set previous {}
  foreach inst $slices {
    lassign [$inst getOrigin] x y
    if {![on_grid $x $place_grid] || ![on_grid $y $place_grid]} {
      lappend faults "[$inst getName] at [um $x] [um $y] off the $place_grid um grid"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
    if {$previous ne {}} {
      set channel [expr {([[$inst getBBox] xMin] - [[$previous getBBox] xMax]) / $micron}]
      if {$channel > 12.0 || $channel < 0} {
        lappend faults "channel of [format %.3f $channel] um before [$inst getName]"
      }
    }
    set previous $inst
  }
  if {[llength $slices] != 8} {
    lappend faults "[llength $slices] slices"
  }
  judge slices "slice origins on $place_grid um, R0, channels at most 12 um" $faults

  # Monitor keep-out
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / $micron}]
  set monitor_x [expr {$monitor_x_share * $die_width}]
  set monitor_y [expr {$die_height / 2.0 - $monitor_size / 2.0}]
  set keepout [odb::Rect new \
    [expr {round(($monitor_x - $monitor_size / 2.0) * $micron)}] [expr {round(($monitor_y - $monitor_size / 2.0) * $micron)}] \
    [expr {round(($monitor_x + $monitor_size / 2.0) * $micron)}] [expr {round(($monitor_y + $monitor_size / 2.0) * $micron)}]]
  set faults {}
  foreach inst [$block getInsts] {
    if {[boxes_overlap $keepout [$inst getBBox]]} {
      lappend faults "[$inst getName] in the monitor keep-out"
    }
  }
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  foreach layer $monitor_layers {
    if {$layer ni $blocked_layers} {
      lappend faults "no $layer blockage over the monitor"
    }
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      set placement_blocked 1
    }
  }
  if {!$placement_blocked} {
    lappend faults "no placement blockage over the monitor"
  }
  judge monitor "monitor keep-out" $faults
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

if {![info exists scan_chain_limit]} {
  set scan_chain_limit 2500
}
if {![info exists sync_first_stage]} {
  set sync_first_stage {*first_stage*}
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return none
}

# What a net carries the chain on to, through buffers and inverters that
# repair put in: the scan input of a flop, a block's scan input, or a
# scan output port
proc chain_loads {start} {
  set loads {}
  set nets [list $start]
  while {$nets ne {} && [llength $loads] < 4} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend loads [list block $inst [string map {scan_in scan_out} $pin]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
  }
  return $loads
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set faults {}
set chain_report {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match scan_in* $bterm]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set flops {}
  set domains {}
  set end ""
  set blocks 0
  set steps 0
  while {$net ne "NULL" && $end eq "" && $steps < 200000} {
    incr steps
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "$bterm branches or stops at [$net getName] ([llength $loads] loads)"
      break
    }
    lassign [lindex $loads 0] kind object pin
    switch $kind {
      flop {
        lappend flops $object
        dict incr scan_flops [$object getName]
        dict set domains "[clock_root $object] [string index [[$object getMaster] getName] 3]" 1
        set net [[$object findITerm QN] getNet]
      }
      block {
        incr blocks
        set net [[$object findITerm $pin] getNet]
      }
      port {
        set end $object
      }
    }
  }
  set expected [string map {scan_in scan_out} $bterm]
  if {$end ne $expected} {
    lappend faults "$bterm ends at [expr {$end eq {} ? {no port} : $end}]"
  }
  if {[llength $flops] > $scan_chain_limit} {
    lappend faults "$bterm has [llength $flops] flops"
  }
  if {[dict size $domains] > 1} {
    lappend faults "$bterm crosses [join [dict keys $domains] {, }]"
  }
  if {$flops ne {} && [string match $sync_first_stage [[lindex $flops end] getName]]} {
    lappend faults "$bterm ends on [[lindex $flops end] getName]"
  }
  lappend chain_report [format "%-12s %6d flops %2d blocks  %s" $bterm [llength $flops] $blocks [join [dict keys $domains] {, }]]
}
dict for {name count} $scan_flops {
  if {$count != 1} {
    lappend faults "$name in $count chains"
  }
}
puts [join $chain_report \n]
judge scan "chains from port to port, $scan_chain_limit flops at most, one domain each, every flop once" $faults

puts "check_floorplan $level: $open open"
puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
