=====================================================================
Run route-top-14: three rounds of repair, slew in the last
=====================================================================

The top's repair stage was run again from the route of run route-top-11
with three rounds of repair on extracted wires and a slew repair at the
start of the third (``repair_design``, 20% margin), then the final and
GDS stages. Eight threads. The final layout of this run is the one that
the README and the pending list describe.

A check started by mistake in the same build folder (a scan target,
which needs the final layout) ran the same repair stage beside this one
from four minutes later, and its final stage, until it was stopped in
its GDS merge; its second round read this run's router report
mid-route and left its repair out. This run's own figures equal those
of run route-top-12 through the second round, to the tenth of a ps, and
its final and GDS stages ran after the other had stopped, so its layout
is the one that its settings give.

1 Result
========

================================ ==================== ==================================
Figure, at SS unless marked      route-top-12         route-top-14
================================ ==================== ==================================
Round 1, extracted               -156.9, hold -68.1   the same
Round 2, extracted               -89.7, hold -54.8    the same
Round 3 slew repair              n/a                  25 buffers on 25 nets, 18 resized
Round 3 setup repair             n/a                  taken back by the repair
Router after round 3             n/a                  88 nets, 0 left
Final WNS / TNS                  -89.7 / -191.1 ns    -90.6 / -192.3 ns
Final hold, FF (TNS)             -54.8 (-55.4 ns)     -54.8 (-55.3 ns)
Final hold, SS (TNS)             -52.4 (-10.5 ns)     -52.3 (-10.5 ns)
Setup at FF                      +91.3 ps             +91.2 ps
Slew, load and fanout over       6 pins               none
Slice pins ahead, final, SS      265.5 to 295.7 ps    265.5 to 295.7 ps
Slice pins ahead, final, FF      130.1 to 154.6 ps    130.1 to 154.6 ps
Instances, no fill               285,493              285,518
Fill cells                       805,415              805,521
SLVT share                       7.5%                 7.5%
Repair stage                     3,099 s              3,782 s
================================ ==================== ==================================

In the third round the setup repair resized 71 cells and then ran its
own hold steps; timed in full, it ended at -159.7 ps, and the repair
took all of it back. The input step found no input short of hold that a
delay cell would mend without costing setup (3,068 cells tried and
taken back).

2 Setup misses by group
=======================

Every end that misses setup at SS, grouped by start and end as in run
timing-top-1, which read run route-top-11's final layout the same way
(the flow's timer at SS alone).

=============================================== ============== ==============
Group                                           route-top-11   route-top-14
=============================================== ============== ==============
Host transmit inputs to transmit FIFO entries   4,292, -164.2  4,684, -58.9
Receive beat to receive FIFO entries            3,055, -64.9   2,737, -53.1
Host rx_tready to receive output registers      1,169, -134.1  1,112, -86.6
Transmit mid-span hops                          971, -174.5    926, -90.6
Receive mid-span hops                           460, -86.1     392, -84.1
MAC inputs to slices                            67, -19.7      225, -22.7
Slice to MAC outputs                            197, -8.8      105, -6.5
Host tvalid to transmit control                 79, -99.9      55, -85.9
Transmit launch to first mid-span               36, -50.5      22, -36.6
Other                                           77, -152.6     65, -66.1
All ends, TNS in this session                   10,403, -252.5 10,323, -187.7
=============================================== ============== ==============

Each cell gives the ends that miss and the worst slack in ps.

3 Checks run on this layout
===========================

The routing gate (6 passed, slack listed in the pending list), the
equivalence proof of the final netlist against the RTL (EQUIVALENT, 16
s), the four-state run on the final netlist, the layout checks (SLVT,
channels, monitor keep-out), the pin tables' check and the scan shift
through all 100 chains (130 to 2,318 flops) passed, and the bad-input
cases of the routing gate and of the proof failed as they must. Flat
timing of this layout is run flat-top-5.

4 Next
======

The host inputs whose paths carry logic (``tvalid`` into the FIFO's
control, ``rx_tready`` into the output registers' enables) miss both
setup and hold: their window is shut by the clock's OCV (run
timing-top-1), and only a register at the pin, or less insertion, opens
it. The transmit mid-span hops need their repeaters rebuilt, which
three rounds of this repair did not do.
