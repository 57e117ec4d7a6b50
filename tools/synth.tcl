# ----------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ----------------------------------------------------------------------

set top     $::env(FLOW_TOP)
set reports $::env(FLOW_REPORTS)

set_thread_count 4

# Libraries
# The first Liberty file sets the units, so the macros come last.
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set_dont_use $::env(FLOW_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Registers
# Registers keep their names and polarity, so that the sign-off RTL check
# and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set read_options [list -top $top]
foreach folder $::env(FLOW_INCLUDES) {
  lappend read_options -include $folder
}
foreach module $::env(FLOW_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(FLOW_RTL)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Build
synthesize

# Reports
report_results                  > $reports/1_synth_results.txt
report_cell_usage               > $reports/1_synth_cells.txt
report_checks -path_count 20    > $reports/1_synth_paths.txt
report_estimate                 > $reports/1_synth_estimate.txt

write_netlist $::env(FLOW_OUTPUT)
