===============================================================
Run route-top-10: repair on extracted wires and host-input hold
===============================================================

The top was routed from the tree of run route-top-9 (commit 0c0a725),
with only slew and load repaired on global routes, fifteen rounds of
the router, and setup and the host inputs' hold repaired on extracted
wires. The final layout of this run is the one that the README and the
pending list describe. Eight threads throughout.

1 Result
========

The table below gives the figures at SS, and hold at FF where marked.

================================ ================ ================
Step                             route-top-8      route-top-10
================================ ================ ================
Tree and repair, WNS             -151.0 ps        -77.5 ps
Global route, WNS (estimate)     -311.1 ps        -346.0 ps
After repair on global routes    n/a              -238.6 ps (est.)
Router, first and last round     134,534 to 0     104,303 to 0
Routed WNS / TNS                 -262.4 / -307.8  -299.4 / -245.3 ns
Routed hold, FF                  -43.6 ps         -38.0 ps
ECO router, first and last       34,116 to 0      99,670 to 0
Final WNS / TNS                  -194.6 / -295.8  -198.4 / -162.1 ns
Final hold, FF (TNS)             -44.4 (-30.2 ns) -43.1 (-12.8 ns)
Final hold, SS (TNS)             n/a              -37.5 (-1.2 ns)
Slice pins ahead of the mean     251 to 270 ps    241.8 to 267.0 ps
Instances, no fill               271,984          284,458
SLVT share                       8.3%             6.6%
================================ ================ ================

The repair on extracted wires added 27,328 buffers and resized 39,742
cells (25,770 up, 10,215 down, 3,757 to another threshold); inside its
setup steps it also put in 3,700 hold buffers, and its WNS went from
-299.4 ps to -64.7 ps and back to -186.8 ps with them. The host-input
step then took out 6,103 hold buffers from the inputs' cones and put
2,473 delay cells ahead of 1,251 of the 1,368 host inputs. Given the
70,064 nets that these touched, the router went from 314,642 violations
to 105,179 in five rounds round the old wires, and that attempt was
stopped. Routed afresh, 121,219 nets went from 99,670 to 7 in fifteen
rounds, and a second call of the router took the 7 to none. The ECO
stage took 1,543 s.

2 Diagnosis
===========

The host ports no longer lead the misses on setup. The worst setup paths
now run between the transmit crossbar's first and second mid-span
registers (u_xbar_tx.g_stream[0].midspan1_beat[131] to east_stored[128],
-198.4 ps), the longest hop on the die, where the routed repeater chains
drive 30 to 45 fF each with slews over 200 ps and the copy's register is
clocked about 70 ps before the mid-span's. Hold misses stay at the host
inputs (host2_rx_tready, -43.1 ps at FF, and host7_tx_tkeep[8]): the
padding that balances hold at FF against setup at SS cannot meet both
where the window is narrower than a delay cell's spread between the
corners.

The slice pins came out 241.8 to 267.0 ps ahead of the register mean,
against 265 to 276 ps before the ECO. The repair moved clock latency
as well, and the route afresh took the trunk's nets again.

3 Next
======

Level the top's units and slice pins again on extracted wires after the
ECO route, and give the mid-span hops repeaters sized for the routed
wire before routing rather than after.
