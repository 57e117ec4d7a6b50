# ----------------------------------------------------------------------
# handoff_timing.tcl  Worst slack and unconstrained ends of one SDC
# ----------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The project's SDC finds its port budgets' reference once the tree is
# built and its clocks are propagated, as in sign-off. A hand-off SDC
# must need neither, so it is read alone.
set project [expr {$::env(HANDOFF_KIND) eq "project"}]
if {$project} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
set said [sta::redirect_string_end]
foreach line [split [string trim $said] \n] {
  if {$line ne ""} {
    puts "sdc_message $line"
  }
}
if {$failed} {
  puts "sdc_error $message"
  exit 1
}
if {$project} {
  set_propagated_clock [all_clocks]
}

# Worst slack
puts [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Unconstrained ends, and ports without a delay
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay
set ends [sta::redirect_string_end]
foreach line [split $ends \n] {
  if {[string match "  *" $line]} {
    puts "unconstrained [string trim $line]"
  }
}
