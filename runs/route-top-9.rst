=======================================================================
Run route-top-9: no host input on a clock gate, repair on global routes
=======================================================================

The top was built from the RTL of commit 8869f76, in which no host input
reaches a clock gate, with the slice pins aimed 320 ps ahead of the
register mean (commit 685f906). Placement and the tree
ran as in run route-top-8, and the route stage repaired setup on global
routes as before. The router was left with one short, so the routed
layout was not extracted, and the run was stopped after the route stage.
Eight threads throughout.

1 Result
========

The table below gives the figures at SS, and hold at FF where marked.

================================ ================ ================
Step                             route-top-8      route-top-9
================================ ================ ================
Tree and repair, WNS             -151.0 ps        -77.5 ps
Tree and repair, hold            n/a              +9.4 ps, +0.8 FF
Slice pins ahead of the mean     290 ps (est.)    324 ps (est.)
Global route, WNS (estimate)     -311.1 ps        -346.0 ps
After repair on global routes    n/a              -260.6 ps (est.)
Router, first round              134,534          111,655
Router, last round               0                1
Routed WNS                       -262.4 ps        not extracted
================================ ================ ================

After the tree every setup miss was at a host input (host2_rx_tready,
host4_tx_tvalid, host0_tx_tlast and their like), by up to 77.5 ps, and
no path inside the crossbars missed. The router's count fell to none
in the ninth round and rose to one in the tenth and last. Extraction
refused the layout for the two nets that touch, so the stage's reports
rest on global-route estimates (-647.0 ps).

2 Diagnosis
===========

The repair on global routes did more harm than good. It found 17,311
ends under the margin on an estimate 270 ps worse than the tree's, and
took 24,469 buffers and 164,707 resizes, 65,956 of them to smaller
cells, with 9,304 hold buffers inside its setup steps. Its own summary
counted 4,083 ends that had met when it began and missed when it ended.
In run route-top-8 the slice pins came 100 to 200 ps later on global
routes than on extracted wires, so these estimates are the least
trustworthy of the flow.

At the host ports the tree's placement estimate shows the window that
is left once the clock gates are out of the way: the FIFO entries and
output registers behind the host pins are clocked 50 to 70 ps before
the register mean, and the reference register of the port budgets 37
ps before it.

3 Next
======

Repair only slew and load on global routes, route with fifteen rounds,
and repair setup and the host inputs' hold on the extracted wires.
