# ----------------------------------------------------------------------
# pe_top.clocks.sdc  Top clocks and port budgets of both modes
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------
set mac_inputs   [get_ports {mac*_tx_tready mac*_rx_tdata[*] mac*_rx_tkeep[*]
                             mac*_rx_tlast mac*_rx_tuser mac*_rx_tvalid}]
set mac_outputs  [get_ports {mac*_tx_tdata[*] mac*_tx_tkeep[*] mac*_tx_tlast
                             mac*_tx_tuser mac*_tx_tvalid mac*_rx_tready}]
set host_inputs  [get_ports {host*_tx_tdata[*] host*_tx_tkeep[*] host*_tx_tlast
                             host*_tx_tuser[*] host*_tx_tvalid host*_rx_tready}]
set host_outputs [get_ports {host*_rx_tdata[*] host*_rx_tkeep[*] host*_rx_tlast
                             host*_rx_tuser[*] host*_rx_tvalid host*_tx_tready}]
set reg_inputs   [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs  [get_ports {reg_ack reg_err reg_rdata[*]}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 $mac_outputs
set_load 15 $host_outputs
set_load 10 $reg_outputs
set_load 10 $scan_outputs

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# MAC side, where the MACs abut
set_input_delay {*}$core_outside -max 250 $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs
set_output_delay {*}$core_outside -max 250 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# Host side
set_input_delay {*}$core_outside -max 340 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 340 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Register port
set_input_delay {*}$mgmt_outside -max 1800 $reg_inputs
set_input_delay {*}$mgmt_outside -min 0 $reg_inputs
set_output_delay {*}$mgmt_outside -max 1800 $reg_outputs
set_output_delay {*}$mgmt_outside -min 0 $reg_outputs

# Scan chains, a fifth of the shift period each side of the tester
set_input_delay {*}$core_outside -max 1000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 1000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# ----------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------
# rst_n and mgmt_rst_n are asynchronous pins that enter through a
# synchronizer of their own clock, so they are bounded to one period of
# that clock and have no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $mgmt_period -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# clk and mgmt_clk are asynchronous. The register bridge holds its data
# while a handshake crosses through two-flop synchronizers, so the data
# must settle within one core period and needs no hold check.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
