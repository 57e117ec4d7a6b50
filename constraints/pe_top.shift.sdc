# ----------------------------------------------------------------------
# pe_top.shift.sdc  Top constraints, scan shift mode
# ----------------------------------------------------------------------

set core_period 5000
set mgmt_period 5000

# Mode: the tester holds scan enable and test mode high during shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/pe_top.clocks.sdc
