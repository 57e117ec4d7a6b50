# ----------------------------------------------------------------------
# final.tcl  Fill, final checks, netlist and parasitics
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
layout_tool_settings

set block [ord::get_db_block]

# Fill
# Plain fill cells only next to cells: decap cells added after routing
# can break the spacing to wires already there. A level with decap cells
# puts them first where no cell lies within the margin, under placement
# blockages along every row of cells, which are taken off again.
if {[info exists decap_cells]} {
  set margin [expr {round($decap_margin * [$block getDbUnitsPerMicron])}]
  set row_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_boxes "[$box yMin] [$box yMax]" \
      [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
  set keep_away {}
  dict for {rows spans} $row_boxes {
    lassign $rows y1 y2
    set open {}
    foreach span [lsort -integer -index 0 $spans] {
      if {$open ne {} && [lindex $span 0] <= [lindex $open 1]} {
        lset open 1 [expr {max([lindex $open 1], [lindex $span 1])}]
        continue
      }
      if {$open ne {}} {
        lappend keep_away [odb::dbBlockage_create $block [lindex $open 0] $y1 [lindex $open 1] $y2]
      }
      set open $span
    }
    lappend keep_away [odb::dbBlockage_create $block [lindex $open 0] $y1 [lindex $open 1] $y2]
  }
  filler_placement [concat $decap_cells $fill_cells]
  foreach blockage $keep_away {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------

# Supply pins without a net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

# Signal nets with two pins or more and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set antennas [check_antennas -report_file $flow_reports/6_final_antenna.txt]

set checks [open $flow_reports/6_final_checks.txt w]
puts $checks [format "%-28s %8d  %s" "unconnected supply pins" [llength $unconnected] [lrange $unconnected 0 9]]
puts $checks [format "%-28s %8d  %s" "unrouted nets" [llength $unrouted] [lrange $unrouted 0 9]]
puts $checks [format "%-28s %8d" "antenna violations" $antennas]
close $checks
# A layout that fails these is still finished and written, so that its
# reports and sign-off run show every miss. The routing gate
# (scripts/check_route.py) fails on each of them.
if {$unconnected ne {} || $unrouted ne {} || $antennas > 0} {
  puts "FINAL CHECKS FAILED: see $flow_reports/6_final_checks.txt"
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
set results [file rootname $::env(FLOW_OUTPUT)]
save_stage

# Netlist
# Fill and tap cells have no logic. Left in, they made the top's netlist
# a gigabyte of fill for the scan and equivalence runs.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $results.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every
# corner. The constraints are read again on the extracted wires, as
# sign-off reads them, because the port budgets refer to the register
# nearest the mean clock arrival.
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] parasitics.tcl]
extract_or_estimate $results.spef
read_spef $results.spef
read_sdc $::env(FLOW_SDC)

# Constraints on the final layout
# Unconstrained ends, unclocked registers and loops, for the routing gate
set_propagated_clock [all_clocks]
check_setup -verbose > $flow_reports/6_final_check_setup.txt
