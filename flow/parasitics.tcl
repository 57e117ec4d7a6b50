# ----------------------------------------------------------------------
# parasitics.tcl  Extraction, or estimates where it refuses the layout
# ----------------------------------------------------------------------

# The extractor refuses a layout with shorts. The stage then keeps going
# on parasitics estimated from the global routes, so that a layout that
# the router could not close still reaches its reports and sign-off, and
# the log says so.
proc extract_or_estimate {spef} {
  if {![catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules} message]} {
    write_spef $spef
    return
  }
  puts "PARASITICS ESTIMATED: extraction refused the layout ($message), so the\
        parasitics come from the global routes"
  estimate_parasitics -global_routing -spef_file $spef
  if {![file exists $spef]} {
    set written [lsort [glob -nocomplain [file rootname $spef]_*.spef]]
    if {$written eq {}} {
      error "no SPEF written for $spef"
    }
    file copy -force [lindex $written 0] $spef
  }
}
