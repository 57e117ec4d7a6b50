# ----------------------------------------------------------------------
# route.tcl  Global route, repair, detailed route and extraction
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Settings that only some levels give
foreach {name default} {
  signal_wire_layers  {}
  repeater_dont_use   {}
  repair_options      {}
  antenna_diode       {}
  route_adjustments   {}
  constant_ports      {}
  repair_slew_margin  0
  route_setup_margin  0
  route_hold_margin   0
  route_setup_repair  1
  route_hold_repair   1
  route_after_repair  incremental
  route_calls         1
  route_recover_power 0
} {
  if {![info exists $name]} {
    set $name $default
  }
}
if {[info exists ::env(FLOW_ROUTE_CALLS)]} {
  set route_calls $::env(FLOW_ROUTE_CALLS)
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

# Clock trunk layers
if {[info exists clock_trunk_layers]} {
  set trunk_names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp $clock_trunk_nets [$net getName]]} {
      lappend trunk_names [$net getName]
    }
  }
  set_net_routing -layers $clock_trunk_layers [get_nets $trunk_names]
  puts "Clock trunk nets on $clock_trunk_layers: [llength $trunk_names]"
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $flow_reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $flow_reports/6_route_global_setup.txt
report_checks -path_delay min -group_path_count 5 > $flow_reports/6_route_global_hold.txt
puts [format "global route: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair on global routes
# Trees of ports under case analysis are repaired with it lifted, as
# after the clock tree.
global_route -start_incremental
if {$constant_ports ne {}} {
  unset_case_analysis [get_ports $constant_ports]
}
repair_design -case_ports -slew_margin $repair_slew_margin
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {$route_setup_repair} {
  repair_timing -setup -setup_margin $route_setup_margin
}
# Slack beyond the setup margin given back for area, on the share of
# paths that the level names
if {$route_recover_power > 0} {
  repair_timing -recover_power $route_recover_power -setup_margin $route_setup_margin
}
if {$route_hold_repair} {
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin \
    {*}[layout_tool_hold_options]
}
detailed_placement
check_placement
if {$route_after_repair eq "full"} {
  global_route -end_incremental
  global_route -congestion_report_file $flow_reports/6_route_congestion_repaired.rpt
} else {
  global_route -end_incremental -congestion_report_file $flow_reports/6_route_congestion_repaired.rpt
}
estimate_parasitics -global_routing
puts [format "global route repaired: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Antennas
# A kit without antenna rules or a diode cell has nothing to repair.
if {$antenna_diode ne {}} {
  repair_antennas $antenna_diode
  check_placement
}
check_antennas -report_file $flow_reports/6_route_antenna_global.txt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set route_options {}
if {[info exists route_end_iteration]} {
  lappend route_options -droute_end_iter $route_end_iteration
}
detailed_route -output_drc $flow_reports/6_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_options

# A route that ends its rounds with violations goes on from its own
# wires, at most route_calls times in all.
for {set call 1} {$call < $route_calls} {incr call} {
  set file [open $flow_reports/6_route_drc.rpt]
  set left [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$left == 0} {
    break
  }
  puts "route: $left router violations left, routing on"
  detailed_route -output_drc $flow_reports/6_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_options
}
check_antennas -report_file $flow_reports/6_route_antenna.txt

# Extraction drops the router's patches, so the layout is written first.
save_stage

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The constraints are read again on the extracted wires, as sign-off
# reads them, because the port budgets refer to the register nearest the
# mean clock arrival.
set spef [file rootname $::env(FLOW_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] parasitics.tcl]
extract_or_estimate $spef
read_spef $spef
read_sdc $::env(FLOW_SDC)
