======================================
S-channel port extender: integration
======================================

1 Hand-off
==========

The port extender is handed to chip integration as two levels. The slice
``pe_slice`` is hardened once and placed eight times in the top
``pe_top``. Each level is built by make from a clean checkout, and every
view is written under the build folder. The table below lists the views
and the state of each at this revision.

================================ ================ ===================================
View                             Level            State
================================ ================ ===================================
Final database, DEF and GDS      Both             Built by ``make pe_top-final``; the
                                                  top is routed clean and misses
                                                  timing
Abstract (LEF)                   Slice            Built from the final slice
Timing views (Liberty SS/TT/FF)  Slice            Built from the final slice and its
                                                  SPEF, one session a corner, without
                                                  drivers
Netlist and SPEF                 Both             Final netlist; SPEF extracted by
                                                  OpenROAD with each via's
                                                  resistance
SDC by mode                      Both             One standalone file a mode, written
                                                  on the final netlist with every
                                                  reference resolved, and read back
                                                  alone by ``make check-handoff``
Pin tables                       Top              Committed in doc/pins, checked
                                                  against the latest layout
================================ ================ ===================================

``make handoff`` copies these views of both levels into one folder of the
build. The slice's views carry the insertion delay of its routed clock
tree (a mean register latency of 295.0 ps at SS and 183.1 ps at FF), by
which the top's clock trunk makes the slice pins lead its registers.
The kit's memory macros have no layout of their own, and their cells
are empty in both GDS files. Sign-off's DRC of the top flags rule M4.W.3
on the pads of the slice's memory-grid vias over the memories' M4
supply pins, which the slice's own run passes (run signoff-top-6).
Whoever places the real memories replaces these cells and checks those
pads against the memories' own pins.

2 Outline and keep-out
======================

The top is 2,053.728 x 516.24 um, and its width is 3.98 times its height.
It holds eight slices of 242.352 x 190.08 um under the monitor keep-out.
The chip's monitor and its halo take 50 x 50 um centered at
two thirds of the width, with the top edge at mid-height. Nothing of the
design is placed there, and no wire of it runs there on M1 to M7. M8 and
M9 carry power over it.

3 Pins
======

MAC pins are on M5 at the south edge, each port directly under its slice's
own pins, in port order. Host pins are on M5 at the north edge in stream
order, and ``clk`` is at the middle of that edge. The register port, the
resets and ``mgmt_clk`` are on M4 at the west edge, and the test pins on
M4 at the east edge. The floorplan script places every pin on a track
and stops if a slice pin misses the top's M5 tracks.

4 Port budgets
==============

The budgets outside each level are those of the design specification,
section 14. The slice's crossbar and configuration budgets are still the
first ones (420 ps on inputs and 380 ps on outputs). The flat timing
script (``make flat-timing``) times the top with each slice's netlist and
parasitics. Its sixth run (run flat-top-6) was made on the final top of
run route-top-15 and the slice of run route-slice-3, with both levels'
parasitics extracted with each via's resistance. The table below gives each slice pin group's budget and its
worst flat slack over the eight copies, setup at SS and hold at FF, in
ps.

================== ============ ============ ============
Pin group          Budget       Setup SS     Hold FF
================== ============ ============ ============
xbar_tx_tdata      420 in       +56.5        -8.2
xbar_tx_tkeep      420 in       +105.9       -7.4
xbar_tx_tuser      420 in       +91.8        +43.2
xbar_tx_tvalid     420 in       +96.5        +37.6
xbar_tx_stop       380 out      +122.8       +95.4
xbar_rx_tdata      380 out      +121.9       +27.3
xbar_rx_tkeep      380 out      +62.6        +36.5
xbar_rx_tuser      380 out      +60.0        +30.1
xbar_rx_req        380 out      +51.0        +22.2
xbar_rx_release    380 out      +30.4        +22.6
xbar_rx_grant      420 in       +84.5        +20.6
xbar_rx_credit     420 in       +122.2       +17.6
cfg_req_addr       420 in       +139.6       +5.7
cfg_req_wdata      420 in       +119.0       -4.9
cfg_rsp_valid      380 out      +30.8        +47.6
cfg_rsp_rdata      380 out      +203.3       +37.4
mac_tx_tdata       380 out      +3.5         +39.0
mac_tx_tready      420 in       +13.4        -6.5
mac_rx_tdata       420 in       +7.9         -7.1
mac_rx_tlast       420 in       +13.0        -22.3
mac_rx_tvalid      420 in       +11.5        -18.5
mac_rx_tready      380 out      +8.7         +46.3
================== ============ ============ ============

Every group meets setup at SS. At FF the transmit bus into the slices
misses hold by up to 8.2 ps, whose input step in the slice now restores
the port buffers and pads at the pin against the slice's FF view; the
MAC inputs miss hold by 5.5 to 22.3 ps (mac_rx_tlast the worst), the
MAC transmit ready by 6.5 ps, and the configuration request's data by
4.9 ps. The MAC inputs took delay cells for hold in the top's repair,
judged against the slice's FF view, and meet hold there. The two timings
differ in the slice's model (its FF view against its netlist) and in the
budgets' mean, which flat timing takes over the slices' registers too;
which of the two moves these pins has not been found. These misses lie
in the padding, so no budget is changed. The worst flat slack of the
whole design, -109.9 ps setup at SS and -80.1 ps hold at SS, is the
top's own: the transmit mid-span hop and the host inputs, as in run
route-top-15.

5 Power
=======

Each slice draws its supply from its M6 straps, which the top's M7 grid
lands on. The top's grid rises to M9, whose straps are the supply pins of
the design. Bumps are modeled as a 54 um array of alternating VDD and VSS
pads, each fed at several points on the M9 straps under it. The static
drop is shared as 0.3% in the slice and 1.7% in the top.
