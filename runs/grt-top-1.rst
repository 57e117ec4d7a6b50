====================================================
Run grt-top-1: the top after global route and repair
====================================================

The placed top of run place-top-5 was routed globally in a trial session
(M2 to M7, 20% off every layer, the long-net layer ranges applied again
to the buffered nets: 29,858 on M4 to M7 and 2,661 on M6 and M7), and
repaired on the routed wires: first aimed at 1,000 and 850 ps, then at
709 ps, then placed and routed again incrementally. The trial did not
go into the flow; it measured how far the placed estimate holds.

1 Result
========

The table below gives each step at SS with ideal clocks.

================================ ========== ============ =====================
Step                             WNS (ps)   TNS (ns)     Over capacity
================================ ========== ============ =====================
Placement (place-top-5)          -80.2      -78.1        n/a
Global route                     -345.8     -1,491       5 edges, 5 tracks
Repair aimed at 1,000 ps         +57.3      n/a          n/a
Repair aimed at 850 ps           -78.2      n/a          n/a
Repair aimed at 709 ps           -219.2     -893.5       n/a
Incremental route after repair   -241.5     -890.5       14,182 edges
================================ ========== ============ =====================

The routed top meets about 930 ps today. Every worst path is a crossbar
or configuration hop of 670 to 800 um, at about 1,000 ps/mm:

================================================== ========= ========= ==========
Path                                               Slack     Distance  Buffers
================================================== ========= ========= ==========
Transmit mid-span 1 to west destination            -241.5    770 um    619 ps
Receive mid-span 1 to east copy                    -234.8    800 um    644 ps
Transmit mid-span 1 to east copy                   -223.3    673 um    637 ps
Transmit send select to mid-span 1                 -212.9    600 um    604 ps
Configuration bus hop to hop                       -210.9    759 um    587 ps
================================================== ========= ========= ==========

2 Diagnosis
===========

The repair's new buffers overfill the horizontal tracks in the middle of
the crossbar band: 10,000 of the 10,131 congested edges are horizontal,
between x = 600 and 1,400 um and y = 250 and 450 um. There all sixteen
buses leave their first mid-spans for the copies of both halves, about
5,000 wires against some 5,500 free tracks on M4 and M6, so routes turn
away and the long hops come out 1.75 to 2.3 times their pins' span.

With wires as routed, a hop can be at most about 450 um at 709 ps. The
die is 2,054 um wide, so the three-hop tree of plan section 7.2 cannot
close at this outline. The next fix is in the RTL: one more register on
every transmit and receive bus and on their stop, result and credit
returns, and one more configuration bus hop. That costs the input FIFO
two beats (ten in all, which is not a power of two and needs the FIFO's
pointers rewritten) and the output FIFO two entries, and transmit
latency rises from 10 to 11 cycles, within 12. It must come before RTL
freeze.
