===================================================================
Run route-top-16: the clock levelled again on routed wires, a trial
===================================================================

A trial of the top's flow on the RTL of run route-top-15 and the slice
of that RTL with its chains ordered on the clock tree (run
route-slice-4, earlier RTL column), at six threads, to try two changes
of the repair stage before the final layout of the new RTL. It was
stopped by the machine's memory guard in its second try and did not
reach the final layout.

1 Cause
=======

On the layout of run route-top-15 the worst setup paths, the transmit
mid-span hops and the host inputs into the receive crossbar, lost 125 to
150 ps to clock skew: ``g_stream[5].midspan1_beat[74]`` was clocked at
950.7 ps and ``g_stream[5].west_stored[71]``, behind the gate
``g_stream[5].u_gate_west``, at 821.6 ps. The trunk levels its units on
placement estimates within 44 ps, but a timing session on the extracted
wires of that layout found the tap groups alone between 899 and 963 ps,
and the gated units further apart.

2 Changes tried
===============

In the repair's first round, before any timing repair, every unit that
lies earlier than the mean that nine in ten of the units reach takes
LVT BUFx4 buffers at its head (``flow/clock_level.tcl``). The slice pins
are then delayed to the latest of them and the register or the slice
branch is levelled (``flow/slice_lead.tcl``). The third round, which
only repaired slew, was dropped, and the second repairs slew first.

3 Results
=========

The levelling did what it was meant to on the route's wires:

::

    routed: setup -208.5 ps, hold -76.5 ps
    clock level: 279 units from 826.0 to 917.4 ps, target 894.6 ps
    clock level: round 2, 9 units delayed, units now from 882.4 to 917.4 ps
    eco: slice registers before, late by 10.8 to 38.9 ps at SS and 29.6 to 52.5 ps at FF
    eco: slice registers after, late by -1.6 to 13.1 ps at SS and 21.7 to 30.6 ps at FF

But the repair then touched enough nets that every wire, the tree's
too, was routed afresh, and the round ended at -161.3 ps of setup and
-70.3 ps of hold, the worst ends again the transmit crossbar's
``east_stored`` and ``west_stored`` registers. Against run route-top-15
(round 1 at -152.4 ps from -377.1 ps routed) this is no gain. The second
round's input padding changed 7,178 delay cells and routed 202,475 nets
afresh.

The flow was changed so that, when every wire is routed afresh, the
clock nets that the repair left alone keep their wires (3,773 nets).
The second try of the repair stage with that change was killed by the
memory guard in its first detailed route, together with a sign-off run
of the slice beside it, so the change was first seen in the final
layout of the new RTL (run route-top-17).

========================== ================ ================
Figure                     route-top-15     route-top-16
========================== ================ ================
Placement                  244 s, 8 threads 279 s, 6 threads
Clock tree stage           871 s            519 s
Routing stage              2,618 s          1,561 s
Setup at SS, routed        -377.1 ps        -208.5 ps
Hold, routed, worst corner -60.5 ps         -76.5 ps
Setup after round 1        -152.4 ps        -161.3 ps
Hold after round 1, worst  -51.4 ps         -70.3 ps
========================== ================ ================

The clock tree stage is faster mainly because the clock report now reads
every tenth register before the final layout.
