======================================================
Run route-top-1: first clock tree and route of the top
======================================================

The top was taken from placement (WNS -39.8 ps and TNS -0.9 ns at SS,
now timed against the routed slice's views) through its clock tree and
into routing, with the stage scripts of run route-slice-1. The detailed
router did not close, and extraction refused the layout.

1 Clock tree
============

The tree builder balanced the 42,647 sinks of ``clk``, the slices' clock
pins with the insertion delay of their views, in 30 levels and 4,081
buffers. Register latency runs from 600 to 951 ps at SS; the slices'
clock pins arrive at about 555 ps, which with their own 330 ps of
insertion leaves the slices' registers within about 90 ps of the top's.
The table below gives the flow's figures.

===================== ============= =============
Figure                After tree    After global route and repair
===================== ============= =============
WNS at SS             -128.9 ps     -317.8 ps
TNS at SS             -585 ns       -2,241 ns
Hold at SS / FF       +1.5 / -1.9   -0.1 (both corners)
Mean latency at SS    970 ps        n/a
Clock-pin slew at SS  52.5 ps       n/a
===================== ============= =============

After repair on the global routes the worst path was a host input into
a transmit FIFO entry, which needs 1,320 ps beside its port delay: the
FIFO entries' gated clocks arrive well before the mean clock arrival
that the port budgets count from.

2 Routing
=========

The detailed router stopped after two rounds with 715,694 violations and
reported that 219,649 nets met in more places than it could part. The
violations by kind and layer are listed below.

==================== ========== ==============================
Kind                 Count      Worst layer
==================== ========== ==============================
Short                391,225    M6 (299,214), M4 (68,471)
Cut spacing          126,149    V4 (77,867), V6 (28,653)
End-of-line keep-out 115,039    M6, M4
End-of-line spacing  46,298     M4, M6
Metal spacing        26,295     n/a
==================== ========== ==============================

They fill the crossbar band from x = 250 to 1,750 um. Nets over 300 um
had been held to M6 and M7 (7,513 nets), which leaves M6 as their only
horizontal layer, and M6 also carries the top's cell straps. Extraction
then stopped on 77,724 faults of the layout, so the stage wrote no
parasitics and no final layout.

3 Next
======

Long nets are now held to M4 to M7 alone, so that M4 and M6 both carry
them. Placed timing was 90 ps better with the M6 range (run
place-top-5), so the routed timing is expected to be worse than the
placed figure of this run. The crossbar's hops still need the extra
register of run grt-top-1.
