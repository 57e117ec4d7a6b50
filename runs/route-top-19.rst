===================================================================
Run route-top-19: placement repair without rebuilt trees, stopped
===================================================================

The top of the mended RTL at eight threads, with the placement's repair
against the period stopping where the clock is missed (commit 858ae87).
It was stopped in its detailed route.

1 Results
=========

The placement ended at -4.7 ps of setup with no rebuilt buffer tree,
but global routing after the route's repair left 11,264 tracks over
capacity (10,647 in run route-top-18), and the detailed router went
from 434,062 violations to 56,209 in four passes (34 minutes), where run
route-top-18 was at 37,026 after as many. The run was stopped.

2 Cause
=======

The worst overflow lay again in the 100 um square at x 1,400 um, y 400
um (1,378 tracks after the repair). The nets there are the outputs of
the receive crossbar's east copy registers (``east_stored``) and their
load buffers, each with about nine loads over the receive FIFOs of
streams 5 and 6. The registers gather in a strip 20 um wide at the west
edge of the east copies block: 862 of them, with 41% of the strip's
area in cells, where the 90 um east of it hold 10%. Run route-top-16's
placement, on the earlier RTL, had the same strip at 39% and its router
closed; why the mended RTL's top routes so much worse over the strip
was not found.

3 Change
========

Each receive copy register keeps 12 free sites on either side through
placement (run route-top-20). Both changes routed worse than run
route-top-18 and were taken out.
