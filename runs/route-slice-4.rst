=============================================================
Run route-slice-4: the slice with its scan chains on the tree
=============================================================

The slice was laid out again from the RTL of run mend-2, with one change
of the flow. Its chains had been stitched by location after placement,
so neighbours in a chain often hung on different leaves of the clock
tree, and the hold repair after the tree put 3,787 buffers on scan
inputs, about 1% of the core (run route-slice-3). After the tree is
built, each chain now keeps its flops, its first and its last flop, and
takes its leaf groups one after another, nearest first, with a cost of
5 um a ps on every step to a clock more than 10 ps later
(``flow/scan_order.tcl``). The chain lengths stay as stitched, so the
scan shift bench reads the same listing. Figures are the flow's final
reports, extracted with each via's resistance, at eight threads.

1 Results
=========

The table compares the layout of run route-slice-3, the same flow with
the chains reordered on the RTL of that run, and this run.

================================ ============== ============== ==============
Figure                           route-slice-3  reordered,     route-slice-4
                                                earlier RTL
================================ ============== ============== ==============
Synthesized cells                66,275         66,275         66,773
Hold buffers after the tree      3,787          764            696
Scan hops, placed                n/a            72,685 um      71,300 um
Scan hops, reordered             n/a            51,638 um      50,913 um
Setup WNS at SS                  +5.9 ps        +10.3 ps       +5.3 ps
Hold WNS at FF                   +5.4 ps        +1.7 ps        +3.4 ps
Mean register latency, SS / FF   295.0 / 183.1  289.2 / 177.8  299.1 / 181.8
Instances                        88,570         81,516         83,007
Utilization                      62.9%          62.0%          62.4%
SLVT share                       9.0%           10.1%          12.9%
================================ ============== ============== ==============

The routing gate, the equivalence proof of the final netlist and the
scan shift run with the CI's checks. The layout check fails on
utilization, 62.4% against the specification's 62.0%.

2 Utilization
=============

With the chains on the tree the slice of the earlier RTL met 62.0%
exactly. The read order of run mend-2 added 498 cells, and the hold
repair on the global routes still adds 2,337 buffers, most on functional
paths between registers of the unbounded tree that lie up to 54 ps apart
(``u_rx_ctrl.pipe_slot[4][1]`` to ``pipe_slot[5][1]``, -16.6 ps before
repair). Two further tries on this RTL, each a full layout of the
slice, did not reach the target:

=========================================== ============ ============= ===========
Try                                         Hold buffers Setup at SS   Utilization
                                            at route
=========================================== ============ ============= ===========
Route hold margin 0 ps instead of 5 ps      2,378        -2.9 ps       62.5%
Each leaf group in order of late clock      1,978        -2.6 ps       62.3%
first, and the chains ordered again on the
global routes
=========================================== ============ ============= ===========

The margin is not what adds the buffers: the misses are real on the
global routes. Ordering a group by clock saved some 360 buffers but
almost doubled the chains' wire (94,862 um) and missed setup, so
neither was kept. The row stays open in the pending list with 62.4%.
