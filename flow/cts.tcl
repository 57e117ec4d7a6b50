# ----------------------------------------------------------------------
# cts.tcl  Clock tree, early memory clocks and repair at both corners
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Settings that only some levels give
foreach {name default} {
  signal_wire_layers   {}
  repeater_dont_use    {}
  repair_options       {}
  clock_tree_nets      {}
  clock_trunk_script   {}
  early_clock_masters  {}
  early_clock_pin      clk
  constant_ports       {}
  repair_slew_margin   0
  cts_setup_margin     0
  cts_hold_margin      0
  clock_gate_masters   {}
} {
  if {![info exists $name]} {
    set $name $default
  }
}
if {$signal_wire_layers ne {}} {
  set_wire_rc -signal -layers $signal_wire_layers
}
if {$repeater_dont_use ne {}} {
  set_dont_use $repeater_dont_use
}
if {$repair_options ne {}} {
  set_opt_config {*}$repair_options
}
layout_tool_settings
source [file join [file dirname [info script]] long_nets.tcl]

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------
# Memory clock pins off the tree builder
# ----------------------------------------------------------------------

set early_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set matched 0
  foreach pattern $early_clock_masters {
    if {[string match $pattern [$master getName]]} {
      set matched 1
    }
  }
  set iterm [$inst findITerm $early_clock_pin]
  if {!$matched || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend early_pins $iterm
  $iterm disconnect
}
puts "early clocks: [llength $early_pins] memory clock pins taken off the tree"

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_arrival.tcl]

# A level with a trunk of its own names the nets below it, or builds the
# trunk and the tree below it in a script of its own.
if {$clock_trunk_script ne {}} {
  source $clock_trunk_script
} else {
  set tree_options {}
  if {$clock_tree_nets ne {}} {
    lappend tree_options -clk_nets $clock_tree_nets
  }
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}$tree_options {*}[layout_tool_tree_options]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Clock gates on late enables
# The tree builder sizes a gate by its load alone, and the DC variants
# that it takes for larger loads need up to 30 ps more setup on the
# enable at SS. A gate whose enable comes late keeps the master that the
# level gives it, and no later step sizes it again.
foreach {pattern master} $clock_gate_masters {
  foreach cell [get_cells -quiet $pattern] {
    replace_cell $cell $master
    set_dont_touch $cell
  }
}

# ----------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------

# Tree pins with their net, arrival and place
proc tree_pins {} {
  set cells [concat $::clock_buffers $::clock_root_buffer]
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set nets [list [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $source]]]]
      while {$nets ne {}} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          lassign [$iterm getAvgXY] ok x y
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          lappend found [list $net [rise_arrival $pin] $x $y]
          if {$master in $cells} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
              lappend nets $next
            }
          }
        }
      }
    }
  }
  return $found
}

# Each memory gets a buffer of its own beside its clock pin, outside the
# memory, fed from the tree pin whose arrival best meets the target, with
# a cost on the distance for the wire that the feed net takes on. Later
# rounds move the memories that miss it by more than the tolerance, each
# corrected by the error of its last estimate, and every memory keeps the
# best feed it had.
proc feed_buffer {iterm net} {
  set input [[dict get $::buffers $iterm] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

if {$early_pins ne {}} {
  set search_radius [expr {$early_clock_radius * $micron}]
  set target [expr {[mean_register_arrival] - $early_clock_lead}]
  set candidates [tree_pins]
  set master [[ord::get_db] findMaster $early_clock_buffer]
  set buffers {}
  set offsets {}
  set best {}
  set index 0
  foreach iterm $early_pins {
    lassign [$iterm getAvgXY] ok x y
    set box [[$iterm getInst] getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - [$master getWidth] - round($micron)}]
    } else {
      set x [expr {[$box xMax] + round($micron)}]
    }
    set inst   [odb::dbInst_create $block $master early_clock_buffer_$index]
    set output [odb::dbNet_create $block early_clock_$index]
    $output setSigType CLOCK
    $inst setLocation $x [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $output
    $iterm connect $output
    dict set buffers $iterm $inst
    dict set offsets $iterm $early_clock_delay
    incr index
  }
  for {set round 1} {$round <= $early_clock_rounds} {incr round} {
    set guesses {}
    dict for {iterm inst} $buffers {
      if {[dict exists $best $iterm] && abs([lindex [dict get $best $iterm] 0]) <= $early_clock_error} {
        continue
      }
      lassign [[$inst findITerm A] getAvgXY] ok x y
      set pick {}
      foreach candidate $candidates {
        lassign $candidate net arrival pin_x pin_y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $search_radius} {
          continue
        }
        set guess [expr {$arrival + [dict get $offsets $iterm]}]
        set error [expr {abs($guess - $target) + $early_clock_cost * $distance / $micron}]
        if {$pick eq {} || $error < [lindex $pick 0]} {
          set pick [list $error $net $arrival]
        }
      }
      if {$pick eq {}} {
        error "no tree pin within $early_clock_radius um of [[$iterm getInst] getName]"
      }
      feed_buffer $iterm [lindex $pick 1]
      dict set guesses $iterm [lindex $pick 2]
    }
    if {$guesses eq {}} {
      break
    }
    estimate_parasitics -placement
    dict for {iterm feed_arrival} $guesses {
      set error [expr {[memory_arrival $iterm] - $target}]
      dict set offsets $iterm [expr {[memory_arrival $iterm] - $feed_arrival}]
      if {![dict exists $best $iterm] || abs($error) < abs([lindex [dict get $best $iterm] 0])} {
        dict set best $iterm [list $error [[[dict get $buffers $iterm] findITerm A] getNet]]
      }
    }
  }
  dict for {iterm choice} $best {
    feed_buffer $iterm [lindex $choice 1]
  }
  estimate_parasitics -placement
  foreach iterm $early_pins {
    puts [format "early clock: %s at %.1f ps, target %.1f ps" \
      [[$iterm getInst] getName] [memory_arrival $iterm] $target]
  }
}

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains along the leaves, where a level asks for it
if {[info exists scan_order_cost]} {
  source [file join [file dirname [info script]] scan_order.tcl]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Ports under case analysis
# The timer sees no slew on a constant net, so the trees of these ports
# are repaired with case analysis lifted, and the constraints are read
# again afterwards.
if {$constant_ports ne {}} {
  unset_case_analysis [get_ports $constant_ports]
}
repair_design -case_ports -slew_margin $repair_slew_margin
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  {*}[layout_tool_hold_options]
detailed_placement
check_placement
estimate_parasitics -placement
