================================================================
Run route-top-20: receive copy registers padded, stopped
================================================================

The top of run route-top-19 with each receive copy register keeping 12
free sites on either side through placement (commit 53968db), at eight
threads. It was stopped after the detailed router's first pass.

The padding spread the strip of copy registers at the east copies
block's west edge from 41% to 22% of its area in cells (499 registers
in it instead of 862), and the placement ended at +3.2 ps of setup.
Global routing after the route's repair left 21,129 tracks over
capacity (11,264 in run route-top-19), no longer with the strip's square
first, and the detailed router went from 415,653 violations to 154,687
in its first pass (86,598 in run route-top-18, 93,758 in run
route-top-19). Of the 19,336 violations that the router's report drew
from that pass, 2,866 lay in the 100 um square of the strip and most of
the rest along the crossbar band at y 300 to 400 um, 6,988 of them
shorts on M6.

Both placement changes of runs route-top-19 and route-top-20 routed
worse than run route-top-18 and were taken out; the layout of record is
that of run route-top-18.
