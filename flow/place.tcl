# ----------------------------------------------------------------------
# place.tcl  Global placement, scan chains and detailed placement
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Settings that only some levels give
foreach {name default} {
  signal_wire_layers  {}
  repeater_dont_use   {}
  repair_options      {}
  setup_margin        {}
  spread_registers    {}
  long_net_layers     {}
  relaxed_periods     {}
  repair_effort       {}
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

# Global placement
# Repairs put each new buffer into the group of its driver, which keeps
# the repeaters of a long net inside a small region. So where the
# floorplan made regions, they hold their registers through a global
# placement without repairs and are then dissolved.
set block  [ord::get_db_block]
set groups [$block getGroups]
if {$groups eq {}} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
  foreach group $groups {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Registers that fan out across the die
# Each such register, with the buffers and inverters behind it, moves to
# the point where its farthest load pin is nearest, and off any block
# there.
proc far_loads {net} {
  set loads {}
  set transit {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend transit $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $transit]
}

set micron [$block getDbUnitsPerMicron]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$spread_registers eq {} || ![regexp $spread_registers $name]} {
    continue
  }
  set sums {}
  set differences {}
  set moved [list $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]

      # A register whose only load is one gate moves with that gate
      set inputs {}
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend inputs $load
        }
      }
      if {[llength $inputs] == 1} {
        set gate   [[lindex $inputs 0] getInst]
        set output {}
        foreach pin [$gate getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend output [$pin getNet]
          }
        }
        if {![[$gate getMaster] isBlock] && [llength $output] == 1} {
          lappend moved $gate
          set net [lindex $output 0]
        }
      }

      lassign [far_loads $net] loads transit
      lappend moved {*}$transit
      foreach load $loads {
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
      }
    }
  }
  if {$sums eq {}} {
    continue
  }
  set sum        [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
  set x [expr {($sum + $difference) / 2}]
  set y [expr {($sum - $difference) / 2}]
  foreach box $blocks {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $micron : [$box yMax] + $micron}]
    }
  }
  foreach cell $moved {
    $cell setLocation $x $y
  }
  puts [format "Spread register %s at %.1f %.1f" $name [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Long nets on the upper layers
source [file join [file dirname [info script]] long_nets.tcl]

# Port buffers
# Inputs under case analysis get no buffer from buffer_ports, so scan
# enable and test mode get theirs by hand.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] -buffer_cell $port_buffer
}

# Design rules and legal placement
estimate_parasitics -placement
repair_design -case_ports
if {$repair_effort ne {}} {
  set_effort $repair_effort
}

# Repair first against longer periods of the core clock, each within
# reach of the last, since a repair aimed far beyond reach gives up
# early. The constraints are then read again.
foreach period $relaxed_periods {
  create_clock -name clk -period $period [get_ports clk]
  repair_timing -setup
  puts [format "Repair at %s ps: worst slack %.1f ps" $period [worst_slack -max]]
}
if {$relaxed_periods ne {}} {
  read_sdc $::env(FLOW_SDC)
}
if {$setup_margin eq {}} {
  repair_timing -setup
} else {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > $flow_reports/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $flow_reports/4_place_hold.txt
report_cell_usage -verbose -file $flow_reports/4_place_cells.json > $flow_reports/4_place_cells.txt

set core  [$block getCoreArea]
set micron [expr {double($micron)}]
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]

set summary [open $flow_reports/4_place_summary.txt w]
puts $summary [format "%-24s %12d" instances [llength [$block getInsts]]]
puts $summary [format "%-24s %12.1f um2" cell_area $cell_area]
puts $summary [format "%-24s %12.1f um2" macro_area $macro_area]
puts $summary [format "%-24s %12.1f %%" utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %12.1f ps" setup_wns [worst_slack -max]]
puts $summary [format "%-24s %12.1f ps" setup_tns [total_negative_slack -max]]
puts $summary [format "%-24s %12.1f ps" hold_wns [worst_slack -min]]
puts $summary [format "%-24s %12.1f %%" slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]]
close $summary
