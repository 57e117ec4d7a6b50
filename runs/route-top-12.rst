=====================================================================
Run route-top-12: two rounds of repair, input delay cells taken back
=====================================================================

The top's repair stage was run again from the route of run route-top-11
(the same placement, tree and route), with the changes that run
timing-top-1 called for: a second round of repair on the first round's
extracted wires, and, before the input padding, every delay cell in an
input's own buffer tree made the port buffer again (BUFx4_ASAP7_75t_R).
The final and GDS stages followed. Eight threads throughout.

1 Result
========

================================ ================== ==================
Figure, at SS unless marked      route-top-11       route-top-12
================================ ================== ==================
Routed WNS (the stage's input)   -275.7 ps          -275.7 ps
Delay cells made plain buffers   n/a                1,022
Input padding, first round       3,168 on 2,008     3,542 on 2,306
Round 1, extracted               n/a                -156.9 / hold -68.1
Round 2 repair                   n/a                244 cells resized
Input padding, second round      n/a                925 more on 874
Router after round 2             n/a                1,281 nets, 0 left
Final WNS / TNS                  -174.5 / -237.2 ns -89.7 / -191.1 ns
Final hold, FF (TNS)             -62.5 (-68.9 ns)   -54.8 (-55.4 ns)
Final hold, SS (TNS)             -61.4 (-10.9 ns)   -52.4 (-10.5 ns)
Slew over 320 ps                 5 pins, 385.8 ps   6 pins, 412.4 ps
Slice pins ahead, final, SS      263.3 to 288.8 ps  265.5 to 295.7 ps
Slice pins ahead, final, FF      128.9 to 150.0 ps  130.1 to 154.6 ps
Instances, no fill               284,194            285,493
Fill cells                       803,361            805,415
Repair stage                     2,586 s            3,099 s
================================ ================== ==================

The first round ran as in run route-top-11 up to its input step, which
now began by making 1,022 delay cells plain buffers; the setup repair's
own hold steps had sized them so. The router took the 130,740 nets
afresh and ended clean on its second call. On its extracted wires the
second round's setup repair only resized 244 cells: its buffering step
was taken back as not worth its cost. The input step then took 3,846
cells back for setup and added 925. The router rerouted 1,281 nets
incrementally and ended clean on its second call.

2 Diagnosis
===========

The worst setup path is now a transmit mid-span hop that the repair
left as seven INVx3 and INVx4 cells at about 86 ps a stage, with 110 to
140 ps of slew (``u_xbar_tx.g_stream[6].midspan1_beat[80]`` to
``west_stored[77]``, -89.7 ps). Host inputs come next (``host0_rx_tready``
-87.2 ps, ``host7_tx_tvalid`` -86.7 ps). Hold misses stay at the host
inputs whose window is shut by the clock's OCV (run timing-top-1):
``host4_tx_tvalid`` -54.8 ps at FF, ``host2_rx_tready`` -52.4 ps at SS.
No step after the tree repairs slew, and 6 pins stand over 320 ps.

3 Next
======

A third round, and a slew repair at the start of each round (run
route-top-13).
