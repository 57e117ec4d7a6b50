# ----------------------------------------------------------------------
# pe_slice.ports.sdc  Slice drivers, loads and port budgets
# ----------------------------------------------------------------------

# Port groups
set mac_inputs   [get_ports -filter "direction == input"  {mac_rx_* mac_tx_tready}]
set mac_outputs  [get_ports -filter "direction == output" {mac_tx_* mac_rx_tready}]
set xbar_inputs  [get_ports -filter "direction == input"  {xbar_*}]
set xbar_outputs [get_ports -filter "direction == output" {xbar_*}]
set cfg_inputs   [get_ports -filter "direction == input"  {cfg_*}]
set cfg_outputs  [get_ports -filter "direction == output" {cfg_*}]
set test_inputs  [get_ports {rst_n scan_in*}]
set test_outputs [get_ports {scan_out*}]

# Drivers
# Timing views are written without drivers, because a driver on the clock
# port would be counted into every arc of the view.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads
set_load 4  $mac_outputs
set_load 15 $xbar_outputs
set_load 10 $cfg_outputs
set_load 10 $test_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# MAC side
set_input_delay  {*}$outside -max 420 $mac_inputs
set_input_delay  {*}$outside -min 0   $mac_inputs
set_output_delay {*}$outside -max 380 $mac_outputs
set_output_delay {*}$outside -min 0   $mac_outputs

# Crossbar side
set_input_delay  {*}$outside -max 420 $xbar_inputs
set_input_delay  {*}$outside -min 0   $xbar_inputs
set_output_delay {*}$outside -max 380 $xbar_outputs
set_output_delay {*}$outside -min 0   $xbar_outputs

# Configuration bus
set_input_delay  {*}$outside -max 420 $cfg_inputs
set_input_delay  {*}$outside -min 0   $cfg_inputs
set_output_delay {*}$outside -max 380 $cfg_outputs
set_output_delay {*}$outside -min 0   $cfg_outputs

# Reset and scan chains
set_input_delay  {*}$outside -max 420 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 380 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs
