# ----------------------------------------------------------------------
# settings.tcl  Slice layout settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline
# The width is 561 steps of 0.432 um, the common grid of the M3 and M5
# pitches and the site, and leaves a 10.368 um channel at the top's slice
# pitch of 252.72 um. The height is 88 steps of 2.16 um, the most that
# keeps the top's monitor keep-out 7 um clear of slice 5 in a top 516.24
# um tall, whose width is then 3.98 times its height. At 24 channels the
# placed cells take about 11,540 um2 and the memories 14,827 um2. With
# some 6% more cells for the clock tree and hold repair, that is about
# 60% of this core, inside the 62% target.
set die_width            242.352
set die_height           190.080
set core_margin            1.080
set site_name            asap7sc7p5t
set site_width             0.054
set row_height             0.270

# Macro grid
# Macros sit on 2.16 um in y, the common multiple of the row height and
# the M4 pitch, so that their left-edge M4 pins lie on M4 tracks.
set macro_step_x           0.054
set macro_step_y           2.160

# Cell buffer row
# A bank edge carries 138 inputs with about five hold buffers each
# (50 um2 of BUFx2) and 266 port flops (97 um2 of SDFHx1), which fill
# 2.9 um of its 84 um at 60% density. With the 1.08 um halo a pin edge
# takes 4 um, two facing edges 8 um, and 4 um more carry the write bus
# north and south on M3, so a channel between pairs is 12.096 um (224
# sites).
set bank_master          fakeram_256x128
set bank_channel          12.096
set macro_halo             1.080

# Memories near the control logic
# Patterns on instance names find each group; the order within a group
# is the order of its names.
set link_master          fakeram7_256x32
set entry_master         fakeram7_128x64
set table_patterns       {*chan_table*}
set tx_policer_patterns  {*tx_polic* *polic*tx*}
set rx_policer_patterns  {*rx_polic* *polic*rx*}
set tx_counter_patterns  {*tx_count* *count*tx*}
set rx_counter_patterns  {*rx_count* *count*rx*}
set entry_gap              2.160

# Pins
# North and south pins need a vertical layer, and M6 is horizontal in this
# kit, so they stand on M5. One pin every 0.432 um (nine M5 tracks) keeps
# every pin on the top's M5 tracks at any slice origin on the 0.432 um
# grid.
set pin_layer            M5
set pin_track_offset       0.012
set pin_pitch              0.432
set pin_length             0.432

# Pin order, west to east, each bus from bit 0
# The configuration bus is westmost, towards the top's bus root, and clk
# stands near the middle of the north edge.
set north_pin_order {
  cfg_req_valid cfg_req_we cfg_req_addr cfg_req_wdata
  cfg_rsp_valid cfg_rsp_err cfg_rsp_rdata cfg_ready
  xbar_tx_tdata xbar_tx_tkeep xbar_tx_tlast xbar_tx_tuser xbar_tx_tvalid
  xbar_tx_stop
  clk rst_n scan_en test_mode scan_in scan_out
  xbar_rx_tdata xbar_rx_tkeep xbar_rx_tlast xbar_rx_tuser xbar_rx_tdest
  xbar_rx_tvalid xbar_rx_req xbar_rx_release xbar_rx_grant xbar_rx_yield
  xbar_rx_credit
}
set south_pin_order {
  mac_tx_tdata mac_tx_tkeep mac_tx_tlast mac_tx_tuser mac_tx_tvalid
  mac_tx_tready
  mac_rx_tdata mac_rx_tkeep mac_rx_tlast mac_rx_tuser mac_rx_tvalid
  mac_rx_tready
}

# Taps
# The sign-off tap rule is 30 um; taps every 25 um leave room at the ends
# of short rows beside the macros.
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance          25.000

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Straps
# The drop is set by point loads, not by the mean draw of about 1 uA/um2
# (run ir-slice-2). Clock buffers of 40 to 66 uA sit on rails of M1 and
# M2, 0.018 um each and 28 ohm/um together, which meet an M5 strap
# through a via stack of about 20 ohm. With straps of 0.12 um every
# 5.4 um, a 66 uA load midway between two read 2.5 mV on the rails alone,
# and 5.3 mV where a rail ran 5 um past its last strap, against the
# slice's 0.3% (2.1 mV). Straps of 0.216 um every 2.7 um halve the rail
# length and the strap's own resistance and read 1.1 to 1.5 mV on three
# placements. The M6 straps are the slice's supply pins and stay at
# 5.4 um, where the top's M7 lands on them.
set rail_width             0.018
set m5_strap_pitch         2.700
set m5_strap_width         0.216
set m5_strap_spacing       0.072
set m5_strap_offset        0.300
set m6_strap_pitch         5.400
set m6_strap_width         0.288
set m6_strap_spacing       0.096
set m6_strap_offset        0.513

# Memory straps
# The memories draw 5 to 6 mW each, 7 to 8.5 mA, over their M4 pin straps,
# and the drop analysis feeds each pin strap at its middle. M5 straps of
# 0.12 um every 5.4 um over them read 3.8 mV on fakeram7_128x64, most of
# it along M4 to the nearest strap and along that strap to M6. Straps of
# 0.216 um, with a pair over each memory's middle, read 1.1 mV.
set memory_strap_width     0.216
set memory_strap_spacing   0.072
set memory_strap_pitch     5.400

# Row ends
# A rail is fed only where an M5 strap crosses it in full, so a row that
# ends beside a memory or at the core edge can hang up to a strap pitch
# past its last strap, and the memories' early clock buffers stand at
# those ends. A row end whose nearest strap of a net lies further in than
# the reach (um) gets one of its own, as near the end as the clearance
# (um) to other straps lets it, which pdngen asks between straps of
# separate calls.
set row_end_reach          0.300
set row_end_clearance      0.192
set supply_pin_layer     M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Utilization counts cells, taps and memories over the core, and the
# specification's target is 62%. The placer packs to 70% where it must.
set place_density          0.70
set utilization_limit     62.0
set signal_layers        M2-M6
set clock_layers         M4-M6
set clock_wire_layer     M5
set port_buffer          BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Chains
set scan_chain_limit      2500
set scan_band_height      10.800
set sync_first_stage     {*first_stage*}

# Order after the tree, by leaf clock
# A step to a flop clocked more than the skew allowance (ps) later costs
# the given length (um) a ps, since it needs a hold buffer for about
# every 10 ps.
set scan_order_skew          10
set scan_order_cost           5

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Tree cells
# Buffers of one threshold keep the tree's delay alike at every corner.
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L

# Slew, in ps
# Sign-off holds clock pins to 60 ps of slew at TT. The slew aim is set
# at SS, which is slower.
set clock_max_slew            55

# Skew is left unbounded. The tree builder keeps back some 47 ps of a
# bound for legalizing and routing, so the 30 ps that sign-off allows
# registers on port paths around the mean cannot be met as a bound, and
# chasing it halved the leaf clusters: 1,714 buffers in ten levels and a
# mean latency of 349 ps on the placed slice, against 828 buffers in six
# levels, 289 ps and a spread of 31 ps without it.

# Memories clocked early
# The memories' clock pins come off the tree builder and each is driven
# by a buffer of its own, fed from the register tree where the memory
# arrives early by about its hold time (ps). The feed is a tree pin
# within the radius (um), where each um of distance costs as much as
# 0.1 ps of arrival error, and it is chosen again for up to four rounds
# until the error is within 5 ps.
set early_clock_masters  {fakeram*}
set early_clock_pin      clk
set early_clock_lead          50
set early_clock_buffer   BUFx8_ASAP7_75t_L
set early_clock_delay         20
set early_clock_radius        80
set early_clock_cost         0.1
set early_clock_rounds         4
set early_clock_error          5

# Ports under case analysis
# Scan enable and test mode are constant in both modes, and their trees
# are repaired for slew with case analysis lifted. Slews keep 20% of
# their limit in hand for the routed wires.
set constant_ports       {scan_en test_mode}
set repair_slew_margin        20

# Clock gates on late enables
# The request gate's enable comes from cfg_req_valid, 80 um away at the
# west end of the north edge, and the gate is clocked about 100 ps ahead
# of the register mean. The tree builder made it ICGx8DC, whose 73 ps of
# setup at SS left the enable 29 ps short, and ICGx5 gains 30 ps on the
# placed tree.
set clock_gate_masters   {u_slice_regs.u_gate_request.u_icg ICGx5_ASAP7_75t_SL}

# Repair after the tree, in ps
# Memory inputs need 50 ps of hold at every corner, which their typical
# view and its doubled derate already carry. The hold margin covers the
# difference between placement estimates and extracted wires.
set cts_setup_margin          10
set cts_hold_margin            5

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Global route capacity
# The kit's stock cut of a quarter left 149 gcell edges one track over
# their cut capacity, around the receive counters' pin edges. A fifth
# leaves some 35 such edges, all with free tracks, and detailed routing
# ends clean in five passes.
set route_adjustments    {M2-M6 0.20}

# Repair on global routes, in ps
set route_setup_margin         5
set route_hold_margin          5

# Hold repair mends only the ends that miss its margin. Left to keep
# slack in hand, it put 2,200 hold buffers on the global routes, where
# 18 ends missed the 5 ps margin and none missed hold, and 319 more on
# the extracted wires for 2 ends, which took the cells from 62.0% to
# 62.4% of the core (run route-slice-5).
set hold_missed_only           1

# The slack beyond the setup margin on the global routes is given back
# for area: with hold mended only where it missed, this took the cells
# from 62.1% to 62.04% of the core, setup from +19.3 to +20.3 ps and the
# SLVT share from 10.0% to 7.4% (trial layouts beside run route-slice-6).
set route_recover_power      100

# Repair on extracted wires, in ps
# Hold buffers put in on estimated wires can prove needless once the
# wires are extracted, and their setup cost shows on the port paths.
set eco_setup_margin           5
set eco_hold_margin            5

# Hold at the data inputs
# Hold repair sized the input buffers of 182 inputs into delay cells and
# added hold buffers behind them: xbar_rx_credit[7] reached its register
# through an HB2xp67 of 97.6 ps at SS and a hold buffer, and
# mac_rx_tdata[9] through 206 ps of delay cells, and both missed setup.
# The delay cells go back to the port buffer, and each input that then
# misses hold is padded at its pin. Only the data buses and credits are
# treated so: the hold buffers that the step takes out of an input's
# cone also serve the other inputs of shared logic, and with the frame
# controls and keep bits listed the input count missed hold at FF by
# 7.3 ps, and setup by 7.9 ps where a keep bit was padded.
set eco_port_hold_ports      {xbar_rx_credit* mac_rx_tdata* xbar_tx_tdata*}
set eco_input_buffer_names   input*
set eco_hold_buffer_names    hold*
set eco_hold_buffer_masters  {HB* BUF*}
set eco_port_hold_cells      {HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set eco_port_hold_small       15
set eco_port_hold_steps        8
set eco_port_restore_masters {HB*}
set eco_port_restore_buffer  BUFx4_ASAP7_75t_R

# Rounds of repair on extracted wires
# The padding at the inputs comes after the setup repair, and with the
# crowded receive grant one transmit input came out at -5.3 ps
# (xbar_tx_tuser[1], through a hold buffer, its input buffer and a delay
# cell). A second round repairs setup on the padded layout's wires.
set eco_rounds                 2

# Slew on the extracted wires
# The slack given back for area on the global routes took one inverter
# from INVx8 to INVx4 (rebuffer7841), whose output then read 389 ps of
# slew at SS against the SDC's 320 ps, in the flow's final report and in
# sign-off (run route-slice-6). The second round repairs slew first.
set eco_slew_rounds            {2}

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

# Fill
# Each gap takes fill of its neighbours' threshold, so every threshold's
# fill cells are listed.
set fill_cells           {
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
