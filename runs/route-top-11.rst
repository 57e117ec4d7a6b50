===================================================================
Run route-top-11: vias extracted, slice pins levelled after routing
===================================================================

The top was built again from placement by commit f31f61a with the later
changes to the repair stage (a route with up to 1,000 violations is
repaired, and the MAC inputs are padded for hold like the host inputs),
on the slice of run signoff-slice-2. Every extraction ran in OpenROAD
with each via's resistance (run extract-top-1), and the repair after
routing first levelled the slice pins on the extracted wires. The final
layout of this run is the one that the README and the pending list
described until run route-top-14. Eight threads throughout.

1 Result
========

The table gives the figures at SS, and hold at FF where marked. The
extraction differs between the two runs: run route-top-10's counted no
via resistance, and its figures read 48.8 ps better on hold at the MAC
inputs than sign-off's (run extract-top-1).

================================ ================== ==================
Step                             route-top-10       route-top-11
================================ ================== ==================
Tree and repair, WNS             -77.5 ps           -56.9 ps
Router, last round               0                  138 left
Routed WNS / TNS                 -299.4 / -245.3 ns -275.7 / -251.2 ns
Routed hold, FF (TNS)            -38.0 ps           -69.4 (-93.2 ns)
Slice pins ahead of the mean     n/a                229.2 to 259.8 ps
After levelling                  n/a                287.6 to 318.3 ps
ECO router, first and last       99,670 to 0        112,400 to 0
Final WNS / TNS                  -198.4 / -162.1 ns -174.5 / -237.2 ns
Final hold, FF (TNS)             -43.1 (-12.8 ns)   -62.5 (-68.9 ns)
Final hold, SS (TNS)             -37.5 (-1.2 ns)    -61.4 (-10.9 ns)
Slice pins ahead, final, SS      241.8 to 267.0 ps  263.3 to 288.8 ps
Slice pins ahead, final, FF      n/a                128.9 to 150.0 ps
Instances, no fill               284,458            284,194
Fill cells                       3,859,763          803,361
SLVT share                       6.6%               7.5%
================================ ================== ==================

The router's fifteen rounds left 138 violations on the route; the repair
stage took the route all the same and routed every wire afresh. Before
its repair it put two BUFx4 delay buffers in front of the register
branch's head, which took the slice pins' mean lead from 244.0 ps to
302.4 ps (aim 285.5 ps): each added 29 ps against the 25 ps assumed.
The repair then began at -275.8 ps and TNS -306.7 ns on 10,231 ends,
since the later register clock costs the paths into the slices; it
added 25,647 buffers, resized 33,017 cells and put in 3,803 hold
buffers inside its setup steps. The input step took 7,486 hold buffers
out of the cones of 2,552 host and MAC inputs and put 3,168 delay cells
ahead of 2,008 of them; 2,806 cells were taken back for setup. The
router took 130,771 nets from 112,400 violations to 51 in fifteen
rounds, and a second call to none. The repair stage took 2,586 s,
about 7 minutes of them in the extraction.

The slice's mean register latency is 285.5 ps at SS and 173.1 ps at FF
(its final layout). The final slice pins lead by 263.3 to 288.8 ps at
SS, so the slice registers are clocked within 22 ps of the top's mean
there, and by 128.9 to 150.0 ps at FF, so they are clocked 23 to 44 ps
after it at FF.

2 Diagnosis
===========

Setup misses still lie on the transmit crossbar's mid-span hops
(u_xbar_tx.g_stream[1].midspan1_beat[24] to east_stored[21], -174.5 ps).
Hold misses lie at the host inputs (host4_tx_tvalid -62.5 ps at FF and
-61.4 ps at SS, host1_tx_tkeep[8], host2_tx_tkeep[8]): these inputs also
feed setup-critical FIFO enables, so the input step's balance stops with
both sides missed. The MAC inputs no longer lead hold in the top's own
timing, but flat timing still finds them 7 to 24 ps short at FF (run
flat-top-4). The slice trunk is bound by its wires and the registers'
trees by their cells, so a lead set at SS is short at FF.

3 Next
======

- Level the slice pins in one step at a time, measured, rather than by
  an assumed step.
- Give the mid-span hops repeaters sized for the routed wire before
  routing, and study a third mid-span register (transmit latency 12
  cycles, the limit).
- Separate the host inputs that feed the FIFO enables from the data
  inputs, so that each can take its own hold padding.
