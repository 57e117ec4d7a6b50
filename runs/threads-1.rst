=========================================================
Run threads-1: the slice's layout at 8 and at 14 threads
=========================================================

The layout stages are stamped with their thread count, and the flow had
been run at eight threads only. To learn whether CI may run the layout
at more threads and still build the recorded layouts, the slice's
floorplan, grid, placement, clock tree, route and repair stages were run
again at 14 threads (``make pe_slice-eco THREADS=14``, commit 54306b5's
flow, the same as commit 23f468e's) from the synthesized netlist of run
route-slice-3, and each stage's DEF and the route's SPEF were compared
with those of run route-slice-3, which ran at eight threads, leaving out
their date lines.

============ ================== ================== ==========================
Stage        8 threads          14 threads         DEF (and SPEF) compared
============ ================== ================== ==========================
2_floorplan  1 s                1 s                equal
3_pdn        1 s                1 s                equal
4_place      19 to 21 s         18 s               equal
5_cts        38 to 49 s         62 s               equal
6_route      92 to 100 s        90 s               equal, SPEF equal
6_eco        61 to 90 s         73 s               equal
============ ================== ================== ==========================

The slice's layout does not depend on the thread count, and at its size
more threads gain no time. The top at 12 threads, built by CI in run
ci-1, also equals run route-top-15 at every stage compared.
