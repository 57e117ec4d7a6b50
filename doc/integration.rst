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
parasitics. Its second run (run flat-top-2) was made on the routed top of
run route-top-8, with extracted parasitics at both levels. The table
below gives each slice pin group's budget and its worst flat slack over
the eight copies, setup at SS and hold at FF, in ps.

================== ============ ============ ============
Pin group          Budget       Setup SS     Hold FF
================== ============ ============ ============
xbar_tx_tdata      420 in       -55.1        +23.6
xbar_tx_tkeep      420 in       +129.9       +12.1
xbar_tx_tuser      420 in       +60.1        +58.2
xbar_tx_tvalid     420 in       +146.9       +75.3
xbar_tx_stop       380 out      +169.9       +96.9
xbar_rx_tdata      380 out      +164.2       +27.9
xbar_rx_tkeep      380 out      +149.4       +34.2
xbar_rx_tuser      380 out      +136.7       +23.7
xbar_rx_req        380 out      +167.7       +29.2
xbar_rx_release    380 out      +151.3       +28.1
xbar_rx_grant      420 in       +108.5       +32.2
xbar_rx_credit     420 in       +134.2       +28.8
cfg_req_wdata      420 in       +103.0       +0.7
cfg_rsp_valid      380 out      +132.3       +9.0
cfg_rsp_rdata      380 out      +261.4       +7.8
mac_tx_tdata       380 out      +69.8        +16.7
mac_tx_tready      420 in       +59.9        -9.5
mac_rx_tdata       420 in       +51.8        -11.8
mac_rx_tvalid      420 in       +41.0        -26.2
mac_rx_tready      380 out      +108.9       +31.3
================== ============ ============ ============

Every group but one meets setup. The transmit data into slice 5 miss by
55.1 ps from a column register of the top, which is clocked about 120 ps
after the slice's input register, on a path that carries about 300 ps of
the top's hold and slew buffers. The MAC inputs miss hold
by up to 26.2 ps because the top's repair on the routed layout leaves
hold out, and its slice pins lead the register mean by 251 to 270 ps
rather than the slice's 288.5 ps, so the slice registers are clocked
about 25 ps late against the budget's reference. Both misses lie in the
top, so no budget is changed. The worst flat slack of the whole design,
-189.2 ps setup at SS and -35.5 ps hold at FF, is the top's own host
ports, as in run route-top-8.

5 Power
=======

Each slice draws its supply from its M6 straps, which the top's M7 grid
lands on. The top's grid rises to M9, whose straps are the supply pins of
the design. Bumps are modeled as a 54 um array of alternating VDD and VSS
pads, each fed at several points on the M9 straps under it. The static
drop is shared as 0.3% in the slice and 1.7% in the top.
