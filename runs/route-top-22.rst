=====================================================================
Run route-top-22: the top of the present RTL, route left open
=====================================================================

The top was laid out on the RTL of run mend-3 (the crowded receive grant)
and the views of the slice of run route-slice-6, from synthesis to the
GDS, by ``make pe_top-final`` at twelve threads (the count that CI
gives) with the router called up to three times (commit 9e496a3), and
the repair stage again with the seeded calls of commit ed50d79. The top
settings are those of run route-top-21: the repair on extracted wires is
left out. This is the layout of record.

1 Results
=========

=============================== ==================== ====================
Figure                          route-top-21         route-top-22
                                (RTL before mend-3)  (present RTL)
=============================== ==================== ====================
Placement, final repair         10,819 buffers       13,789 buffers
Setup at SS after the tree      n/a                  -67.0 ps
Global route, setup / hold      n/a                  -357.9 / -154.4 ps
Global route overflow, repaired 10,647 tracks        11,620 tracks
Routing stage                   8,196 s (8 threads)  5,462 s (12 threads)
Router, first routing           397,861              419,268
Router, end of first call       5,462 (15 rounds)    7,235 (8 rounds)
Router, later calls             0 (second call,      7,069 and 7,071 in the
                                by hand)             same session; 6,960,
                                                     6,308 and 6,204 with
                                                     seeds 1 to 3
Setup WNS / TNS at SS, final    -235.9 ps, -390.4 ns -292.1 ps, -358.5 ns
Hold WNS at FF, final (TNS)     -68.9 ps (-90.7 ns)  -90.5 ps (-93.0 ns)
Hold WNS at SS, final           -26.8 ps             -46.9 ps
Instances, no fill              256,532              257,069
SLVT share                      5.6%                 6.7%
=============================== ==================== ====================

Figures are the flow's final reports on extracted wires. The final
layout keeps 6,204 router violations.

2 Where the violations lie
==========================

Of the 7,071 violations after the route stage, 4,659 lie in the square
x 1,440 to 1,500 um, y 440 to 480 um, under the north edge's eighth of
host stream 6: shorts on M6 (1,144 in the first call's last report), M5 and M4,
end-of-line keep-outs on M4 and M5, and "more nets than tracks" at the
worst spots. The square holds 2,922 cells in 456 um2 (19% of its area):
433 receive crossbar column registers (``u_xbar_rx.g_column``), 845
slew buffers, 239 hold buffers and about 470 buffers and inverters of
the timing repair. The cells leave room; the wires that pass over and into
the square do not. It is the square where runs route-top-18 and
route-top-19 failed. The global route after the route stage's repair
already had its worst overflow there: 782 of the 10,906 tracks over
capacity in its congestion report lie in the 60 x 40 um box at x 1,440,
y 440 um, the next being 620
in the crossbar band at x 1,440, y 280 um, nearly all of it horizontal.
A cure belongs in the placement, where the global route can judge it.

The router's first call gave up after eight rounds, since its count fell
from 24,870 to 24,856 in 16 passes, and the later calls in the same
session rested at once on the same places. Called again in a fresh
session from the routed wires with another seed and a time limit of
1,500 s (a trial at eight threads), the router took the count from 7,071
to between 15 and 60 and was still there after 28 rounds when it was
stopped; the repair stage's calls with seeds 1 to 3 and no time limit
each gave up after four or five rounds.

3 Cause
=======

What makes this RTL's top route worse than run route-top-16's was not
found. Seen in this run:

- The placement's final repair at the real period started from 43 ends
  at -75.1 ps; its first step resized 51,643 cells (28,997 of them down,
  for area) and left 2,136 ends at -98.9 ps, which its buffering then
  mended with 13,789 buffers. Run route-top-19 showed that these trees
  alone are not the cause: without them the route was worse.
- The router restarted its first routing 240 s in, as at eight threads
  in run route-top-20, and read 419,268 violations after it; run
  route-top-16, at six threads, read 101,518. Whether the thread count
  decides this was not tried on this layout.

4 Checks run on this layout
===========================

Passed: the routing gate (router violations and slack listed in the
pending list), the equivalence proof of the top's final netlist against
the RTL (EQUIVALENT), the four-state run of the final netlists of the top
and its eight slices, the layout check (SLVT 6.7%, channels, monitor
keep-out and its wires), the pin check (8 of 8) and the proof's
bad-input case. Flat timing on this layout and the slice of run
route-slice-7 is run flat-top-8 and fails. Sign-off's timing checks of
this layout are run signoff-top-10.

The slice under this top in the GDS and in flat timing is that of run
route-slice-7, whose LEF is the same as that of run route-slice-6 and
whose timing views differ from the ones this top was laid out on by at
most 1.1 ps; ``make`` from the present commit lays the top out on the new
views.
