=====================================================================
Run mend-1: four RTL defects, their tests, and the receive share
=====================================================================

Simulation of the top at 24 and 112 channels showed four defects of the
RTL. Each was mended at its cause, and each has a test of the top bench
that fails on the RTL of commit 9689418 and passes on the mended RTL.
The tests were written from the interface specification, apart from the
RTL. All runs below are RTL runs in the four-state simulator at 24
channels with seed 1, unless marked.

1 Defects and mends
===================

Table writes that move a channel to another stream
    The scheduler kept one stream a queue and reloaded it at every
    commit, so the first frame committed under a new entry turned every
    frame still waiting in the queue to the new stream, with the old
    entry's function. A queue now holds frames of one stream only. At a
    commit of another stream, the frames still waiting are appended to a
    moved list of their own stream (one a stream, eight a slice), and the
    queue starts afresh. A queue waits while the moved list of its stream
    holds frames, so order per queue and stream is kept. Each frame's
    channel now travels with it in the link memory, since a moved list
    holds frames of several channels.

A register request during a management reset
    The management side took a request whatever the pin, and kept every
    capture for three edges, so a request sampled in the last two edges of
    a reset was carried out after it, and one sampled an edge earlier
    blocked the first request after it. A request is now sampled at the
    same edge as the reset synchroniser's first stage samples the pin, and
    both reach the bridge's sequencer together, so a request sampled with
    the pin low meets the reset and is dropped.

A policer write between two frames of its channel
    The write cancelled an older frame's write-back and, through the same
    signal, the bypass of that result into the younger frame behind it,
    which had read the state before the write. The bypass now takes the
    result whatever the write, and only the write-back is cancelled. The
    counter unit has the same structure but no update can read before a
    write that cancels it, so it was left as it was.

Sustained receive throughput
    Each handover of a host stream leaves its output FIFO 13 cycles
    without a write, and a quarter of the grants are declined at 10 cycles
    each. With a share of 16 credits a tenure carried about 11 beats, so
    the hosts took 3.22 to 3.38 beats a cycle against the 3.4 required.
    The share is now 32 credits (design review finding C5).

2 Tests before and after
========================

============================= ======================================================= ========
Test                          On commit 9689418                                       Mended
============================= ======================================================= ========
``test=table_move``           round 0 fails: a group frame of port 0 leaves on the     Pass
                              new stream with the old entry's function
``test=mgmt_pulse``           stray answers to pulses during the reset, the first      Pass
                              read after it answered late or never, and a pulsed
                              counter write carried out
``test=policer_write``        with 400 writes each way: a receive run whose colors     Pass
                              fit no place of the write (frame 11 green, where
                              the order allows red or yellow)
``test=throughput``           3.224 beats a cycle (seeds 2 and 3: 3.341, 3.262)       4.292
============================= ======================================================= ========

The sign-off bench runs the policer-write and throughput tests short (8
writes each way, and a window of 4,000 cycles after 6,000), to keep
its runs within their time budget. At that length the policer-write
test passes on the unmended policer too. The own check
``make pe_top-long-runs`` runs the four tests at full length in the
four-state simulator (400 writes each way, 40,000 cycles after 4,000).
On the RTL of commit 9689418 it fails all four, and on the mended RTL it
passes all four in 32 s.

A private run at one 64-byte frame every 9.475 cycles a port, line rate,
dropped 5 of about 250,000 frames in 300,000 cycles with the share of 16,
and none of 847,704 in 1,000,000 cycles with 32. At 112 channels the
throughput figures are the same cycle for cycle.

3 Policer refresh visit
=======================

A refresh visit that found a stale entry decided six cycles after its
read and, where a frame lookup or a pending write-back took that cycle,
started again. Lookups every 7 cycles (back-to-back frames of 97 to 112
bytes on one policer) met every retry, and a visit was put off for as
long as the traffic lasted (19,411 cycles in one private run). The visit
now waits at its decision for the first free cycle of the state memory,
and a due visit goes ahead of register requests. In a private run over
every lookup spacing from 4 to 12 cycles and every phase, with register
traffic mixed in, the worst visit came 16 cycles after its turn, against
4,006 before (the run's length).

4 Review of the share
=====================

A review of the new share by simulation found no fault in it, and one
finding beside it (design review C6): with 9,000-byte frames at line rate
on all ports, which needs 4.43 beats a cycle, the hosts take 4.34 and 11
of 1,184 frames are dropped in 150,000 cycles, with shares of 16 and 32
alike. A slice holds tenures of several streams at once and shares its
one beat a cycle among them. This is not mended, and no listed run
covers it. The longest wait of a slice for a stream that every slice
requests is 892 cycles in the throughput test and 753 at 64-byte line
rate, with at most 47 of 512 cells in use.

5 Not run
=========

The moved lists' two entries a stream for a pending walk report
rest on an argument from the pick spacing; a private bench checks that
an entry is free whenever one is needed and never saw one missing, and
the RTL does not detect an overflow.
