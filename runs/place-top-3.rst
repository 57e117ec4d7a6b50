======================================================
Run place-top-3: top placement after the region rework
======================================================

The top was placed at full size on the 1,842.912 x 498.96 um die, with the
reworked crossbar RTL and the slice views of run place-slice-24, at four
threads. Seven runs led to this one, each judged at placement. Setup
improved from -547 to -233 ps, but stays short of the -35 ps aim.

1 Causes and fixes
==================

The scan swap rebuilt every flop without its region, so only the clock
gates stayed in their groups. The swap now puts each new flop in its old
flop's group.

Repair buffers joined their driver's region, so long-net repeaters were
held in small regions and one path zig-zagged to -5,134 ps. Global
placement now runs with the regions and without in-placement buffering,
and the regions are dropped before repair.

Each reset copy drives one wide net. The copy and its buffers now move to
where their farthest load is nearest. The gap between slice 5 and the
monitor keep-out filled with cells and reached 140% congestion, so it is
now blocked.

2 Runs
======

The runs are listed below. All are at SS with ideal clocks, and hold
stayed between +25 and +30 ps.

===== ===================================================== ========= =========
Run   Change                                                WNS (ps)  TNS (ns)
===== ===================================================== ========= =========
1     Baseline (run place-top-2)                            -547      -974
2     New region patterns, swap keeps groups, gap blocked   -5,134    -225
3     Regions dropped before repair, M4/M5 wire estimate,   -455      -221
      no SLVT repeaters, 15 ps setup margin
4     Reset copies moved to their loads                     -256      -198
5     BUFx2 and BUFx3 barred (reverted)                     -353      -243
6     Second repair pass (reverted)                         -476      -119
7     Run 4 again                                           -460      -188
8     Reset copies' buffers moved as well (this run)        -233      -257
===== ===================================================== ========= =========

Runs 4 and 7 used the same scripts and differ by about 200 ps, because
global placement is not repeatable at four threads. Single runs are
therefore compared only roughly.

3 What is left
==============

The worst paths of this run are listed below by group.

========================================== ================ =================================================
Group                                      Slack (ps)       Cause
========================================== ================ =================================================
Transmit launch to mid-span 1              -206 to -233     310 to 390 ps of launch logic, then 450 to 500 um
Transmit data to mid-span 1                -231             FIFO read multiplexer, then 455 um of wire
Receive stream arbiter                     -150 to -211     300 to 380 ps from the tenant select
Reset fan-out in the return rows           -165 to -191     One reset copy for registers up to 1,240 um apart
Configuration bus hops                     -140 to -182     Logic before a long hop
========================================== ================ =================================================

Repeaters reached about 0.9 ps/um against the 0.35 to 0.45 ps/um of the
plan, so the wire reach of a stage is about half the planned 700 um. SLVT
is 3.1% of the cells. Global routing ends with no overflow, its tightest
spot at 121% at the inner edges of the transmit copies blocks, and the
floorplan check and the early sign-off pass. The first three groups need
RTL changes: registered launch conditions, a one-hot FIFO read and
pre-decoded arbiter updates.
