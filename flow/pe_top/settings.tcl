# ----------------------------------------------------------------------
# settings.tcl  Top layout settings by stage
# ----------------------------------------------------------------------

set build_dir            build/pe_top
set slice_master         pe_slice

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Grid
# Slice origins, the slice pitch and the outline lie on 0.432 um, the
# least common multiple of the M3 pitch (0.036), the M5 pitch (0.048)
# and the site (0.054), so every slice pin lands on a track of the top.
set place_grid             0.432
set site_name            asap7sc7p5t

# Outline
# The height is 239 steps of 2.16 um (the least common multiple of the
# grid and the 0.27 um row). The monitor's bottom edge lies 50 um under
# mid-height, and it must clear the 190.08 um slices by some 7 um, so the
# die is 516.24 um tall. That leaves 315 um above the slice row for the
# north-going buses, the crossbar band and the host FIFOs. The width
# follows from the slice row below, 2,053.728 um for a 242.352 um slice,
# 3.98 times the height. The core is four rows inside.
set die_height           516.240
set core_margin            1.080

# Slice row
# Eight slices along the south edge over their MAC pins. Channels are 24
# grid steps (10.368 um, under the 12 um limit), the row starts 25 steps
# above the south edge, leaving 36 rows for the MAC port buffers, and 49
# steps in from the west and east edges. Rows keep 1.08 um off a slice.
set slice_count            8
set slice_channel         10.368
set slice_row_y           10.800
set slice_row_margin      21.168
set slice_halo             1.080

# Monitor keep-out
# The chip's 40 um process and thermal monitor with a 5 um halo, centred
# at two thirds of the width with its top edge at mid-height. Nothing is
# placed under it, and M1 to M7 are closed over it.
set monitor_size          50.000
set monitor_x_share        [expr {2.0 / 3.0}]
set monitor_layers       {M1 M2 M3 M4 M5 M6 M7}

# Gap under the monitor
# The north pins of slice 5 under the keep-out, about 116 at 0.432 um,
# must turn east or west in the gap below it. On M4 and M6 they need
# 3.2 um, so the gap must be at least 6.48 um (three steps of 2.16 um)
# with the halo and half the tracks spare. No cells are placed in it,
# from 10.8 um west of the keep-out to 10.8 um east of it, so that its
# tracks are left to those wires.
set monitor_clearance      6.480
set monitor_gap_margin    10.800

# Pins
# North and south pins stand on M5, west and east pins on M4, each on a
# track and reaching 0.24 um into the die.
set pin_layer_ns         M5
set pin_layer_we         M4
set pin_depth              0.240

# Register groups
# Each group's registers and clock gates are held in a region, found by
# patterns on instance names: %1$d stands for the slice, stream or hop,
# %2$s for its eight bits in an array flattened from eight by eight.

# Columns and streams
# The column registers and arbiters of slice p sit over it in a band
# 2.16 um above the monitor, where the crossbar's horizontal buses run;
# a column holds about 400 registers and gates (150 um2, 3% of its
# band). The FIFOs and arbiters of stream s sit under its pins along the
# north edge; a stream holds about 3,800 (1,110 um2, 18% of its region).
# The foot of the stream band is left to the transmit launch registers.
set column_band_gap        2.160
set column_band_height    21.600
set stream_band_height    43.200
set column_patterns {
  {^u_xbar_tx\.g_column\[%1$d\]\.}
  {^u_xbar_tx\.column_stop\[%1$d\]}
  {^u_xbar_rx\.g_column\[%1$d\]\.(column_|u_gate_column\.)}
  {^u_xbar_rx\.slice_(grant|yield|credit)\[(%2$s)\]\$}
}
set stream_patterns {
  {^u_xbar_tx\.g_stream\[%1$d\]\.(?!launch_|midspan1_|west_|east_|back_|u_gate_west\.|u_gate_east\.)}
  {^u_xbar_rx\.g_stream\[%1$d\]\.}
}

# Mid-spans
# A first mid-span holds about 160 registers and as many inverters
# (60 um2) in a region of 21.6 x 7.56 um, four sub-rows a level. The
# copies of one half share a block 162 um wide, where eight buses of 151
# to 156 bits enter and each leaves for four destinations. At 65 um its
# wires overfilled the block, and at 108 x 30.24 um the router's shorts
# gathered in the bands of the copies (run route-top-4).
# The arbiters of the half's columns and the result and stop registers
# of every stream sit in the same block.
set midspan_width         21.600
set midspan_row_height     7.560
set sub_rows               4
set copies_width         162.000

# The copies and the launch registers, where the buses end, take rows of
# 9.18 um. With every level at 7.56 um the router's shorts gathered in
# their bands (runs route-top-4 and route-top-6), and with every level at
# 9.18 um a return hop lost 57 ps at placement (run route-top-5).
set copies_row_height      9.180

# Each transmit bus starts with a launch register of about 160 registers,
# which splits the hop from the stream to the first mid-span. Launch
# registers take two sub-rows at the foot of the stream band. The first
# part of the hop carries the FIFO's 8:1 read multiplexer, about 100 ps,
# which counts as 250 um of buffered wire at 0.4 ps/um.
set launch_rows            2
set fifo_read_allowance  250.000
set tx_launch_patterns {
  {^u_xbar_tx\.g_stream\[%1$d\]\.launch_}
}
set tx_first_patterns {
  {^u_xbar_tx\.g_stream\[%1$d\]\.midspan1_}
}
set tx_west_patterns {
  {^u_xbar_tx\.g_stream\[%1$d\]\.(west_|u_gate_west\.)}
  {^u_xbar_tx\.west_dest\[%1$d\]}
}
set tx_east_patterns {
  {^u_xbar_tx\.g_stream\[%1$d\]\.(east_|u_gate_east\.)}
  {^u_xbar_tx\.east_dest\[%1$d\]}
}
set tx_arbiter_patterns {
  {^u_xbar_tx\.g_arbiter\[%1$d\]\.}
}
set rx_first_patterns {
  {^u_xbar_rx\.g_column\[%1$d\]\.midspan1_}
}
set rx_west_patterns {
  {^u_xbar_rx\.g_column\[%1$d\]\.(west_|u_gate_west\.)}
  {^u_xbar_rx\.west_control\[%1$d\]}
}
set rx_east_patterns {
  {^u_xbar_rx\.g_column\[%1$d\]\.(east_|u_gate_east\.)}
  {^u_xbar_rx\.east_control\[%1$d\]}
}

# Return registers
# Sixteen sub-rows of 2.16 um, which with the four mid-span levels fill
# 168.5 um of the 185.5 um between the bands. The first eight take each stream's transmit returns (result, stop and core
# ready), free to sit anywhere from the die centre to the x of the
# stream's receive first mid-span, where the hops to the stream and to
# the far copies are equal. The next eight take each stream's receive returns: its mid-span
# of 24 registers at that same x, and its copies at the two half centres.
set back_row_height        2.160
set tx_back_patterns {
  {^u_xbar_tx\.g_stream\[%1$d\]\.back_}
}
set rx_back_patterns {
  {^u_xbar_rx\.back_midspan\[%1$d\]}
}
set rx_west_back_patterns {
  {^u_xbar_rx\.back_west\[%1$d\]}
}
set rx_east_back_patterns {
  {^u_xbar_rx\.back_east\[%1$d\]}
}

# Core ready and core reset
# Core ready runs from the bridge through a register by the west copies,
# one at the die centre and one in each stream's returns. The core
# reset's root sits at the die centre, and its four branches at the
# middle of each quarter of the slice row. Both sit in a row of 7.56 um
# beside the top edge of the keep-out, at mid-height. The reset's
# synchronizer sits with the bridge beside the rst_n pin: at the centre,
# its first stage was some 1,000 um from the pin, the 709 ps bound from
# the pin read -335.6 ps on placement estimates, where no repair against
# a longer period relaxes it. With the path that far out, the first of
# those repairs inserted 19,187 buffers and resized 114,130 cells, where
# that of run route-top-16, at -235.0 ps, had inserted 22; global
# routing then left 43,281 tracks of overflow and the router some 25,000
# violations after seven passes (run route-top-17, stopped).
set ready_west_patterns {
  {^u_xbar_tx\.ready_west}
}
set centre_patterns {
  {^u_xbar_tx\.ready_midspan}
  {^u_reset_core\.g_pipelined\.root_n}
}
set reset_branches         4
set reset_branch_patterns {
  {^u_reset_core\.g_pipelined\.g_branched\.branch_n\[%1$d\]}
}

# Register bridge and configuration bus
# The bridge, about 220 registers, takes the west end beside the
# register pins. The bus has a hop of about 90 registers for each slice,
# over that slice's configuration pins, just above the slice row.
set bridge_width          60.480
set bridge_patterns {
  {^u_reg_bridge\.}
  {^u_reset_mgmt\.}
  {^u_reset_core\.u_sync\.}
  {^u_cfg_bus\.core_ready}
}
set cfg_hop_slices       {0 1 2 3 4 5 6 7}
set cfg_hop_patterns {
  {^u_cfg_bus\.g_hop\[%1$d\]\.}
  {^u_cfg_bus\.request_select\[%1$d\]}
}

# Taps
# The sign-off rule is 30 um; 25 um leaves room at the ends of the short
# rows in the slice channels.
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance          25.000

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set power_net            VDD
set ground_net           VSS
set supply_voltage         0.700

# Rails and cell straps of the top's own rows, as in the slice
set rail_width             0.018
set m5_width               0.120
set m5_spacing             0.072
set m5_pitch               5.400
set m5_offset              0.300
set m6_width               0.288
set m6_spacing             0.096
set m6_pitch               5.400
set m6_offset              0.513

# Upper mesh
# M7 lands on the slices' M6 supply pins every 10.8 um and feeds the
# cell straps elsewhere. M8 and M9 carry power alone, in 1.6 um straps
# with both nets in every 5.4 um (59% of the layer): M9 over the whole
# die, M8 over the slice row and at half that density above it. With
# 90 mW in each slice (0.72 W) and the bumps below, the drop read 0.83%
# on VDD and 0.71% on VSS, against the top's 1.7%.
set m7_width               0.544
set m7_pitch              10.800
set m7_offset              2.700
set m8_width               1.600
set m8_row_pitch           5.400
set m8_pitch              10.800
set m8_offset              1.350
set m9_width               1.600
set m9_pitch               5.400
set m9_offset              1.350

# Via cut pitches that keep the V6 and V8 spacing rules
set v6_cut_pitch           0.078
set v8_cut_pitch           0.114

# Bumps
# Both supplies alternate on a square array of 54 um, so bumps of one net
# stand 76 um apart on the diagonal. A 16 um pad covers three M9 straps of
# its net, each fed at three points along the pad.
set bump_pitch            54.000
set bump_pad              16.000
set bump_points            3

# M8 and M9 have no resistance in the platform; these are the
# extraction rules' values (kilohm per um at the least width).
set m8_resistance          8.4e-3
set m9_resistance          8.9e-3

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The top's cells fill about 5% of the free core, so the density bound
# only keeps each group from packing into one spot.
set place_density          0.60
set signal_layers        M2-M7
set clock_layers         M4-M7
set clock_wire_layer     M5
set port_buffer          BUFx4_ASAP7_75t_R

# Estimates
# The long nets between the groups run on M4 to M7, which the router
# takes for their low resistance, so signal wires are estimated on M4
# and M5, the more resistive pair of the four. Short nets in the groups
# lie lower, but their resistance counts for little.
set signal_wire_layers   {M4 M5}

# Repeaters
# Most SLVT cells of a repair are repeaters on long wires, where wire
# delay prevails, so buffers and inverters are held to RVT and LVT and
# the SLVT share is left to logic on late paths (at most 28% of cells).
set repeater_dont_use    {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}

# Long nets
# The crossbar's hops run 500 to 900 um. On M2 and M3 such a wire costs
# about 0.9 ps/um even when buffered, and about half of that on M4 to M7,
# so nets that span more than 100 um keep to M4 to M7 (run place-top-5).
# Holding those over 300 um to M6 and M7 as well gained 90 ps at
# placement, but left M6 as the only horizontal layer for them, and the
# router ended with 299,000 shorts on M6 (run route-top-1).
set long_net_layers      {100 M4-M7}

# Repairs
# Cells take under 3% of the core, so area is cheap: a point of period
# is priced at 20% of area, ends that can close are closed even while
# the worst cannot, and a late register with far loads may be copied.
# The clock tree to come has some 150 ps of unshared insertion across
# the die, which the 5% derate on both sides turns into about 15 ps of
# setup margin. Repair first aims at 950 and 800 ps, each within reach
# of the last, and then at the period.
set repair_options       {-area_per_period 20 -close_reachable 1 -copy_registers reset}
set repair_effort        high
set relaxed_periods      {950 800}
set setup_margin          15

# Reset copies
# A copy of the core reset serves registers in several regions (a
# stream's own, its mid-span and return rows, and both copies blocks),
# so it is placed where its farthest load is nearest. Each copy drives
# one gate, which joins the pin in test mode, and the gate moves with it.
set spread_registers     {^u_reset_core\.pipeline_n\[}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chain_limit      2500
set scan_band_height      10.800
set sync_first_stage     {*first_stage*}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Tree cells
# Buffers of one threshold keep the tree's delay alike at every corner.
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L

# Skew and slew, in ps
# Across a die of 2 mm the skew aim is looser than the slice's.
set clock_max_skew            40
set clock_max_slew            55

# Trunk
# The top's trunk is built by its own script, and the tree builder only
# builds below its taps. One branch runs from the clk pin down to the
# slice level just above the keep-out, splits three times at 2, 1 and
# 1/2 slice pitches (252.72 um) to the slice centres and drops to each
# slice clock pin. The other runs down to the middle of the register
# band, splits once more to sixteen leaves half a slice apart, and each
# leaf feeds a tap 95 um above and one 95 um below. Repeaters stand at
# most 170 um apart, which kept their slew near 60 ps at SS.
set clock_trunk_script       flow/pe_top/clock_trunk.tcl
set clock_trunk_port         clk
set clock_trunk_buffer       BUFx16f_ASAP7_75t_L
set clock_trunk_repeat       170
set clock_trunk_pin_depth      3.0
set clock_slice_trunk_y      268.0
set clock_slice_splits       {505.44 252.72 126.36}
set clock_slice_reach         20.0
set clock_top_trunk_y        387.0
set clock_top_splits         {505.44 252.72 126.36 63.18}
set clock_tap_offsets        {-95.0 95.0}

# Trunk wires
# The trunk's runs keep to M6 and M7, the least resistive signal pair.
# Routed globally on M4 to M7 they put the slice pins 150 to 235 ps
# later than the placement estimate, and on M6 and M7 100 to 200 ps
# (run route-top-8). The levelling buffers and the tap groups stay low.
set clock_trunk_nets     {^clock_trunk_(root|slice_|top_|feed_|tap_[0-9]+_[0-9]+_out)}
set clock_trunk_layers   M6-M7

# Levelling
# The slice's registers have a mean clock latency of 288.5 ps at SS in
# its final layout (pe_slice 6_final_clock.txt), so each slice pin must
# lead the top's register mean by that much on extracted wires. Levelled
# to 290 ps on placement estimates, the slice pins led by 251 to 270 ps
# once routed and extracted (run route-top-8), so the trunk aims 30 ps
# further. Every gate below a tap, and the other registers of each tap,
# are brought up to the latest of them by delay buffers, each first
# taken at 25 ps, on a sample of 20 registers.
set clock_slice_insertion    320
set clock_trunk_delay_buffer BUFx4_ASAP7_75t_L
set clock_level_step          25
set clock_level_samples       20
set clock_level_rounds         3

# Ports under case analysis
set constant_ports       {scan_en test_mode}
set repair_slew_margin        20

# Repair after the tree, in ps
set cts_setup_margin          10
set cts_hold_margin           10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Global route capacity
# A fifth off every layer, as in the slice, and more off M4 and M6,
# which carry the crossbar's horizontal buses. The global route saw
# room there while the router's shorts on M6 and M4 grew to 812,000 in
# the bands of the copies and first mid-spans (run route-top-4).
set route_adjustments    {M2-M3 0.20 M4 0.35 M5 0.20 M6 0.35 M7 0.20}

# Detailed route
# With the launch registers and a fifth off M4 and M6, the router's count
# went from 1,180,686 to 811,728 in four rounds (run route-top-4); with
# 35% off them it went from 213,008 to 3,635 in three (run route-top-5).
# It stops after fifteen rounds, so that a layout that does not close
# still reaches its reports. After ten rounds one short was left, and
# extraction refuses a layout with a short (run route-top-9).
set route_end_iteration       15

# A route that ends its rounds with violations is routed on from its own
# wires. After fifteen rounds 5,462 were left, most of them shorts on M6
# over the receive FIFOs of stream 5 (run route-top-18), and a second
# call from those wires left none after eight rounds, in six minutes at
# eight threads (run route-top-21). The make call gives the number of
# calls, three unless CI gives one.

# Repair on global routes and on extracted wires, in ps
# Timing is not repaired on global routes at the top, only their slew
# and load. Their estimate read -346 ps where the tree's placement
# estimate had read -77.5 ps, only at the host ports. Repaired there,
# setup took 24,469 buffers and 164,707 resizes, 65,956 of them down,
# and 4,083 ends that had met then missed (run route-top-9). Setup is
# repaired on the extracted wires instead.
# Hold is repaired after the tree and on extracted wires, not on the
# global routes, whose slice pins lie 100 to 200 ps late. Repaired there,
# each MAC input took six hold buffers and then missed setup by up to
# 350 ps once routed (run route-top-7). After the repair the global route
# starts afresh: its incremental pass left 34,276 tracks of overflow
# where a new one left 635 (run route-top-8).
set route_hold_repair          0
set route_setup_repair         0
set route_after_repair      full
set route_setup_margin         5
set route_hold_margin          5
set eco_setup_margin           5
set eco_hold_margin            5

# Slice pins on the routed layout
# Extracted with each via's resistance, the slice pins led the register
# mean by only 175 to 223 ps at SS, against the slice's mean register
# latency of 288.5 ps, though the trunk aimed at 320 ps on placement
# estimates (run extract-top-1). Before the repair, the slice pins are
# delayed to the latest of them and the register or slice branch takes
# delay buffers until the slice registers are at the register mean at SS.
# The slice's mean register latency in its final layout extracted with
# the vias is 299.1 ps at SS and 181.8 ps at FF (pe_slice
# 6_final_clock.txt, run route-slice-4).
set eco_slice_lead         299.1
set eco_slice_lead_fast    181.8
set eco_slice_clock_pin      clk
set eco_level_branch         clock_trunk_top_drop_1
set eco_slice_branch         clock_trunk_slice_drop_1
set eco_level_buffer         BUFx4_ASAP7_75t_L
set eco_level_step            25
set eco_level_tolerance       10
set eco_lead_sample_step      20

# Clock units on the routed layout
# The trunk's units, levelled within 44 ps on placement estimates, spread
# over about 170 ps once routed and extracted, and the worst setup paths
# lost 125 to 150 ps to it (run route-top-15). Units earlier than the
# mean that nine in ten of them reach take buffers at their heads.
set eco_unit_groups      {^(clock_trunk_tap_[0-9]+_(gates|registers))_out$}
set eco_unit_registers   {^(SDF|DFF)}
set eco_unit_samples          12
set eco_unit_share           0.9
set eco_unit_tolerance        10

# Hold on the routed layout
# The routed top misses hold at 6,441 ends, most of them the host inputs'
# FIFO entries, which also hold the worst setup. Repaired there, hold
# took 22,669 buffers, and the new wires left the router at 41,550
# violations two rounds later (run route-top-8). Hold is repaired after
# the tree only, so the route stays clean, and the misses stand open
# until those ends are mended.
set eco_hold_repair            0

# Route after the repair on extracted wires
# The repair there added 27,328 buffers and resized 39,742 cells, and the
# router, given the 70,064 nets that these touched round the old wires,
# went from 314,642 violations to 105,179 in five rounds. Past 5,000
# touched nets every wire is routed afresh, as in the route stage. That
# route went from 99,670 violations to 7 in fifteen rounds, so the router
# is called again from its own wires while any are left, three calls in
# all (run route-top-10).
set eco_afresh_nets         5000
set eco_route_calls            3

# Rounds of repair on extracted wires
# The repair prices the wires that it changes by estimate. On the
# crossbar's hops the routed wires came out longer and more coupled: the
# stage loads of one hop were 1.1 to 2.1 times their estimate, the hop
# took 660 ps extracted against 394 ps estimated, and a hop that the
# repair had left near -25 ps read -174.5 ps (run route-top-11). No one
# factor on the estimate fits: the factor that brought the receive FIFO's
# path to its extracted slack left that hop 175 ps optimistic and put
# the worst estimate 200 ps below the extracted one. Each later round
# repairs again on the last round's extracted wires. Two rounds took the
# worst setup from -174.5 to -89.7 ps; the second only resized 244 cells
# and left a hop of seven INVx3 and INVx4 at about 86 ps a stage as the
# worst path (run route-top-12).
set eco_rounds                 2

# Repair on the extracted wires of this RTL
# On the clean route of run route-top-21 the first round levelled the
# clock units and slice pins and repaired setup from -235.9 to -174.7 ps,
# but its delay buffers left hold at FF at -119.9 ps (TNS -279.6 ns) from
# -68.9 ps, and the second round's fresh route of 142,983 nets still had
# 33,000 violations after six passes when it was stopped. The repair is
# left out until its clock levelling keeps hold, and the routed layout is
# the final one.
set eco_repair                 0

# Slew on the extracted wires
# After two rounds 6 pins stood over the SDC's 320 ps at SS, the worst at
# 412.4 ps, since no step after the tree repairs slew (run route-top-12).
# Repaired in a third round with the tree's margin, 25 buffers and 18
# resized cells left no pin over, for 0.9 ps of setup, but that round's
# route and extraction took some 15 minutes and its setup repair was
# taken back by the repair itself (runs route-top-14 and route-top-15).
# Repaired in the first round, the setup repair took another course, and
# the router still had 2,871 violations after 13 of its 15 passes (run
# route-top-13, stopped). The second round, whose setup repair only
# resizes a few hundred cells, repairs slew first.
set eco_slew_rounds            {2}

# A route left with a few violations is repaired all the same, since the
# repair routes every wire afresh: the route of the via-extracted flow
# ended its fifteen rounds with 138 (run route-top-11).
set eco_route_violations    1000

# Hold at the host and MAC inputs
# A host input's window is narrow: hold at FF wants about 90 ps behind
# the pin, against 140 ps of setup at SS, and a delay cell costs 2.6
# times its FF delay at SS (HB1xp67 12 ps at FF for 32 ps at SS). The
# repair after the tree padded each input and each of its loads, and
# left setup and hold both missed on some inputs. On extracted wires that
# padding is taken out, and delay cells go between each pin and its input
# buffer, HB1xp67 for a miss up to 15 ps and HB3xp67 beyond, at most
# eight, as long as the worse of the two sides improves. The MAC inputs
# feed the slice pins directly, and with the vias extracted they missed
# hold at FF by up to 69.4 ps on the route (run route-top-11), since the
# wire-bound slice trunk loses less of its delay at FF than the registers'
# trees do; they are padded the same way.
set eco_port_hold_ports      {host* mac*}
set eco_input_buffer_names   input*
set eco_hold_buffer_names    hold*
set eco_hold_buffer_masters  {HB* BUF*}
set eco_port_hold_cells      {HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set eco_port_hold_small       15
set eco_port_hold_steps        8

# Hold repair also pads by sizing an input's own buffers into delay
# cells, which keep their names: a host data input reached its FIFO
# entries through two HB1xp67 cells, 295 ps at SS, and missed setup by
# 164.2 ps with 143.8 ps of hold slack left at SS (run route-top-11).
# Those cells become the port buffer again before the padding.
set eco_port_restore_masters {HB*}
set eco_port_restore_buffer  BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

# Fill
# The core is 94% empty. Plain fill made 22.1 million instances, a DEF
# of 2.5 GB whose sign-off sessions took 31 to 36 GB each (run
# signoff-top-1), and decap cells in the open field still left 4.1
# million, whose shapes took sign-off's own process past 39 GB (run
# signoff-top-4). The kit's rules have no density bar, so fill stands
# only near cells: gaps under a micron are filled whole, and wider ones
# 0.216 um (four sites) from each cell.
set fill_gap_limit         1.0
set fill_edge              0.216
set fill_cells           {
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
