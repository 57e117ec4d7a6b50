# ----------------------------------------------------------------------
# extract.tcl  Extraction of a routed layout, with each via's resistance
# ----------------------------------------------------------------------

# Run by OpenROAD on the DEF that a stage has just written. The layout
# tool's own extraction gives vias no resistance, since the technology
# LEF states none: on the routed top that put the slice clock pins 68 ps
# early at FF against an extraction with them, along trunks that climb
# from M1 to M7 at every buffer (run extract-top-1). Here each cut layer
# takes the platform's resistance for it, which the platform states for
# its estimates in kilohms a cut.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set file [open $::env(EXTRACT_RC)]
set text [read $file]
close $file
set cuts [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
if {$cuts eq {}} {
  error "no cut resistance in $::env(EXTRACT_RC)"
}
set tech [ord::get_db_tech]
foreach {- name kilohms} $cuts {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no cut layer $name for its resistance"
  }
  $layer setResistance [expr {$kilohms * 1000.0}]
  puts [format "cut %s: %.1f ohms" $name [expr {$kilohms * 1000.0}]]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACTION DONE"
