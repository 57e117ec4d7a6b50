# ----------------------------------------------------------------------
# parasitics.tcl  Extraction, or estimates where it fails
# ----------------------------------------------------------------------

# Extraction runs in OpenROAD, on the DEF that the stage has written
# beside the SPEF (flow/extract.tcl says why). Where it fails, the stage
# keeps going on parasitics estimated from the global routes, so that a
# layout that the router could not close still reaches its reports and
# sign-off, and the log says so.
set ::extract_script [file join [file dirname [info script]] extract.tcl]

proc extract_or_estimate {spef} {
  set def [file rootname $spef].def
  set log [file rootname $spef]_extract.log
  set ::env(EXTRACT_LEFS)  $::env(FLOW_LEFS)
  set ::env(EXTRACT_DEF)   $def
  set ::env(EXTRACT_RC)    $::platform_dir/setRC.tcl
  set ::env(EXTRACT_RULES) $::platform_dir/rcx_patterns.rules
  set ::env(EXTRACT_SPEF)  $spef
  file delete -force $spef
  set script $::extract_script
  if {![file exists $def]} {
    error "no DEF $def to extract"
  }
  if {![catch {exec openroad -no_splash -no_init -threads 1 -exit $script > $log 2>@1}] &&
      [file exists $spef]} {
    return
  }
  puts "PARASITICS ESTIMATED: extraction failed (see $log), so the\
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
