=====================================================
Run route-top-2: the top with long nets on M4 to M7
=====================================================

After run route-top-1, nets over 100 um are held to M4 to M7 alone, so
that M4 and M6 both carry the long horizontal nets. The top was placed,
given its clock tree and routed again with the scripts of that run.

1 Result
========

The table below gives the flow's own figures at SS, with the earlier
run beside them.

============================ ============== ==============
Step                         route-top-1    route-top-2
============================ ============== ==============
Placement WNS, ideal clocks  -39.8 ps       -51.5 ps
Placement TNS                -0.9 ns        -0.85 ns
After the tree, WNS          -128.9 ps      -147.3 ps
After the tree, TNS          -585 ns        -677 ns
Mean clock latency at SS     970 ps         1,019 ps
Global route, repaired, WNS  -317.8 ps      -484.4 ps
Detailed route               715,694 left   438,454 left after
                             after 2 rounds 12 passes, still falling
============================ ============== ==============

Placement now times the slices by the views of the routed slice, which
carry its 330 ps of clock insertion, and meets within 52 ps. The loss
comes after it. The stock tree reaches the 42,647 sinks through 30 levels
with about 1 ns of latency, so the 5% derate on both sides of each path
costs some 50 to 100 ps, and the gated FIFO entries arrive well before
the mean arrival that the host port budgets count from. Global routing
then adds the detours of run grt-top-1.

The detailed router was stopped after 17 minutes with 438,454 violations
left, falling by about a tenth a round. It now stops after three rounds
at the top, so that the layout reaches its final stage in bounded time.

2 Next
======

The crossbar needs one more register on each bus and its returns (run
grt-top-1), which shortens every hop below about 450 um and spreads the
crossbar band's wires. The clock needs a designed trunk in place of the
stock tree: a spine along the crossbar band from the north-center pin,
with taps over each slice that feed its clock pin early by its insertion
delay and the top's register groups near it.
