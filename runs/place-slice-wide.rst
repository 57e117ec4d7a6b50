============================================
Run place-slice-wide: slice on a wider core
============================================

The slice's cells took 68.8% of the 216 x 181.44 um outline in run
place-slice-24, against the 62% target at RTL freeze. Flip-flops are
most of the area: 18,619 scan flops take about 6,700 um2 of the 11,543
um2 of cells, and the largest groups are the buffer manager (5,218 flops),
the transmit input FIFO (4,213) and the receive dequeue (1,824). Cutting
a quarter of the cells would have meant taking state out of verified
units just before freeze, so the outline grew instead.

1 Outline
=========

The height is held by the top. The monitor keep-out is centered 25 um
under the top's mid-height and must clear the slice row by 6.48 um, so a
taller slice needs a taller top. A slice 190.08 um tall (88 steps of
2.16 um) fits a top of 516.24 um, and a width of 242.352 um (561 steps of
0.432 um) then gives a top 3.98 times as wide as tall. The core of 240.19
x 187.92 um leaves about 6% of the cells for the clock tree and hold
repair under 62%.

The table below compares the two placements, both at SS with ideal
clocks.

================ ================ ========= ========= ======== ========== =========
Run              Outline (um)     WNS (ps)  TNS (ns)  Hold     Util (%)   SLVT (%)
================ ================ ========= ========= ======== ========== =========
place-slice-24   216 x 181.44     +16.0     0.0       +26.1    68.8       10.5
place-slice-wide 242.352 x 190.08 +31.4     0.0       +26.2    58.5       11.7
================ ================ ========= ========= ======== ========== =========

2 Effect on the top
===================

The top grows from 1,842.912 x 498.96 um to 2,053.728 x 516.24 um, so
every crossbar hop gets about 11% longer. The first top placement on the
new outline, with the scripts of run place-top-4, read a WNS of -415 ps
and a TNS of -442 ns, against -350 ps and -176 ns before. Run place-top-5
takes this up.
