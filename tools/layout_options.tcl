# ----------------------------------------------------------------------
# layout_options.tcl  Layout tool settings beyond OpenROAD's commands
# ----------------------------------------------------------------------

# Session
# The repairs would otherwise buffer nets against crosstalk, which no
# limit asks for and which filled whole channels at the top. Sign-off
# wants a buffer at every port, which timing repair would otherwise take
# out where it does not pay.
proc layout_tool_settings {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}

# Clock tree
# Without a skew bound the tree builder spends skew on timing.
proc layout_tool_tree_options {} {
  set options {}
  foreach {name option} {
    clock_max_skew -max_skew
    clock_max_slew -max_slew
  } {
    if {[info exists ::$name]} {
      lappend options $option [set ::$name]
    }
  }
  return $options
}

# Hold repair
# Without -hold_missed_only the hold repair also pads ends that already
# meet its margin, to keep slack in hand. A level that sets
# hold_missed_only to 1 has its hold repair mend only the ends that miss
# the margin.
proc layout_tool_hold_options {} {
  if {[info exists ::hold_missed_only] && $::hold_missed_only} {
    return {-hold_missed_only}
  }
  return {}
}
