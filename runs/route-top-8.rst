=====================================================
Run route-top-8: the top's first clean detailed route
=====================================================

The top was built from the RTL and placement of run route-top-7, with
four changes to the clock and route stages: the slice pins lead the
register mean by 290 ps (the slice's own mean register latency in its
final layout, 288.5 ps at SS) in place of 335 ps, the trunk's runs keep
to M6 and M7, hold is not repaired on global routes, and the global
route starts afresh after the repair on global routes. The router closed
the layout, and its timing was read from extracted wires for the first
time. Eight threads throughout.

1 Result
========

The table below gives the figures at SS, and hold at FF where marked.

================================ ================ ================
Step                             route-top-7      route-top-8
================================ ================ ================
Placement WNS                    +14.2 ps         +14.2 ps
Tree and repair, WNS             -147.8 ps        -151.0 ps
Register mean latency, tree      830.0 ps         801.4 ps
Global route, WNS (estimate)     -372.7 ps        -311.1 ps
Overflow after global repair     34,276 tracks    2,047 tracks
Router, first round              488,486          134,534
Router, last round               33,787           0
Routed WNS                       -349.5 ps (est.) -262.4 ps
Routed TNS                       -799 ns (est.)   -307.8 ns
Routed hold, FF                  -1.1 ps (est.)   -43.6 ps
After repair on routed wires     not run          -194.2 ps, TNS -294.6 ns
Hold after that repair, FF       not run          -44.4 ps, TNS -30.5 ns
Router after that repair         not run          0
================================ ================ ================

The router's count after each round was 134,534, 18,771, 4,417, 1,496,
795, 257, 127, 64 and 2, then none. The route stage took 52 minutes.
The repair on routed wires resized 112 cells and added 72 hold buffers
inside its setup pass, rewiring 362 nets; the router then went from
34,116 violations to none in 16 rounds (8.5 minutes).

On extracted wires the mean register latency is 834.2 ps at SS and
548.4 ps at FF, and the slice pins lead it by 251 to 270 ps at SS.

2 Diagnosis
===========

Three faults had kept the route open.

- On global routes the slice clock pins came 150 to 235 ps later than
  the placement estimate put them (646.7 to 730.6 ps against 495 ps at
  SS), and 100 to 200 ps later with the trunk on M6 and M7. The hold
  repair on global routes then gave each MAC input of slice 5 six hold
  buffers, which on the routed wires cost up to 350 ps of setup. After
  detailed routing and extraction the slice pins lie at 564 to 583 ps,
  close to the placement estimate.
- The incremental global route after the repair left 34,276 tracks over
  the adjusted capacity, where the same repair followed by a global
  route afresh left 635 to 2,047, and the router's guides came from it.
- The slice insertion of 335 ps came from the placed slice's views. The
  final slice's registers average 288.5 ps.

A trial of the first fault, on the tree of run route-top-7, read the
slice pins at 590.5 to 693.1 ps on global routes with the trunk on M6
and M7, against 638.9 to 730.6 ps on M4 to M7. A trial of the second
ran the repair on both routes: 944 tracks over after the incremental
pass and 635 after a new one.

The first repair on routed wires included hold. It found 6,441 ends,
most of them FIFO entries behind the host inputs, and put in 22,669 hold
buffers; the router stood at 41,550 violations two rounds later, and the
run was stopped there. The top's repair on routed wires is now held to
setup.

The misses that remain are at the host ports. The worst setup path runs
from host7_tx_tkeep[8] to a FIFO entry of stream 7: the entry is clocked
153 ps before the register mean once the early derate is taken, and the
input carries about 390 ps of hold buffers from the repairs before
routing, put in for the stream's later entries. Hold misses by 44 ps at FF on the same inputs.
The clock arrivals of one stream's FIFO entries must come within a few
picoseconds of the mean before either side can close.

3 Next
======

Level the stream FIFOs' gated clocks to the register mean, remove the
hold buffers that the tree stage put on the host inputs, and repair
both sides on the routed layout.
