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
                                                  top's route does not close yet
Abstract (LEF)                   Slice            Built from the final slice
Timing views (Liberty SS/TT/FF)  Slice            Built from the final slice and its
                                                  SPEF, one session a corner, without
                                                  drivers
Netlist and SPEF                 Both             Final netlist; the top's SPEF is
                                                  estimated from its global routes
                                                  while extraction refuses its shorts
SDC by mode                      Both             Committed in the constraints folder
Pin tables                       Top              Committed in doc/pins, checked
                                                  against the latest layout
================================ ================ ===================================

``make handoff`` copies these views of both levels into one folder of the
build. The slice's views carry the insertion delay of its routed clock
tree (about 330 ps at SS), by which the top's clock trunk makes the slice
pins lead its registers.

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
parasitics. Its third run (run flat-top-3) was made on the final top of
run route-top-10, with extracted parasitics at both levels. The table
below gives each slice pin group's budget and its worst flat slack over
the eight copies, setup at SS and hold at FF, in ps.

================== ============ ============ ============
Pin group          Budget       Setup SS     Hold FF
================== ============ ============ ============
xbar_tx_tdata      420 in       +87.8        +25.1
xbar_tx_tkeep      420 in       +128.1       +10.8
xbar_tx_tuser      420 in       +105.5       +49.5
xbar_tx_tvalid     420 in       +133.6       +63.3
xbar_tx_stop       380 out      +140.0       +112.9
xbar_rx_tdata      380 out      +75.7        +48.7
xbar_rx_tkeep      380 out      +59.6        +55.4
xbar_rx_tuser      380 out      +20.7        +57.8
xbar_rx_req        380 out      +40.3        +50.0
xbar_rx_release    380 out      +12.4        +53.5
xbar_rx_grant      420 in       +61.3        +15.5
xbar_rx_credit     420 in       +89.8        +13.1
cfg_req_wdata      420 in       +154.8       -11.5
cfg_rsp_valid      380 out      +46.6        +70.3
cfg_rsp_rdata      380 out      +190.8       +58.0
mac_tx_tdata       380 out      +9.8         +34.3
mac_tx_tready      420 in       -21.6        +8.9
mac_rx_tdata       420 in       +1.5         +5.3
mac_rx_tvalid      420 in       -50.4        +7.2
mac_rx_tready      380 out      +16.2        +61.1
================== ============ ============ ============

Every crossbar and configuration group meets setup, and the transmit
data that missed in run flat-top-2 now meet it by 87.8 ps. Three MAC
inputs miss setup at SS (mac_rx_tvalid by 50.4 ps, mac_rx_tlast by
43.5 ps, mac_tx_tready by 21.6 ps), and the configuration request's
data miss hold at FF by 11.5 ps. The MAC misses come from hold cells
that the top's repairs put on those inputs against the slice's timing
view, ahead of the slice's own: mac5_rx_tvalid carries 139 ps of them at
SS (run flat-top-3). These
misses lie in the top, so no budget is changed. The worst flat slack of
the whole design, -198.4 ps setup at SS and -29.8 ps hold at FF, is the
top's own: the transmit mid-span hop and the host inputs, as in run
route-top-10.

5 Power
=======

Each slice draws its supply from its M6 straps, which the top's M7 grid
lands on. The top's grid rises to M9, whose straps are the supply pins of
the design. Bumps are modeled as a 54 um array of alternating VDD and VSS
pads, each fed at several points on the M9 straps under it. The static
drop is shared as 0.3% in the slice and 1.7% in the top.
