=========================================================
Run route-top-18: the top of the mended RTL, to the end
=========================================================

The top of the mended RTL with the core reset's synchronizer beside the
``rst_n`` pin, on the slice of run route-slice-4, at eight threads, from
placement to the final GDS, on commit b0434df.

1 Results
=========

=============================== =================
Figure                          route-top-18
=============================== =================
Placement                       178 s, +18.2 ps
Clock tree stage                623 s
Global route overflow, repaired 10,647 tracks
Routing stage                   8,196 s
Router violations at the end    5,462
Setup at SS, routed             -236.3 ps
Hold, routed                    -68.9 ps at FF
Repair stage                    732 s, no repair
Instances                       256,532
=============================== =================

The repair stage takes a route with up to 1,000 router violations; with
5,462 it left the layout as routed, so the final layout is the routed
one with its violations. Of the own checks only the routing gate was
run on it: it reads the violations as open, since ``signoff/pending``
lists ``pe_top:routing`` (a row for sign-off's routing check), and the
slack as open under ``pe_top:slack``. No sign-off check was run on it.

2 Where the violations lie
==========================

The router's violations gathered over the receive FIFOs of stream 5
(3,213 of 5,462 within x 1,440 to 1,510 um, y above 425 um), a third of
them shorts on M6. In the placement, the repair against the period had
gone on past the missed clock to close the 12 ends within reach of its
margin: it rebuilt 305 cones and inserted 10,819 buffers, and the
placement held 11,897 buffers of rebuilt trees, spread over the stream
band, where run route-top-16's held none. Nets driven by those buffers
were 2,200 of the 3,694 nets in the final violations, and the global
route after the route's repair left 10,647 tracks over capacity against
7,624 in run route-top-16, whose router went from 101,518 violations to
6,515 in its first pass where this one went from 397,861 to 86,598.
The rebuilt trees were taken for the cause, but without them the router
did worse (run route-top-19), and the strip of receive copy registers
under the same square (run route-top-19) was spread without a gain (run
route-top-20). What makes the mended RTL's top route so much worse than
run route-top-16's was not found.

3 Changes tried
===============

Tried in run route-top-19: at the top's placement the repair no longer
goes on past a missed clock (``-close_reachable 0`` for that stage). It
routed worse and was taken out, and this run's layout is the top's
layout of record, with its violations listed in ``signoff/pending``
under ``router-pe_top``.
