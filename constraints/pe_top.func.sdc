# ----------------------------------------------------------------------
# pe_top.func.sdc  Top constraints, functional mode
# ----------------------------------------------------------------------

set core_period 709
set mgmt_period 4000

# Mode: scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/pe_top.clocks.sdc

# Scan ports act only in shift: scan enable holds every scan input away
# from its flops and no one reads the scan outputs. Their paths run the
# length of the row, so in this mode they are bounded by the shift
# period instead of the core period.
set_max_delay 5000 -from $scan_inputs
set_max_delay 5000 -to $scan_outputs
