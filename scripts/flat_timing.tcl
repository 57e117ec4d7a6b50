# ----------------------------------------------------------------------
# flat_timing.tcl  Top timed with every slice's netlist and parasitics
# ----------------------------------------------------------------------

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set report   $::env(FLAT_REPORT)
set slices   $::env(FLAT_SLICES)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pe_top

# Parasitics of the top, then of each slice copy under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $slices {
  read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/pe_top.$mode.sdc
set_propagated_clock [all_clocks]

# Worst slack through each group of slice pins, over the eight copies
set groups {
  xbar_tx_tdata xbar_tx_tkeep xbar_tx_tlast xbar_tx_tuser xbar_tx_tvalid xbar_tx_stop
  xbar_rx_tdata xbar_rx_tkeep xbar_rx_tlast xbar_rx_tuser xbar_rx_tdest xbar_rx_tvalid
  xbar_rx_req xbar_rx_release xbar_rx_grant xbar_rx_yield xbar_rx_credit
  cfg_req_valid cfg_req_we cfg_req_addr cfg_req_wdata cfg_rsp_valid cfg_rsp_err
  cfg_rsp_rdata cfg_ready
  mac_tx_tdata mac_tx_tkeep mac_tx_tlast mac_tx_tuser mac_tx_tvalid mac_tx_tready
  mac_rx_tdata mac_rx_tkeep mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_rx_tready
  rst_n scan_in scan_out
}

proc worst {kind pins} {
  set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1]
  if {$paths eq {}} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set out [open $report w]
puts $out [format "# flat timing of pe_top, mode %s, corner %s" $mode $corner]
puts $out [format "%-18s %10s %10s %6s" group setup_ps hold_ps pins]
foreach group $groups {
  set pins {}
  foreach instance $slices {
    set found [get_pins -quiet "$instance/$group $instance/$group\[*\]"]
    if {$found ne {}} {
      lappend pins {*}$found
    }
  }
  if {$pins eq {}} {
    error "no slice pins of group $group"
  }
  puts $out [format "%-18s %10s %10s %6d" $group [worst max $pins] [worst min $pins] [llength $pins]]
}
puts $out [format "%-18s %10.1f %10.1f" all [worst_slack -max] [worst_slack -min]]
close $out
puts "flat timing $mode $corner: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
