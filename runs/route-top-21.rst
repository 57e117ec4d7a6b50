======================================================
Run route-top-21: the top routed on from its own wires
======================================================

The top of run route-top-18 (commit b0434df, the RTL and slice of run
route-slice-4) ended its detailed route with 5,462 violations after 15
passes, most of them shorts on M6 over the receive FIFOs of stream 5.
Its routed database was routed on from its own wires at eight threads,
as the route stage now does while violations are left, and then taken
through the repair and final stages. The stages after the first router
call were run one by one on the saved databases, since the placement and
tree of run route-top-18 had been overwritten in the build by run
route-top-20.

1 Route
=======

The second call started with 3,816 violations and ended with none after
eight iterations, in 366 s:

::

    [INFO DRT-0199]   Number of violations = 3816.
    [INFO DRT-0199]   Number of violations = 10090.
    ...
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 0.

A first trial of the same call at four threads, after the router's own
cleanup of markers (which took the count from 5,462 to 4,755), also ended
with none after seven iterations. The global route's overflow was not the
cause of the slow first call: a first call at four threads from the same
tree ran one start of its first routing and read 181,672 violations after
it, where the call at eight threads restarted its first routing and read
415,653 (run route-top-20's tree).

2 Repair stage
==============

The repair stage's first round levelled the clock units (254 delay
buffers at 194 unit heads) and the slice pins, repaired setup, padded the
host and MAC inputs and routed 112,736 nets afresh; the router ended its
15 passes at 4,308 and a second call at none. The round ended at setup
-174.7 ps and hold -119.9 ps at FF. Its second round found 12,112 ends
missing hold, inserted 8,629 hold buffers and routed 142,983 nets
afresh, and was stopped with 33,000 violations after six passes. Both
layouts were taken through the final stage:

================================ ================ ================
Figure (final stage, extracted)  routed only      first repair round
================================ ================ ================
Router violations                0                0
Setup WNS at SS                  -235.9 ps        -174.7 ps
Setup TNS at SS                  -390.4 ns        -325.8 ns
Hold WNS at SS                   -26.8 ps         -71.4 ps
Hold WNS at FF                   -68.9 ps         -119.9 ps
Hold TNS at FF                   -90.7 ns         -279.6 ns
Instances                        256,532          285,681
SLVT share                       5.6%             6.2%
================================ ================ ================

The repair round traded 61 ps of setup for 51 ps of hold at FF and three
times the hold TNS, so the top's settings now leave the repair out, and
the routed layout is the final one. The repair stage's hold loss after
its clock levelling is open.

3 What was run and what was not
===============================

The layout of record is the routed layout taken through the repair stage
with its repair left out, as the top's settings now give, and the final
stage; its final figures equal the first column above. The routing gate
reads no router violations and lists the slack as open under
``pe_top:slack``, the layout check passes (SLVT 5.6%, channels 10.368
um, nothing in the monitor keep-out) and the pin check passes 8 of 8.
Flat timing on this layout and route-slice-4 is
run flat-top-7. Sign-off's timing checks, the top's whole sign-off, its
equivalence proof and four-state run of the final netlist were not run
on this layout. The RTL of
this layout is that before run mend-3; the top was not laid out again on
the present RTL.
