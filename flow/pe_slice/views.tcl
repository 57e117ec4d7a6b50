# ----------------------------------------------------------------------
# views.tcl  Slice abstract and timing view for the top
# ----------------------------------------------------------------------

# Each corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
set_wire_rc -clock -layer $clock_wire_layer

# Wires
# A routed layout brings its extracted wires, and the constraints are
# read again on them, since the port budgets refer to the register
# nearest the mean clock arrival.
if {[info exists ::env(FLOW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_SPEF)
  read_sdc $::env(FLOW_SDC)
} else {
  estimate_parasitics -placement
}

set views [file dirname $::env(FLOW_OUTPUT)]
if {$flow_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pe_slice.lef
}
write_timing_model -library_name pe_slice_$flow_corner $::env(FLOW_OUTPUT)
