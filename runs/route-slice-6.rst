=====================================================================
Run route-slice-6: hold mended only where it misses, slack for area
=====================================================================

The slice of the RTL of run mend-3 was laid out again at twelve threads,
the count that CI gives, with two changes of the flow (commits e65cc2a
and d7b7c66). The layout of run route-slice-5 came out the same at twelve
threads as at eight (82,800 instances, 62.4%, +5.5 ps setup), so the
figures of both runs compare directly.

1 Cause
=======

In run route-slice-5 the hold repair on the global routes found 18 ends
short of its 5 ps margin, the worst at +0.6 ps, and none missing hold,
and yet put in 2,200 hold buffers: left to itself, the repair also pads
ends that meet the margin, to keep slack in hand. On the extracted wires
it put in 319 more for 2 ends. These took the cells from 62.0% to 62.4%
of the core.

2 Changes
=========

- Each hold repair of the slice (after the tree, on the global routes
  and on the extracted wires) mends only the ends that miss its margin
  (``hold_missed_only`` in the slice's settings).
- The route stage gives the slack beyond its setup margin back for area
  before the hold repair (``route_recover_power``).

3 Results
=========

Each column is a full layout of the slice from synthesis, the flow's
final reports. The trials ran beside this run in build folders of their
own, at two to twelve threads.

=========================== ============= ============ ============ ============== ============ ============
Figure                      route-slice-5 Missed only, Missed only, route-slice-6  Margins 2 ps Margins 0 ps
                                          route, eco   all three                   (trial)      (trial)
=========================== ============= ============ ============ ============== ============ ============
Hold buffers, tree stage    981           981          556          556            375          323
Hold buffers, global routes 2,229         52           297          299            333          276
Hold buffers, extracted     320           13           34           38             94           119
Instances                   82,800        80,511       80,405       80,316         80,303       80,241
Cell area                   13,317.1 um2  13,185.4 um2 13,193.5 um2 13,174.6 um2   13,176.4 um2 13,176.2 um2
Utilization                 62.4%         62.1%        62.1%        62.04%         62.04%       62.04%
Setup WNS at SS             +5.5 ps       +23.1 ps     +19.3 ps     +20.3 ps       +17.3 ps     +17.7 ps
Hold WNS at FF              +5.5 ps       +4.5 ps      +5.1 ps      +5.0 ps        +5.1 ps      +5.0 ps
SLVT share                  9.3%          9.7%         10.0%        7.4%           7.3%         7.1%
Mean latency SS / FF        296.7 / 187.6 297.7 / n/a  n/a          295.9 / 186.7  n/a          n/a
=========================== ============= ============ ============ ============== ============ ============

The two right-hand trials lowered the hold margins after the tree and on
the global routes from 5 ps to 2 and 0 ps, with route-slice-6's other
settings; the repair on the extracted wires then added more, and the
cell area rose by under 2 um2 against route-slice-6's. A trial that also gave slack back
for area in the first round on extracted wires ended with one instance
more. None was kept.

4 Checks run on this layout
===========================

The routing gate (6 passed), the equivalence proof of the final netlist
against the RTL (EQUIVALENT, 37 s), the four-state run of the final
netlist and the scan shift through all 10 chains pass. The layout check
fails on utilization only: 62.04% of the core against the
specification's 62.0%, about 18 um2 of cells too many. The top of run
route-top-22 is laid out on this slice's views. No whole sign-off run was
made of this layout.
