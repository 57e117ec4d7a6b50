==================================================
Run place-top-4: top after the last crossbar fixes
==================================================

The top was placed again after the RTL fixes that run place-top-3 called
for: a transmit launch made of registered conditions, a FIFO read through
a registered one-hot pointer, thermometer-coded arbiter counts, registered
selects on the configuration bus and a reset copy for each register
group. The run used eight threads and the placement scripts of run
place-top-3.

1 Result
========

The two runs are compared below, both at SS with ideal clocks.

=============== ========= ========= ====== ========= =============
Run             WNS (ps)  TNS (ns)  Hold   SLVT (%)  Failing ends
=============== ========= ========= ====== ========= =============
place-top-3     -233      -257      +25    3.1       n/a
place-top-4     -350      -176      +31    3.4       252
=============== ========= ========= ====== ========= =============

The launch and arbiter groups no longer lead. The worst ends are now long
hops whose registers the floorplan still places for the earlier RTL:

================================================== ========= ============================================
Path                                               Slack     Cause
================================================== ========= ============================================
Transmit return row to the stream head register    -399      852 um in one hop
Transmit mid-span 1 to the east and west copies    -394      A detour of 4.7 times the distance
Transmit mid-span 1 to the copies' data            -274      800 to 840 um of wire
Transmit send select to mid-span 1                 -255      630 um of wire after the FIFO read
Configuration bus hop to hop                       -196      670 um in one hop
================================================== ========= ============================================

Buffered wire costs about 0.9 ps/um in these paths, twice the plan's
figure, so every hop over about 450 um misses. Global placement is not
repeatable run to run, and an earlier pair of identical runs differed by
about 200 ps, so the change of WNS between the two runs is within that
spread.

2 Next
======

The return rows and the mid-span 1 rows must move to cut the longest hops
below about 450 um, and the long buses need the thicker upper layers and
larger repeaters. Neither was done in this session.
