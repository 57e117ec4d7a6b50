==========================================
Run place-slice-24: slice at 24 channels
==========================================

The slice was synthesized, floorplanned, scan-swapped, placed and
stitched at 24 channels, with its reset registered at the slice boundary
and the first timing fixes in the RTL. It met setup at SS with 16 ps to
spare, and hold with 26 ps before the clock tree.

1 Outline
=========

At 80 channels the slice did not fit the planned 216 x 162 um outline
(place-slice-80 used 216 x 196.56 um and still reached 67.8%). At 24
channels its cells take 11,543 um2 after placement, which would fill 77%
of the planned core. The outline was therefore made 181.44 um tall, the
most that the top allows while its monitor keep-out stays above slice 5
with 7 um to spare, and the top grew from 460.08 to 498.96 um, so its
width is 3.7 times its height. The slice then reaches 68.8% utilization
against the 62% planned.

The table below compares the two slice placements.

================ ============== ========= ========= ========== ========== =========
Run              Outline (um)   Channels  WNS (ps)  TNS (ns)   Util (%)   SLVT (%)
================ ============== ========= ========= ========== ========== =========
place-slice-80   216 x 196.56   80        -226.7    -424.5     67.8       n/a
place-slice-24   216 x 181.44   24        +16.0     0.0        68.8       9.6
================ ============== ========= ========= ========== ========== =========

2 Open
======

Utilization is 6.8 points over the plan. The buffer manager's per-cell
owner tags, the transmit input FIFO and the two policer pipelines are the
largest fixed costs, and they are the candidates for area work before RTL
freeze. Hold was read with ideal clocks only, and nothing was routed.
