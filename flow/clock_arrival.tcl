# ----------------------------------------------------------------------
# clock_arrival.tcl  Clock arrivals at the leading corner
# ----------------------------------------------------------------------

# Late rising arrival of a pin at the leading corner
proc rise_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene $::flow_corner -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  return $late
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [rise_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pins"
  }
  return [expr {$sum / $count}]
}

proc memory_arrival {iterm} {
  rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
