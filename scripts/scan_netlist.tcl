# ----------------------------------------------------------------------
# scan_netlist.tcl  Netlist of a placed or routed database
# ----------------------------------------------------------------------

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
