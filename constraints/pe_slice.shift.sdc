# ----------------------------------------------------------------------
# pe_slice.shift.sdc  Slice constraints in scan shift
# ----------------------------------------------------------------------

set core_period 5000

source constraints/pe_slice.clocks.sdc

# Scan shift
# Shift mode holds scan enable and test mode high throughout.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/pe_slice.ports.sdc
