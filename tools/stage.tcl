# ----------------------------------------------------------------------
# stage.tcl  Loads a level and runs the scripts of one stage
# ----------------------------------------------------------------------

set flow_level   $::env(FLOW_LEVEL)
set flow_stage   $::env(FLOW_STAGE)
set flow_corner  $::env(FLOW_CORNER)
set flow_corners $::env(FLOW_CORNERS)
set flow_reports $::env(FLOW_REPORTS)
set platform_dir $::env(PLATFORM_DIR)

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] layout_options.tcl]

# Kit and macros
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

# Libraries, one set a corner
# A stage with several corners times setup and hold at each of them, and
# the first corner leads repair and reports.
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib $::env(FLOW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(FLOW_LIBS_$flow_corner) {
    read_liberty $lib
  }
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

# Constraints
# Once the tree is built, port budgets count from the mean clock arrival
# of the registers, which the SDC finds only with this flag set.
set ::sdc_without_drivers [info exists ::env(FLOW_SDC_WITHOUT_DRIVERS)]
set ::clock_tree_built    [info exists ::env(FLOW_CLOCK_TREE_BUILT)]
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Results
# A script may write them early, before a step that would change the
# layout only for its own reports.
set stage_saved 0
proc save_stage {} {
  set output $::env(FLOW_OUTPUT)
  if {[file extension $output] eq ".odb"} {
    write_db $output
    write_def [file rootname $output].def
  }
  set ::stage_saved 1
}

foreach script $::env(FLOW_SCRIPTS) {
  puts "stage $flow_stage: $script"
  source $script
}

if {!$stage_saved} {
  save_stage
}
