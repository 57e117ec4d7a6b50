# ----------------------------------------------------------------------
# handoff_sdc.tcl  Standalone SDC of one level and mode
# ----------------------------------------------------------------------

set corners $::env(HANDOFF_CORNERS)
set output  $::env(HANDOFF_OUTPUT)

# Final netlist and parasitics at every corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# Project constraints
# With the tree built, each port budget takes as its reference the
# register nearest the mean clock arrival at all corners together, so
# one file serves every corner.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $output.written

# Library cells by cell name
# The timer names each library cell with its corner's library, so a
# derate on a cell is written once a corner. Any library serves here,
# because each corner reads only its own.
set written [open $output.written]
set lines   [split [string trimright [read $written]] \n]
close $written
file delete $output.written

set seen {}
set kept {}
foreach line $lines {
  set found [regexp -all -inline -indices {get_lib_cells \{([^\}]*)\}} $line]
  foreach {names whole} [lreverse $found] {
    set cells [lmap name [string range $line {*}$names] { regsub {^[^/]+/} $name {*/} }]
    set line [string replace $line {*}$names [join [lsort -unique $cells]]]
  }
  if {$found ne {} && [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  lappend kept $line
}

set out [open $output w]
puts $out "# ----------------------------------------------------------------------"
puts $out [format "# %s  Standalone constraints of %s, %s mode" [file tail $output] \
             $::env(HANDOFF_TOP) $::env(HANDOFF_MODE)]
puts $out "# ----------------------------------------------------------------------"
puts $out ""
puts $out [join $kept \n]
close $out
puts [format "handoff sdc %s: %d lines" [file tail $output] [llength $kept]]
