========================================================================
Run mend-2: a register pulse at the answer's edge, and 9,000-byte frames
========================================================================

Simulation of the top at 24 and 112 channels showed two defects of the
RTL of run mend-1. Each has a test of the top bench, written from the
interface and design specifications apart from the RTL, that fails on
the RTL of commit e7bed08 and passes on the mended RTL. Runs are RTL
runs in the sign-off simulator at 24 channels with seed 1, unless marked.

1 Defects and mends
===================

A register pulse at the edge that raises ``reg_ack``
    The bridge samples a request at one edge and decides at the next
    whether to take it, and it judged then, against the sequencer's state
    at that later edge, whether a request was outstanding. A pulse sampled
    at the edge that raises the answer found the sequencer past its wait
    state (a slice register) or the staged request gone (a top register),
    and was carried out and answered. The sequencer's state is now
    registered with each request, and the take requires that the port was
    free at the sampling edge. A request sampled in a management reset
    still neither runs nor holds off the next.

9,000-byte frames at line rate
    The slice's cell reads went round-robin over every stream context
    with a tenure, so a slice holding several streams sent each at a
    fraction of a beat a cycle while the slices waiting for those streams
    filled their buffers. A registered priority mask, formed a cycle
    ahead, now orders the reads: a context kept waiting 127 cycles with
    credit, a frame in progress for a stream that another slice requests,
    a new frame for such a stream, any other frame in progress, then any
    other new frame (design specification, section 8.3).

2 Tests
=======

The table lists each new test on the RTL before and after its mend.

=================== ========================================== ==========================================
Test                e7bed08                                    mended
=================== ========================================== ==========================================
``ack_edge``        fails: the pulse is answered and SCRATCH   passes at 24 and 112 channels, 4 of 4
                    reads ffffffff, for all four requests      requests met at the answer's edge
``jumbo``           fails: 157 of 159 frames, 2 dropped for    passes: 159 of 159 frames, 4.60 beats a
                    lack of cells, 4.27 beats a cycle taken    cycle taken against 4.40 offered
                    against 4.40 offered
=================== ========================================== ==========================================

Longer runs of ``jumbo`` were made with ``+jumbo_cycles``. With 20,000
cycles of arrivals, seeds 1 to 40 lost 22 of 6,286 frames in 12 seeds
before the mend and none after. With 60,000 cycles they lost 112 of
18,872 before and 1 after (seed 27), and with 150,000 cycles, seeds 1
and 2 delivered all 1,180 and 1,177 frames, the hosts taking 4.44 and
4.42 beats a cycle against 4.43 offered. At 112 channels, seeds 1 to 10
at 20,000 cycles and 1 to 8 at 60,000 cycles lost none.

The 64-byte figures hold: 4.000 cycles a frame at each port, 11 cycles
of transmit latency, 4.63 beats a cycle in the fan-in run and 4.05 to
4.59 in the throughput run over seeds 1 to 8 (4.15 to 4.54 before), and
a private run of 64-byte frames at line rate delivered 844,326 frames in
1,000,000 cycles with none dropped. Every other test of both benches
passes.

3 What is left
==============

One frame in 18,872 is still lost with 60,000 cycles of arrivals (seed
27). A frame-level model of a perfect round-robin grant with no idle
holds also lost frames (4 in 100 runs of 60,000 cycles), so the
remaining loss appears to come from the top's grant order and the 32 KB
buffer, not from the read order; no mend of it was found. A review of
the read order against the requirements and the plan alone found three
cases that no run covers (design review C7 to C9). The slice grew by 498
synthesized cells and 72 registers for the mask (66,773 cells).
