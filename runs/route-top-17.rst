===========================================================
Run route-top-17: the top of the mended RTL, stopped
===========================================================

The first layout of the top on the RTL with the register bridge's and
the receive read order's mends, on the slice of run route-slice-4, at
eight threads. It was stopped in its detailed route.

1 What was seen
===============

Placement: the core reset's synchronizer stood at the die centre, some
1,000 um from the ``rst_n`` pin, and the path from the pin to its first
stage read -335.6 ps on placement estimates. The repair against the
first relaxed period (950 ps), which cannot relax a path from a port,
inserted 19,187 buffers and resized 114,130 cells; in run route-top-16
the same pass inserted 22.

Routing stage: the global route after the route's repair left 12,833
tracks over capacity (43,281 after the incremental pass), and the
detailed router went from 429,398 violations to 24,619 in seven passes
(3,600 s), mostly shorts on M6 over the receive FIFOs of stream 5
(x 1,440 to 1,500 um, y 440 to 500 um). The run was stopped there.

2 Change
========

The core reset's synchronizer moved into the bridge's region beside the
``rst_n`` pin; the root stays at the centre (top floorplan settings,
first used in run route-top-18).
