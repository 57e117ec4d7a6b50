=================================================================
Run mend-3: 9,000-byte frames at line rate, every frame delivered
=================================================================

With 60,000 cycles of arrivals, the jumbo load of run mend-2 still lost
frames for lack of cells. The top bench now draws the load's arrivals
from a generator of its own (``+jumbo_seed``), which gives the same
arrivals in every simulator, and the test ``jumbo_long`` runs the four
arrival seeds of 1 to 40 that lost a frame on the RTL of commit d224186.
``make jumbo-sweep`` runs seeds 1 to 40 for 60,000 cycles each. Runs are
RTL runs at 24 channels in the project's simulator unless marked.

1 Causes and mends
==================

Frames of several streams at once
    A context that had waited 127 cycles took a beat and then counted as
    a frame in progress, and frames in progress went in stream order, so
    a later frame of a lower stream overtook an earlier one. One frame
    took up to 2,574 cycles at the host for its 563 beats. The first
    frame to take a beat now leads and takes every beat that it can to
    its last, and other frames and the 127-cycle rank use only the
    cycles that the lead leaves (design specification, section 8.3).

Grants to a slice that is sending
    A slice asked for every stream that it held frames for while it sent
    another stream's frame, and those streams granted it, so it declined
    and went to the back of the round, or held a tenure idle behind the
    whole frame. It now withholds those requests while a frame flows with
    credit.

Round-robin alone
    With requests withheld, a slice that received four frames of one
    stream in a row still waited a round of six or seven slices for each,
    and filled. A cycle model of the bench's arrivals in which each
    stream takes frames round-robin from the slices that are not sending
    loses a frame at arrival seeds 15, 32, 51 and 67 of 1 to 80. A slice
    with fewer than 212 of its 512 cells free now drives ``xbar_rx_tlast``
    high between beats, and each stream's arbiter grants such crowded
    slices first, round-robin within each class (interface specification,
    section 5.3; design review C6). The model then loses no frame.

2 Tests
=======

The table gives the jumbo runs on the RTL of commit d224186, with the
read order alone, and with both mends.

=============================== =============== =============== ===============
Run                             d224186         read order      both mends
=============================== =============== =============== ===============
``jumbo_long``                  fails, seed 22  not run         passes
Sweep, seeds 1 to 40            18,863 of       18,859 of       18,867 of
                                18,867          18,867          18,867
Sweep, seeds 41 to 80           18,865 of       not run         18,867 of
                                18,867                          18,867
Longest frame at a host         2,574 cycles    563 cycles      563 cycles
Most cells in use in a slice    512             494             446
=============================== =============== =============== ===============

The sweep of seeds 1 to 40 on both mends delivered every frame in 206 s
(two runs at a time), and ``jumbo_long`` fails on commit d224186 in the
sign-off's bench run too. At 112 channels, jumbo seeds 1 to 16 over
21,000 cycles deliver all 2,656 frames. Every run of both benches passes.
The 64-byte figures hold: 4.000 cycles a frame at each port, 11 cycles of
transmit latency, and 4.62 beats a cycle sustained in the bench's
throughput run (4.35 before). The sign-off's input checks of the slice
pass on commit 9aab6d9: design, bench (15 of 15) and mutants (2 of 2).

3 Other checks
==============

The sign-off's input checks of the top were stopped in their bench and
mutant runs, which had taken the machine's memory beside the top's
repair stage, and have no verdict on this RTL. The full-length runs of
CI (``make pe_top-long-runs``) pass on commit ee59eb7, with 4.607 beats
a cycle sustained in the throughput run. The share of declined grants in section 8.3 was not measured again. The
212-cell mark rests on the cycle model; a load that sends more frames of
one stream to one port than these seeds do can still fill a slice. While
crowded slices keep asking for an overloaded stream, a slice that is not
crowded waits as long as that lasts.
