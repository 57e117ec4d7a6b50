# ----------------------------------------------------------------------
# eco.tcl  Timing repair on the routed layout's extracted wires
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Settings that only some levels give
foreach {name default} {
  signal_wire_layers  {}
  repeater_dont_use   {}
  repair_options      {}
  eco_setup_margin    0
  eco_hold_margin     0
  eco_hold_repair     1
  eco_afresh_nets     0
  eco_route_calls     1
  eco_route_violations 0
  eco_repair          1
  eco_rounds          1
  eco_reroute_seed    {}
  eco_slew_rounds     {}
  repair_slew_margin  0
  route_adjustments   {}
} {
  if {![info exists $name]} {
    set $name $default
  }
}
if {[info exists ::env(FLOW_ECO_REROUTE_SEED)]} {
  set eco_reroute_seed $::env(FLOW_ECO_REROUTE_SEED)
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
set_propagated_clock [all_clocks]

# Extracted wires of the route
# The constraints are read again on them, as sign-off reads them.
read_spef [file rootname $::env(FLOW_INPUT)].spef
read_sdc $::env(FLOW_SDC)
puts [format "routed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Cells before the repair, with their place, master and nets
set block [ord::get_db_block]
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  list [$inst getLocation] [[$inst getMaster] getName] $nets
}

# Rounds
# The repair prices the wires that it changes by estimate, and the
# routed and extracted wires can come out far slower: a crossbar hop
# that the repair had brought to about -25 ps read -174.5 ps once routed
# again (run route-top-11). A level may therefore take more than one
# round, each repairing on the last round's extracted wires.
set route_drc $flow_reports/[file rootname [file tail $::env(FLOW_INPUT)]]_drc.rpt
set eco_drc $flow_reports/[file rootname [file tail $::env(FLOW_OUTPUT)]]_drc.rpt
set spef [file rootname $::env(FLOW_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] parasitics.tcl]

for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
  puts "eco: round $eco_round of $eco_rounds"
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # ----------------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------------

  # A route that the router left with more violations than the level
  # allows is not repaired: on the top's unclosed route the repair's new
  # cells and wires took the count from 40,823 to 214,198 (run
  # route-top-3). Its violations then stand for this stage's.
  set route_violations 0
  if {[file exists $route_drc]} {
    set file [open $route_drc]
    set route_violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  if {!$eco_repair} {
    puts "eco: the level's settings leave the repair out"
  }
  if {!$eco_repair || $route_violations > $eco_route_violations} {
    puts "eco: the route has $route_violations router violations, and the repair is left out"
    if {$route_drc ne $eco_drc} {
      file copy -force $route_drc $eco_drc
    }
    set repaired 0

    # A route left with violations goes on from its own wires in this
    # session, with a router seed of the level's, since a router that has
    # rested on the same violations in its own session starts again only
    # on a new seed. Each further call, up to eco_route_calls in all,
    # takes the next seed.
    if {$route_violations > 0 && $eco_reroute_seed ne {}} {
      lassign [split $signal_layers -] bottom_layer top_layer
      set route_options {}
      if {[info exists route_end_iteration]} {
        lappend route_options -droute_end_iter $route_end_iteration
      }
      set left $route_violations
      for {set call 0} {$call < $eco_route_calls && $left > 0} {incr call} {
        set seed [expr {$eco_reroute_seed + $call}]
        puts "eco: $left router violations left, routing on with seed $seed"
        detailed_route -output_drc $eco_drc -or_seed $seed \
          -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_options
        set file [open $eco_drc]
        set left [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
      }
      puts "eco: $left router violations left"
    }
  } else {
    set repaired 1
    # Only a side that misses its margin is repaired, since hold repair also
    # pads ends that meet hold narrowly, and each new cell costs a route.
    global_route -start_incremental
    if {[info exists eco_unit_groups] && $eco_round == 1} {
      source [file join [file dirname [info script]] clock_level.tcl]
    }
    if {[info exists eco_slice_lead] && $eco_round == 1} {
      source [file join [file dirname [info script]] slice_lead.tcl]
    }
    # Slew and load on the extracted wires, in the rounds that the level
    # names
    if {$eco_round in $eco_slew_rounds} {
      repair_design -slew_margin $repair_slew_margin
    }
    if {[worst_slack -max] < $eco_setup_margin} {
      repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$eco_hold_repair && [worst_slack -min] < $eco_hold_margin} {
      repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
        {*}[layout_tool_hold_options]
    }
    if {[info exists eco_port_hold_ports]} {
      source [file join [file dirname [info script]] port_hold.tcl]
    }
    detailed_placement
    check_placement

    # Wires of every net whose cells were added, removed, moved or resized
    set touched {}
    foreach inst [$block getInsts] {
      set name  [$inst getName]
      set state [cell_state $inst]
      if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend touched {*}[lindex $state 2]
        if {[dict exists $before $name]} {
          lappend touched {*}[lindex [dict get $before $name] 2]
        }
      }
      dict unset before $name
    }
    dict for {name state} $before {
      lappend touched {*}[lindex $state 2]
    }
    set touched [lsort -unique $touched]

    # A repair that touches more nets than the level allows is routed
    # afresh, every wire with it, since the router converges far more
    # slowly round old wires than from a clean start.
    # The clock nets that the repair left alone keep their wires, so that
    # the tree stays as it was levelled: routed afresh with the rest, the
    # tree's wires changed again, and the worst hops read -161.3 ps after
    # the round (run route-top-16).
    if {$eco_afresh_nets > 0 && [llength $touched] > $eco_afresh_nets} {
      set changed {}
      foreach name $touched {
        dict set changed $name 1
      }
      set touched [lmap net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]} continue
        $net getName
      }]
      global_route -end_incremental
    }
    set rewired 0
    foreach name $touched {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
    puts "eco: wires of $rewired nets routed again"

    if {$eco_afresh_nets > 0 && $rewired > $eco_afresh_nets} {
      foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
      }
      if {[info exists clock_trunk_layers]} {
        set trunk_names [lmap net [$block getNets] {
          if {![regexp $clock_trunk_nets [$net getName]]} continue
          $net getName
        }]
        set_net_routing -layers $clock_trunk_layers [get_nets $trunk_names]
      }
      global_route -congestion_report_file $flow_reports/6_eco_congestion.rpt
    } else {
      global_route -end_incremental -congestion_report_file $flow_reports/6_eco_congestion.rpt
    }

    lassign [split $signal_layers -] bottom_layer top_layer
    set route_options {}
    if {[info exists route_end_iteration]} {
      lappend route_options -droute_end_iter $route_end_iteration
    }
    detailed_route -output_drc $eco_drc \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_options

    # A route that ends its rounds with violations goes on from its own
    # wires, at most eco_route_calls times in all.
    for {set call 1} {$call < $eco_route_calls} {incr call} {
      set file [open $eco_drc]
      set left [regexp -all -line {^\s*violation type:} [read $file]]
      close $file
      if {$left == 0} {
        break
      }
      puts "eco: $left router violations left, routing on"
      detailed_route -output_drc $eco_drc \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_options
    }
  }

  # Extraction drops the router's patches, so the layout is written first.
  save_stage

  # ----------------------------------------------------------------------
  # Extraction
  # ----------------------------------------------------------------------

  extract_or_estimate $spef
  read_spef $spef
  read_sdc $::env(FLOW_SDC)
  puts [format "eco: round %d ends at setup %.1f ps, hold %.1f ps" $eco_round \
          [worst_slack -max] [worst_slack -min]]

  # A later round starts from this round's route and its violations.
  set route_drc $eco_drc
  if {!$repaired} {
    break
  }
}
