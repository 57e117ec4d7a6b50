=====================================
Run route-slice-1: first routed slice
=====================================

The slice was taken from placement through the clock tree, routing, a
repair on extracted wires, fill and the GDS merge, and the whole
sign-off command was run on the result. Setup and hold are met at every
corner in both modes, the router leaves no violation, and LVS and DRC
pass. The run stays open on static IR drop and the run record, and the
RTL proof, which passes alone, ran out of memory in both whole runs.

1 Flow
======

The clock tree is built with LVT buffers from BUFx4 to BUFx16f, a skew
bound of 30 ps and a slew aim of 55 ps at SS, with clock wires estimated
on M5. The 18 memories are taken off the tree builder and each is then
driven by a BUFx8 of its own, fed from the register tree where the
memory's clock arrives about 50 ps before the mean register arrival.
Hold is repaired at SS and FF together after the SDC is read again on
the built tree. Scan enable and test mode are repaired for slew with
their case analysis lifted, since the timer sees no slew on a constant
net. Routing uses M2 to M6 with a global-route cut of 20%. A last repair
on the extracted wires resized two cells and routed four nets again.

The table below gives the figures of each stage, from the flow's own
reports, with SS setup and hold at SS and FF.

=========== ========= ======== ========= ========= ========== ========== =========
Stage       WNS (ps)  TNS (ps) Hold SS   Hold FF   Skew (ps)  Util (%)   Cells
=========== ========= ======== ========= ========= ========== ========== =========
4_place     +31.4     0.0      +26.2     n/a       ideal      58.5       71,642
5_cts       +8.5      0.0      +14.7     +5.0      19.5       59.3       74,966
6_route     -21.1     -27.5    +10.3     +5.1      26.9       59.8       78,138
6_eco       +9.7      0.0      +10.3     +5.1      26.9       59.8       78,138
6_final     +9.7      0.0      +10.3     +5.1      26.9       59.8       78,138
=========== ========= ======== ========= ========= ========== ========== =========

Skew is the largest distance of a register's clock arrival from the mean,
taken midway between early and late. The mean latency after routing is
337 ps at SS and 209 ps at FF, and the memories arrive 45 to 63 ps
early at SS and 26 to 41 ps early at FF. The worst clock-pin slew is
56 ps at SS. The scan enable tree has 982 repeaters in 15 levels, with
a fanout of 60 at most and a worst slew of 250 ps after routing.

Global routing left 34 gcell edges, then 60 after repair, one track over
their cut capacity, all with free tracks, and none over the tracks
themselves. The run table counts the 60 as overflow. Detailed routing
ended with no violation after five passes. Each stage took under a minute on six
threads, and the whole sign-off run 22 minutes.

2 Repairs on the way
====================

The first tree hung the memory clock pins straight onto tree nets. Their
25 fF pins and long wires slowed whole branches, and the mean register
latency rose from 352 to 951 ps. A buffer of its own for each memory
keeps that load off the tree, and moved the mean by 6 ps.

Sign-off found no buffer at ``cfg_req_valid``, where timing repair after
the tree had taken out the port buffer. The layout tool now keeps port
buffers from the tree on. The same repair sized several port buffers
into hold cells, and after routing two xbar inputs missed setup by up to
21 ps while holding 35 ps of hold at FF. The repair on extracted wires
won that back by resizing two cells. It repairs only a side that misses
its margin, because hold repair otherwise pads every end that meets hold
narrowly, which put in 1,701 buffers and cost 25 ps of setup in a first
try.

3 Sign-off
==========

The first whole run ended in SIGNOFF FAIL. Fourteen checks failed only
because their pending rows no longer fail, and those rows were removed.
The faults check failed on its own case, as described below. The second
whole run, on the same layout, passed 26 checks, left IR drop and the
record open, and failed the RTL proof, which was killed for memory. The
figures from sign-off's own extraction are listed below.

============================= ==============
Figure                        Value
============================= ==============
Setup slack, SS               +13.2 ps
Hold slack, FF                +6.4 ps
Clock skew                    41.4 ps
Clock latency, SS             311 ps
Clock-pin slew, TT            40.7 ps
Port skew                     16.6 ps
Utilization                   59.8%
Power                         120.5 mW
Router violations             0
DRC violations                0
============================= ==============

Four items failed on their own in the first run. Static IR drop is 0.758% on VDD and
0.536% on VSS against the slice's 0.3%. Of the 120.5 mW, the memories
take 97.0 mW: 71 mW from their Liberty clock energy, counted every cycle
at 1.41 GHz, and the 26 mW of the specification's macro budget added on
top. The power grid and the macro budget need a decision before the grid
is changed. The structure check found ``mac_rx_tkeep[0]``,
``xbar_tx_tkeep[0]`` and ``test_mode`` unread, which the interface
specification and the slice RTL intend, and they are now listed with
their reasons. The RTL proof was killed for memory in both whole runs
(its reader exited with -9) while other jobs shared the machine. Run
alone it passed in 19 minutes, with 139 of 58,014 compare points resting
on 20,000 random cycles. ``runs/signoff.csv`` does not exist yet.

The fault case of the floorplan check looked for the word
``orientation``, which the passing check prints too. It now looks for
the failing line of the macro check, and the faults check passes.

4 Not checked
=============

The top was not run on these views, and no flat timing with the top
was run. The RTL proof has passed only in a run of its own. Hold slack
at FF is thin (6.4 ps at sign-off). The SDC sets no clock slew limit, so
the flow has no check of its own on clock slew beyond sign-off's.
