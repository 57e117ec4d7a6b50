# ----------------------------------------------------------------------
# clock_trunk.tcl  Top clock trunk, slice feeds and register taps
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]

# Buffer centred on a point in um, driven by a net
# Its output net takes the buffer's name with _out, since a netlist
# reader refuses a net and a cell of the same name.
proc trunk_buffer {input x y name} {
  set master [[ord::get_db] findMaster $::trunk_master]
  set inst   [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  $inst setLocation [expr {round($x * $::micron - [$master getWidth] / 2.0)}] \
    [expr {round($y * $::micron - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::trunk_nets ${name}_out
  return $output
}

# Straight run of repeaters from one point to another, the last at the end
proc trunk_run {input from to name} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count  [expr {max(1, int(ceil($length / $::clock_trunk_repeat - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / $count}]
    set net [trunk_buffer $net [expr {$x1 + ($x2 - $x1) * $share}] \
               [expr {$y1 + ($y2 - $y1) * $share}] ${name}_$step]
  }
  return $net
}

# Branches that halve at each offset, from one node to its leaves
proc trunk_split {input from offsets name} {
  set nodes [list [list $input {*}$from]]
  set level 0
  foreach offset $offsets {
    set next {}
    foreach node $nodes {
      lassign $node net x y
      foreach side {west east} sign {-1 1} {
        set leaf_x [expr {$x + $sign * $offset}]
        set leaf [trunk_run $net [list $x $y] [list $leaf_x $y] \
                    ${name}_${level}_[llength $next]_$side]
        lappend next [list $leaf $leaf_x $y]
      }
    }
    set nodes $next
    incr level
  }
  return $nodes
}

# ----------------------------------------------------------------------
# Root at the clock pin
# ----------------------------------------------------------------------

set trunk_nets {}
set trunk_master $clock_trunk_buffer
set clock_port [$block findBTerm $clock_trunk_port]
set clock_net  [$clock_port getNet]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set pin_y      [expr {[$pin_box yMin] / $micron - $clock_trunk_pin_depth}]

set sinks {}
set slices {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slices $iterm
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}
set root_net [trunk_buffer $clock_net $pin_x $pin_y clock_trunk_root]

# ----------------------------------------------------------------------
# Slice branch
# ----------------------------------------------------------------------

# The branch runs down to the slice level above the keep-out, splits to
# the slice centres and drops to each slice pin, so that every slice
# sees the same wire.
set slice_spine [trunk_run $root_net [list $pin_x $pin_y] \
                   [list $centre_x $clock_slice_trunk_y] clock_trunk_slice_drop]
set slice_leaves [trunk_split $slice_spine [list $centre_x $clock_slice_trunk_y] \
                    $clock_slice_splits clock_trunk_slice]
if {[llength $slice_leaves] != [llength $slices]} {
  error "[llength $slice_leaves] slice leaves for [llength $slices] slice clock pins"
}
foreach iterm $slices {
  lassign [$iterm getAvgXY] ok x y
  set x [expr {$x / $micron}]
  set y [expr {$y / $micron}]
  set best {}
  foreach leaf $slice_leaves {
    set distance [expr {abs([lindex $leaf 1] - $x)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance {*}$leaf]
    }
  }
  lassign $best distance leaf_net leaf_x leaf_y
  if {$distance > $clock_slice_reach} {
    error "[[$iterm getInst] getName] clock pin $distance um from its leaf"
  }
  set inst [[$iterm getInst] getName]
  set feed [trunk_run $leaf_net [list $leaf_x $leaf_y] \
              [list $x [expr {$y + $clock_trunk_pin_depth}]] clock_trunk_feed_$inst]
  $iterm connect $feed
}

# ----------------------------------------------------------------------
# Register branch and taps
# ----------------------------------------------------------------------

set top_spine [trunk_run $root_net [list $pin_x $pin_y] \
                 [list $centre_x $clock_top_trunk_y] clock_trunk_top_drop]
set top_leaves [trunk_split $top_spine [list $centre_x $clock_top_trunk_y] \
                  $clock_top_splits clock_trunk_top]

# Every register and clock gate goes to its nearest tap, and each tap
# drives its gates and its other registers by two nets, which are
# levelled apart once the tree is built.
set edge_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set edge_registers [[sta::sta_to_db_inst [get_property $pin instance]] getName] 1
}
set tap_sinks {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] ok x y
  set x [expr {$x / $micron}]
  set y [expr {$y / $micron}]
  set best {}
  foreach leaf $top_leaves {
    foreach offset $clock_tap_offsets {
      set tap_y [expr {[lindex $leaf 2] + $offset}]
      set distance [expr {abs([lindex $leaf 1] - $x) + abs($tap_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $leaf 0] $offset]
      }
    }
  }
  set kind gates
  if {[dict exists $edge_registers [[$iterm getInst] getName]]} {
    set kind registers
  }
  dict lappend tap_sinks [lrange $best 1 2] [list $kind $iterm]
}

set groups {}
set index 0
foreach leaf $top_leaves {
  lassign $leaf net x y
  foreach offset $clock_tap_offsets {
    if {![dict exists $tap_sinks [list $net $offset]]} {
      continue
    }
    set tap_y [expr {$y + $offset}]
    set tap [trunk_run $net [list $x $y] [list $x $tap_y] clock_trunk_tap_$index]
    foreach kind {gates registers} {
      set members [lmap entry [dict get $tap_sinks [list $net $offset]] {
        if {[lindex $entry 0] ne $kind} continue
        lindex $entry 1
      }]
      if {$members eq {}} {
        continue
      }
      set group clock_trunk_tap_${index}_$kind
      set group_net [trunk_buffer $tap $x $tap_y $group]
      foreach iterm $members {
        $iterm connect $group_net
      }
      dict set groups $group $clock_trunk_port
    }
    incr index
  }
}

# Other clocks
# Each other clock port also drives its gates and its other registers by
# two nets, from buffers at the middle of each set, to be levelled alike.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
    if {[$net getName] eq [$clock_net getName]} {
      continue
    }
    set members {gates {} registers {}}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set kind gates
        if {[dict exists $edge_registers [[$iterm getInst] getName]]} {
          set kind registers
        }
        dict lappend members $kind $iterm
      }
    }
    dict for {kind iterms} $members {
      if {$iterms eq {}} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x / $micron}]
        set sum_y [expr {$sum_y + $y / $micron}]
        $iterm disconnect
      }
      set group clock_trunk_[$net getName]_$kind
      set group_net [trunk_buffer $net [expr {$sum_x / [llength $iterms]}] \
                       [expr {$sum_y / [llength $iterms]}] $group]
      foreach iterm $iterms {
        $iterm connect $group_net
      }
      dict set groups $group [get_full_name $clock]
    }
  }
}

# Trunk wires at double width and spacing
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------

# Only the nets listed get a tree, so the list holds the groups and
# every gated net below them.
set tree_nets [lmap group [dict keys $groups] { $block findNet ${group}_out }]
set walk $tree_nets
while {$walk ne {}} {
  set walk [lassign $walk net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] ||
        [dict exists $edge_registers [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_nets [$output getNet]
        lappend walk [$output getNet]
      }
    }
  }
}
set tree_nets [lsort -unique [lmap net $tree_nets { $net getName }]]
puts "clock trunk: [llength $trunk_nets] trunk nets, $index taps, [dict size $groups] groups,\
  [llength $sinks] sinks, [llength $tree_nets] nets for the tree"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets $tree_nets {*}[layout_tool_tree_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Levelling
# ----------------------------------------------------------------------

# Buffers in front of a clock input pin, placed beside it
proc delay_pin {head count} {
  set feed [$head getNet]
  lassign [$head getAvgXY] ok x y
  for {set step 0} {$step < $count} {incr step} {
    $head disconnect
    set chain clock_trunk_delay_$::delay_count
    set output [trunk_buffer $feed [expr {$x / $::micron}] [expr {$y / $::micron}] $chain]
    $head connect $output
    set feed $output
    incr ::delay_count
  }
}

# Register clock pins below a net, through tree buffers and gates
proc register_pins {net} {
  set pins {}
  set walk [list $net]
  while {$walk ne {}} {
    set walk [lassign $walk net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $::edge_registers [$inst getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend walk [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Gates below a net, through tree buffers, by their clock input pins
proc gate_pins {net} {
  set gates {}
  set walk [list $net]
  while {$walk ne {}} {
    set walk [lassign $walk net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $::edge_registers [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] getName] ni $::tree_cells} {
        lappend gates $iterm
        continue
      }
      lappend walk [[$inst findITerm Y] getNet]
    }
  }
  return $gates
}

# Mean arrival of a unit's sample of registers
proc unit_arrival {unit} {
  set pins [lindex [dict get $::units $unit] 2]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# Every nth pin, up to the sample size
proc sample {pins} {
  set step [expr {max(1, [llength $pins] / $::clock_level_samples)}]
  set sample {}
  for {set position 0} {$position < [llength $pins]} {incr position $step} {
    lappend sample [lindex $pins $position]
  }
  return $sample
}

# Levelled units
# The other registers of a tap form one unit, headed by their group
# buffer, and every gate below a tap forms one with its own registers,
# since the gated trees differ by their size.
set trunk_master $clock_trunk_delay_buffer
set tree_cells [concat $clock_buffers $clock_root_buffer]
set delay_count 0
set units {}
dict for {group clock} $groups {
  set net [$block findNet ${group}_out]
  if {[string match *_registers $group]} {
    dict set units $group [list $clock [[$block findInst $group] findITerm A] \
                             [sample [register_pins $net]]]
    continue
  }
  foreach head [gate_pins $net] {
    set pins {}
    foreach output [[$head getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[register_pins [$output getNet]]
      }
    }
    if {$pins ne {}} {
      dict set units [[$head getInst] getName] [list $clock $head [sample $pins]]
    }
  }
}

# Span of the unit means of each clock
proc report_units {} {
  foreach clock [lsort -unique [lmap unit [dict values $::units] { lindex $unit 0 }]] {
    set own [lmap unit [dict keys $::units] {
      if {[lindex [dict get $::units $unit] 0] ne $clock} continue
      dict get $::arrivals $unit
    }]
    puts [format "clock trunk: %s, %d units from %.1f to %.1f ps" $clock [llength $own] \
            [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
  }
}

# Units
# Every unit is brought up to the mean of the latest unit of its clock
# by buffers at its head. A buffer is first taken at the setting's delay
# and then at what the unit's own buffers were seen to add, held within
# half and twice the setting, because buffers ahead of a gate also move
# the gates that share its tree.
set arrivals {}
set targets {}
dict for {unit entry} $units {
  set clock [lindex $entry 0]
  set arrival [unit_arrival $unit]
  dict set arrivals $unit $arrival
  if {![dict exists $targets $clock] || $arrival > [dict get $targets $clock]} {
    dict set targets $clock $arrival
  }
}
set natural $arrivals
report_units
set steps {}
set buffers {}
for {set round 1} {$round <= $clock_level_rounds} {incr round} {
  set added {}
  dict for {unit arrival} $arrivals {
    set step $clock_level_step
    if {[dict exists $steps $unit]} {
      set step [dict get $steps $unit]
    }
    lassign [dict get $units $unit] clock head
    set count [expr {round(([dict get $targets $clock] - $arrival) / $step)}]
    if {$count > 0} {
      delay_pin $head $count
      dict incr buffers $unit $count
      dict set added $unit $count
    }
  }
  if {$added eq {}} {
    break
  }
  estimate_parasitics -placement
  dict for {unit count} $buffers {
    dict set arrivals $unit [unit_arrival $unit]
    set step [expr {([dict get $arrivals $unit] - [dict get $natural $unit]) / $count}]
    dict set steps $unit [expr {min(max($step, 0.5 * $clock_level_step), 2.0 * $clock_level_step)}]
  }
  puts [format "clock trunk: round %d, %d units delayed" $round [dict size $added]]
}
report_units

# Slices
# The slice pins must lead the register mean by the slice's own
# insertion delay. The earlier branch takes buffers at its head, and the
# register mean moves with the top branch as a whole.
proc slice_mean {} {
  set sum 0.0
  foreach iterm $::slices {
    set sum [expr {$sum + [memory_arrival $iterm]}]
  }
  expr {$sum / [llength $::slices]}
}
set shortfall [expr {[mean_register_arrival] - $clock_slice_insertion - [slice_mean]}]
set branch clock_trunk_slice_drop_1
if {$shortfall < 0} {
  set branch clock_trunk_top_drop_1
}
set branch_head [[$block findInst $branch] findITerm A]
set branch_pin [get_pins $branch/Y]
set start [rise_arrival $branch_pin]
set step $clock_level_step
set count 0
for {set round 1} {$round <= $clock_level_rounds} {incr round} {
  set delay [expr {[rise_arrival $branch_pin] - $start}]
  if {$count > 0} {
    set step [expr {$delay / $count}]
  }
  set more [expr {round((abs($shortfall) - $delay) / $step)}]
  puts [format "clock trunk: round %d, slices %.1f ps off, %d buffers on %s" \
          $round [expr {abs($shortfall) - $delay}] $more $branch]
  if {$more <= 0} {
    break
  }
  delay_pin $branch_head $more
  incr count $more
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
puts [format "clock trunk: %d delay buffers, slice pins at %.1f ps, register mean %.1f ps" \
        $delay_count [slice_mean] [mean_register_arrival]]
