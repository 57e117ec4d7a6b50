# ----------------------------------------------------------------------
# views.tcl  Slice abstract and timing view for the top
# ----------------------------------------------------------------------

# Each corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set views [file dirname $::env(FLOW_OUTPUT)]
if {$flow_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pe_slice.lef
}
write_timing_model -library_name pe_slice_$flow_corner $::env(FLOW_OUTPUT)
