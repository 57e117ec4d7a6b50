# ----------------------------------------------------------------------
# final.tcl  Fill, final checks, netlist and parasitics
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
layout_tool_settings

set block [ord::get_db_block]

# Fill
# A level that sets fill_gap_limit fills only near its cells: a gap in a
# row narrower than the limit is filled whole, and a wider one only
# fill_edge from each cell, under placement blockages over the rest,
# which are taken off again. The kit's rules hold at such an open end:
# every cell is at least two sites wide, and the empty stretch left
# (at least the limit less both edges) keeps gates apart by far more
# than the 100 nm within which their pitch must be exact.
if {[info exists fill_gap_limit]} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($fill_gap_limit * $dbu)}]
  set edge [expr {round($fill_edge * $dbu)}]
  # Occupied spans in each row: cells, taps and macros
  set row_spans [dict create]
  set row_top [dict create]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    dict set row_spans [$box yMin] {}
    dict set row_top [$box yMin] [$box yMax]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_y [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y2 [$box yMax]
    # The first row that ends above the instance's bottom edge
    set index [lsearch -sorted -integer -bisect $row_y [$box yMin]]
    if {$index < 0} {
      set index 0
    }
    for {} {$index < [llength $row_y]} {incr index} {
      set ry1 [lindex $row_y $index]
      if {$ry1 >= $y2} {
        break
      }
      if {[dict get $row_top $ry1] <= [$box yMin]} {
        continue
      }
      dict lappend row_spans $ry1 [list [$box xMin] [$box xMax]]
    }
  }
  set keep_away {}
  foreach row $rows {
    lassign $row y1 y2 x1 x2
    set spans [lsort -integer -index 0 [dict get $row_spans $y1]]
    # Each gap between occupied spans, the row's ends included; an end
    # with no cell beside it needs no edge.
    set left $x1
    set left_edge 0
    foreach span [concat $spans [list [list $x2 $x2]]] {
      lassign $span s1 s2
      if {$s1 - $left >= $limit} {
        set right_edge [expr {$s1 < $x2 ? $edge : 0}]
        set b1 [expr {$left + $left_edge}]
        set b2 [expr {$s1 - $right_edge}]
        if {$b2 > $b1} {
          lappend keep_away [odb::dbBlockage_create $block $b1 $y1 $b2 $y2]
        }
      }
      if {$s2 > $left} {
        set left $s2
      }
      set left_edge $edge
    }
  }
  filler_placement $fill_cells
  foreach blockage $keep_away {
    odb::dbBlockage_destroy $blockage
  }
} else {
  filler_placement $fill_cells
}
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
