# ----------------------------------------------------------------------
# pe_slice.func.sdc  Slice constraints in functional mode
# ----------------------------------------------------------------------

set core_period 709

source constraints/pe_slice.clocks.sdc

# Functional mode
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/pe_slice.ports.sdc
