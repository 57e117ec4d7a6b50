============================================================
Run route-top-3: the top's first final layout, route bounded
============================================================

With the router and its repair pass each held to three rounds, the top
reached its final stage, fill and GDS for the first time. The run is the
one that CI builds at commit 2188308, with eight threads; its placement
and clock tree repeat run route-top-2 exactly.

1 Result
========

The table below gives the flow's figures at each stage after the tree.
Timing after routing rests on parasitics estimated from the global
routes, because the extractor refuses a layout with shorts.

=================== ============ ============ ============ =============
Stage               WNS SS (ps)  TNS SS (ns)  Hold SS/FF   Router
=================== ============ ============ ============ =============
5_cts               -147.3       -677         +1.9 / +0.8  n/a
6_route             -405.0       -1,468       -4.5 / -11.3 40,823
6_eco               -254.5       -1,388       +5.2 / +0.9  214,198
6_final             -254.5       -1,388       +5.2 / +0.9  214,198
=================== ============ ============ ============ =============

The router fell from 565,792 violations to 133,404 and 40,823 in its
three rounds, so more rounds may well close it. The repair pass then
moved and added cells and routed again, which brought the count back to
214,198: on a layout that is not closed the repair costs more wires than
it gains. The final checks found no unconnected supply pin, no unrouted
net and no antenna violation. The routing gate lists the router
violations and the slack as open, and passes the other items. Eight
unconstrained ends are the host ports' tkeep bit 0, which the design
never reads and the sign-off configuration now allows with its reason.

Mean clock latency is 924 ps at SS and 604 ps at FF, clock-pin slew
55.6 ps at SS, and the scan enable tree reaches 257 ps of slew.

2 Next
======

Route with more rounds and skip the repair pass until the route closes,
add the crossbar's extra register (run grt-top-1) and a designed clock
trunk, then run the top's whole sign-off and the flat timing.
