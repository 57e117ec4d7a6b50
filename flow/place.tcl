# ----------------------------------------------------------------------
# place.tcl  Global placement, scan chains and detailed placement
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Options that a level's settings may add
foreach name {signal_wire_layers repeater_dont_use setup_margin} {
  if {![info exists $name]} {
    set $name {}
  }
}
if {$signal_wire_layers ne {}} {
  set_wire_rc -signal -layers $signal_wire_layers
}
if {$repeater_dont_use ne {}} {
  set_dont_use $repeater_dont_use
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

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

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
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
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
close $summary
