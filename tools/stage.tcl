# ----------------------------------------------------------------------
# stage.tcl  Loads a level and runs the scripts of one stage
# ----------------------------------------------------------------------

set flow_level   $::env(FLOW_LEVEL)
set flow_stage   $::env(FLOW_STAGE)
set flow_corner  $::env(FLOW_CORNER)
set flow_reports $::env(FLOW_REPORTS)
set platform_dir $::env(PLATFORM_DIR)

source $::env(FLOW_SETTINGS)

# Kit and macros
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

# Design
# The first stage starts from the netlist, every later one from the
# previous stage's database.
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(FLOW_TOP)
} else {
  read_db $::env(FLOW_INPUT)
}
set ::sdc_without_drivers [info exists ::env(FLOW_SDC_WITHOUT_DRIVERS)]
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

foreach script $::env(FLOW_SCRIPTS) {
  puts "stage $flow_stage: $script"
  source $script
}

# Results
set output $::env(FLOW_OUTPUT)
if {[file extension $output] eq ".odb"} {
  write_db $output
  write_def [file rootname $output].def
}
