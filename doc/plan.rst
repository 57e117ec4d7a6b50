================================================
S-channel port extender: design specification
================================================

1 Design
========

The port extender joins eight 100 Gb/s MAC ports to the eight host streams
of four PCIe hosts. It is built from one hardened slice (``pe_slice``),
placed eight times, one for each MAC port, and a top level (``pe_top``)
that contains the two crossbars, the register bridge, the configuration
bus, the reset synchronizers and the pipeline registers of the long wires.
The design is in ASAP7. Everything but the management side of the register
bridge runs on the core clock ``clk`` at 1.41 GHz (0.709 ns).

What is seen at the pins of both levels is given in the interface
specification.

1.1 Transmit
------------

A host stream sends a frame with its port, channel and declared length in
``tuser``. The stream's input FIFO in the top keeps every beat until the
frame has been granted, and forwards the frame at once on the stream's
horizontal bus. The column arbiter above the addressed slice grants it on
arrival when the column is free. A frame that loses is discarded at the
column and resent later from the input FIFO. The granted beats enter the
slice's transmit input FIFO, which is paced by a registered stop signal.

In the slice, the transmit control takes the channel table and the
transmit policer memory in the cycle after the first beat arrives. The
policer marks the frame on its declared length while the tag insert builds
the first output beat, and the frame is then sent with its S-tag, sent
with DEI set, or dropped. The first beat waits only for this fixed lookup,
so transmit is cut-through. The length of every frame is counted against
its declared length on the way out.

1.2 Receive
-----------

The receive parser reads beat 0 of each MAC frame and matches the S-VID in
a table of flops. The destination address selects the owner function or,
for a group address, the group function, and with it the host stream. The
tag strip removes the S-tag, and the frame is written as a chain of 64-byte
cells into the cell buffer. At ``tlast`` the receive policer and the
channel's credit decide. The frame is then linked onto the channel's
unicast or group queue, or its cells go back to the free map in one cycle.

The scheduler picks complete frames in round-robin order from the queues
whose host stream has granted the slice. The dequeue unit keeps one frame
context a host stream and sends their beats on the slice output, one beat
a cycle, each marked with its stream, in the order given in section 8.3.
Each host stream has one arbiter and one output FIFO in the top, and
credits return from the output FIFO to the granted slice one beat at a
time. A stalled stream therefore holds only its own frames.

1.3 Rates
---------

A slice moves one 128-bit beat a cycle in each direction and makes one
lookup every four cycles a direction. A 64-byte frame is four beats, so a
slice can carry 352 Mframes/s each way. A 100 Gb/s port carries at most
148.8 Mframes/s of 64-byte frames (with 20 bytes of preamble and gap), which
leaves a factor of 2.4. The lookup rate is the limit for frames under 64
bytes, and the beat rate for all longer frames.

2 Slice units
=============

The slice contains the units below, one module a file.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Transmit input
     - ``pe_tx_input``
     - FIFO for granted crossbar beats, with stop headroom (section 8.1)
   * - Channel table
     - ``pe_chan_table``
     - Two 128x64 memories, 128 bits a channel. Transmit lookups have
       first claim, then receive lookups and register operations.
   * - Transmit control
     - ``pe_tx_ctrl``
     - Lookup, policer request, length check, and the choice between drop,
       abort and forward
   * - Tag insert
     - ``pe_tag_insert``
     - S-tag insertion and the 4-byte realignment of the frame
   * - Receive parser
     - ``pe_rx_parse``
     - Beat 0 fields, S-VID match table in flops, group bit
   * - Tag strip
     - ``pe_tag_strip``
     - S-tag removal and the 4-byte realignment of the frame
   * - Receive control
     - ``pe_rx_ctrl``
     - Commit or drop of each frame at ``tlast``
   * - Policer
     - ``pe_policer``
     - One a direction, three stages. Read-modify-write of the state with
       same-channel bypass, deficit encoding and the refresh sweep.
   * - Counter unit
     - ``pe_counters``
     - One a direction. Frames, bytes and drops with same-channel bypass.
   * - Buffer manager
     - ``pe_buf_mgr``
     - Free map and in-progress map in flops, link memories, and for every
       channel a unicast and a group queue (head, tail, tail fields) with
       one cell count and credit, all in flops
   * - Cell buffer
     - ``pe_cell_buf``
     - Eight 256x128 banks and their slot plan
   * - Scheduler
     - ``pe_sched``
     - Pipelined round-robin over the queues that hold a complete frame
   * - Dequeue
     - ``pe_rx_dequeue``
     - Eight stream contexts, cell reads, output beats and cell release
   * - Registers
     - ``pe_slice_regs``
     - Configuration, status, and the read and write holding registers
       for table, policer and counter entries
   * - Wrappers
     - ``pe_sram_*``, ``pe_clock_gate``, ``pe_sync``
     - Macros, the clock gate cell and the synchronizer

Register operations on policer and counter entries enter the same
read-modify-write pipelines as frame updates and take part in their bypass
in both directions. A read captures the whole entry on its first word, and
a write is staged and written whole on its last word, because the macros
have no write mask. The outcomes are given in the interface specification,
section 4.8.

3 Top units
===========

The top contains the units below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Transmit crossbar
     - ``pe_xbar_tx``
     - Eight host streams to eight slices. Input FIFO with a granted flag
       for each frame, broadcast bus, and a frame-atomic round-robin arbiter at
       each column that keeps the order of each stream when it resends.
   * - Receive crossbar
     - ``pe_xbar_rx``
     - Eight slices to eight host streams. One arbiter a stream with
       staggered start pointers, crowded slices first, and a share of 32
       credits a tenure, one output FIFO a stream and per-beat credits.
   * - Register bridge
     - ``pe_reg_bridge``
     - Register port on ``mgmt_clk`` to the core-clock configuration bus
   * - Configuration bus
     - ``pe_cfg_bus``
     - Pipelined request and response path to the eight slices, one
       registered hop over each slice
   * - Reset synchronizers
     - ``pe_reset_sync``
     - One a clock, with the test-mode bypass

There is no FIFO for each pair of input and output. Every hop of a
crossbar bus is registered, and every path has the same number of stages,
whatever its length.

4 Memories
==========

Each slice contains the 18 single-port macros of the ASAP7 platform listed
below. Their areas are taken from the platform's abstracts.

================ ===================== ===== ============= ==========
Use              Macro                 Count Size (um)     Area (um2)
================ ===================== ===== ============= ==========
Cell buffer      ``fakeram_256x128``   8     16.72 x 84.0  11,235.8
Cell links       ``fakeram7_256x32``   2     8.36 x 42.0   702.2
Channel table    ``fakeram7_128x64``   2     16.72 x 21.6  722.3
Policer state    ``fakeram7_128x64``   2     16.72 x 21.6  722.3
Counters         ``fakeram7_128x64``   4     16.72 x 21.6  1,444.6
Total                                  18                  14,827.3
================ ===================== ===== ============= ==========

The macros' Liberty is typical only. They are timed with a 10% derate, as
240 ps from clock to read data, 55 ps setup and 50 ps hold at every corner,
and every figure that rests on them is an estimate. The platform has no
behavioral model of ``fakeram7_128x64``, so the project has its own.

The slot use of each memory is as follows.

- Channel table and policer memories. The transmit lookup takes the cycle
  after its first beat arrives, at any phase. Receive lookups, write-backs
  and register operations use the other cycles, at least three in four,
  through a one-entry write buffer that the bypass also reads.
- Counter memories. Two macros a direction hold 128 bits a channel. Each
  frame makes one read and one write-back, and register operations take
  free cycles inside the same pipeline.
- Cell buffer. The eight banks form two groups of four, and cells alternate
  between the groups by cell parity. The four beats of a cell lie in the
  four banks of its group, so a write of one beat a cycle visits each bank
  once in four cycles. The write never waits. A read that meets it in one
  bank slips a cycle and then runs one bank behind it.
- Cell links. The two macros are interleaved by cell parity and hold the
  next cell and the cell fields. The free map's find-first allocator
  alternates parity, so the three link accesses of a one-cell frame spread
  over both macros under the buffer manager's slot plan.

The 512-entry free map, the in-progress map that releases a dropped frame
in one cycle, the queue and credit state of every channel and the S-VID
match table are flops. After each core reset the slice writes zero to all
128 entries of its 128x64 memories before it accepts traffic or register
operations.

The policer stamp is 24 bits and wraps every 11.9 ms at 1.41 GHz. The
refresh sweep visits at most 128 channels at one every 16,384 cycles, a
round of 2^21 cycles. No stamp is then older than 2^20 + 2^21 cycles
(2.2 ms) when it is read, well inside the wrap.

5 Sizing
========

The number of S-channels a slice, CHANNELS, sets the size. It is planned at
80 and accepted from 24 to 112. The channel index is 7 bits at every size,
and the 128-entry memories hold up to 128 channels.

The estimate is 36,000 cells a slice with 18 macros, 144 macros in all.
The top was first estimated at 30,000 cells. Without pair FIFOs, the
crossbar registers and multiplexers bring it to about 45,000, and the
count at the first synthesis replaces that figure. A slice at 24 channels
is expected to lose about a third of its cells. That gives a planning
model of about 18,900 cells plus 214 cells a channel, or 42,900 cells at
112 channels.

CHANNELS is set at the first synthesis. The table below gives the counts
of the first synthesis of the slice at the slow corner, at 80 channels and
at the bottom of the range (run ``synth-first`` in the run table).

========== ========= ========= ================= =======================
CHANNELS   Cells     Registers Area (um2)        Estimated miss at 709 ps
========== ========= ========= ================= =======================
80         81,037    26,087    28,086            55 ps
24         58,064    18,779    24,024            84 ps
========== ========= ========= ================= =======================

The slice costs about 410 cells a channel above a fixed 48,000, against
the planning model of 18,900 plus 214. The fixed part is larger than
planned mainly because of the transmit input FIFO, the two policer
pipelines and the buffer manager's cell maps. CHANNELS is therefore set to
24, the value in range nearest 36,000 slice cells, and the slice is still
about 60% over that estimate. The area includes the 14,827 um2 of macros,
so the cells take about 9,200 um2 against the 6,700 um2 planned. The read
back value is in the status registers (the interface specification,
sections 4.2 and 4.3).

The top synthesized to about 80,800 cells and 40,100 registers, most of
them in the stream FIFOs and the crossbar's pipeline registers. That is
under the 90,000 that the top's limit allows at synthesis, and far above
the first estimate.

6 Clocks, resets and modes
==========================

The design has two clocks and two modes, as listed below.

============== ============ =========================== ==========
Clock          Port         Mode func                   Mode shift
============== ============ =========================== ==========
Core           ``clk``      0.709 ns                    5.0 ns
Management     ``mgmt_clk`` 4.0 ns, asynchronous        5.0 ns
============== ============ =========================== ==========

In mode func, ``scan_en`` and ``test_mode`` are 0. In mode shift, both are
1 by case analysis. Uncertainty is 21 ps for setup and 8 ps for hold in
both modes, with 5% OCV on cells and nets. Setup is signed off at SS
(0.63 V, 100 C), and hold at SS and FF.

The kit's scan flops have no asynchronous reset, so every register has a
synchronous reset. ``rst_n`` and ``mgmt_rst_n`` are synchronized in their
own domains and distributed as pipelined synchronous resets. The clock
gate wrapper forces its enable while reset is asserted, so that gated
registers are reset as well. The register bridge also synchronizes each
reset into the other domain, which lets the management side refuse
requests while the core side is in reset or clearing, and lets the core
side drop a response after a management reset. The minimum reset lengths
and the behaviour at the pins are given in the interface specification,
section 7.

In test mode the reset synchronizers are bypassed and the pins drive the
resets. The macros' chip enables are held off while ``scan_en`` is 1. All
clock gating uses one wrapper around the kit's ICG cell, with its test
enable on ``scan_en``, and every register group with an enable is behind a
gate.

7 Pipeline and latency
======================

7.1 Stage budget
----------------

A register-to-register stage at SS has about 470 ps for logic and wire.
The table below derives it with planning values for the scan flop and the
clock tree. Placed timing at SS replaces them.

============================================================ ======
Item                                                         ps
============================================================ ======
Clock period                                                 709
Clock to output of the scan flop                             -110
Setup of the scan flop                                       -40
Setup uncertainty                                            -21
OCV on data, 5% of about 580 ps                              -29
OCV on unshared clock insertion, 5% of two 400 ps branches   -40
Logic and wire                                               469
============================================================ ======

The unshared insertion is largest between a top register and a slice
register, where the branches split near the die center and the capture
branch includes the slice's own tree.

A buffered wire on M6 or M7 costs about 0.35 to 0.45 ps/um. A top stage
that holds an 8:1 multiplexer and its select (about 150 ps at SS) has about
320 ps left, which is 700 um of wire at the higher cost. A route across the
die is about 1,750 um, more than two stages can carry, so every crossbar
bus has two mid-span registers and three hops.

7.2 Bus arrangement
-------------------

A single mid-span register cannot reach all eight columns in one hop,
because the column centers span 1,585 um. Each transmit bus therefore runs
from its stream's pin register to a first mid-span register near the die
center, which drives one copy of the second mid-span register in each half
of the die, and each copy drives the column registers of its four slices.
With the host pins in the middle 1,000 um of the north edge, the three hops
are at most about 560, 460 and 390 um, vertical runs included. The receive
buses run the same tree in the other direction.

On the final outline the column centers span 1,769 um, and buffered wire
after global routing costs about 1 ps/um in the crowded crossbar band
(runs grt-top-1 and route-top-2), against 0.35 to 0.45 ps/um planned.
Hops over about 450 um then miss at 709 ps, so the tree above does not
close.

Each transmit bus therefore starts with a launch register, which takes
the beat read from the input FIFO. It sits at the foot of the stream band
between the stream and its first mid-span register, where the hop that
carries the FIFO read multiplexer and the hop to the first mid-span are
equal. The first mid-spans sit about 40 um from the die center, and no
transmit hop is longer than 550 um along the die, against 820 um before
(run place-top-6). The launch register raises transmit latency from 10
to 11 cycles. A won frame frees its beats in the cycle that its result
arrives, one cycle earlier than before, so the input FIFO keeps its eight
beats. The receive buses and the result and credit returns still have
two mid-span registers. One more on each receive bus costs the output
FIFO two entries.

7.3 Transmit latency
--------------------

Transmit latency is counted as in the interface specification, section
3.2, and may be at most 12 cycles. The table below shows how it is spent.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Part
     - Registers
     - Cycles
   * - Top
     - Host pin register, launch register, two mid-span registers, column
       register
     - 5
   * - Slice
     - Input register, memory address (captured by the macro), memory data
       register, three policer stages (the last loads the output register,
       which the tag insert has filled)
     - 6
   * - MAC
     - Transfer edge
     - 0
   * - Reserve
     - Not assigned
     - 1
   * - Total
     -
     - 12

A first beat accepted at the host pins at edge 0 reaches the slice input
register at edge 5 and is transferred at the MAC pins at edge 11, as the
interface specification, section 5.2, states for the slice. The launch
register at the input FIFO's read port took one of the two reserve cycles.
The other is not assigned, and the workload run measures the total.

8 Flow control and FIFO depths
==============================

Each FIFO below must cover the round trip of its flow control. The hops are
counted between the host pin register, the two mid-span registers, the
column register and the slice input register. The exact depths are set in
the RTL and recorded at the first synthesis. The minimums are derived here.

8.1 Transmit stop
-----------------

The slice raises ``xbar_tx_stop`` from its input FIFO level. Stop returns
through four registered hops (column register, two mid-span registers, the
stream's copy of the column stops) while beats already sent come forward
through five (launch register, two mid-span registers, column register,
slice input register). With one more cycle to register stop from the FIFO
level, at most 10 beats arrive after stop is raised. The interface
specification, section 5.2, allows 12, which leaves 2 beats of margin.

Stop is raised early enough that 12 entries are free when it rises. After
stop falls, the next beat arrives 10 cycles later, so the FIFO must still
hold at least 10 beats at that time to keep the MAC side at one beat a
cycle. The minimum depth is therefore 22 beats, in addition to any beats
that the transmit control holds back during the lookup.

8.2 Transmit grant
------------------

A frame's first beat is written into the input FIFO at edge A, taken by
the launch register at A+1 and decided by its column's arbiter at A+4.
The result is back at the stream at A+6, through the copies and the
return row. A won frame frees its beats in that cycle, so a beat holds
its entry for seven cycles, and the registered ``tready`` adds one more.
The minimum depth is 8 beats, with a granted flag for each frame held. After a loss the FIFO resends from the oldest
frame that is not granted, and the column refuses later frames of that
stream until the resent frame arrives. Frames of one stream then leave in
order and once each.

8.3 Receive credit
------------------

A credit leaves the stream's output FIFO through the host-side register,
the two mid-span registers, the column register and the slice input
register (5 cycles). The slice answers with a beat from its output
register, which returns through the column register and the two mid-span
registers into the output FIFO (5 cycles). The round trip is 10 cycles, so
each output FIFO needs at least 10 entries for a stream to run at one beat
a cycle.

A stream passes from one slice to the next at a release. The table below
follows a handover from edge R, at which the old slice loads its release
register and its last beat into its output register.

=================================================================== =====
Register loaded                                                     Edge
=================================================================== =====
Release and last beat in the arbiter's mid-span copy                R+3
Last beat in the output FIFO, tenure ended                          R+4
Grant to the next slice                                             R+5
Grant in the slice's input register                                 R+9
First credit in the slice's input register                          R+10
First read in the slice's issue stage                               R+12
First beat in the slice's output register                           R+14
First beat in the output FIFO                                       R+18
=================================================================== =====

The output FIFO therefore goes 13 cycles without a write at each
handover. A slice that declines the grant (interface specification,
section 5.3) loads its release at R+10, and the arbiter grants the next
slice at R+15, so each decline costs 10 cycles more with no beat.

The arbiter raises yield at the tenant once the tenure has received 32
credits, and the tenant then ends its tenure after the frame in progress.
Yield takes five cycles to reach the tenant, and credits keep coming
meanwhile, so a tenure of 64-byte frames carries at most about 40 beats.
The table below gives the figures for sustained traffic from all ports to
all streams, with every slice holding 64-byte frames for every stream.

========= ================ ================ =================
Share     Beats a grant    Grants declined  Beats a cycle
========= ================ ================ =================
16        10.9             23%              3.22 to 3.38
32        21.9             27%              4.25 to 4.42
========= ================ ================ =================

Line rate on all eight ports needs 3.38 beats a cycle with 64-byte
frames. With a share of 16 the buffers fill and drop frames. With 32, one
64-byte frame every 9.475 cycles at every port runs 1,000,000 cycles
without a drop, with at most 42 cells of a slice in use, and one frame
every 8 cycles (4.0 beats a cycle) runs 300,000 cycles without a drop.
The larger share lengthens the wait of a slice for a stream that every
slice requests. A slice that declines a grant waits a second round, so the wait
spans up to 14 other tenures: at most 892 cycles in the throughput run and
753 cycles at 64-byte line rate, and the buffer covers it.

A slice can hold tenures of several streams at once, but it sends one
frame at a time at one beat a cycle. The first frame to take a beat while
no other frame leads becomes the lead frame. It takes every beat for which
it has a tenure, credit and a cell, until its last beat. Another frame
takes a beat only in a cycle that the lead frame cannot use, for example
while its host holds back credit, so a stalled stream never holds back the
others.

In the cycles that the lead frame leaves, the dequeue unit chooses each
cell read among the contexts that have a tenure, credit and a cell, after a
priority mask that is formed one cycle ahead from registers. The issue
choice gains two terms, the mask and the lead frame. The table below gives
the order. A stream counts as requested when yield was high at its grant
or is high during its tenure.

==== ==============================================================
Rank Context
==== ==============================================================
1    Waited 127 cycles with a tenure and credit
2    Frame in progress for a requested stream
3    New frame for a requested stream
4    Other frame in progress
5    Other new frame
==== ==============================================================

Frames in progress of one rank go in stream order, and new frames of one
rank in round-robin order. A context waits behind another only while that
one is assured of a beat in the next cycle (two credits, a cell beyond the
current beat, and neither its frame nor its tenure ending). Rank 1 gives
every tenure that holds credit and a cell a beat within about 130 of the
cycles that the lead frame leaves. A tenure still waits behind a lead
frame that runs at one beat a cycle for the rest of that frame, up to 562
cycles with 9,000-byte frames. To keep a stream from waiting idle in such
a tenure, the slice withdraws its requests for the other streams while a
frame flows (in progress with credit), so their arbiters pass it by. A
grant already on its way when the frame starts is declined while the slice
holds a tenure of another stream that is not ending, as well as while it
sends another stream's frame (interface specification, section 5.3).

Round-robin order alone does not keep a slice's cells. A slice whose port
receives several 9,000-byte frames for one stream in a row gets one of
them out for each round of that stream, and a round of seven other slices
takes about 4,000 cycles, longer than its free cells last. A slice with
fewer than 212 of its 512 cells free is therefore crowded. Between beats it
drives ``xbar_rx_tlast`` high, and each stream's arbiter grants crowded
requesters ahead of the others, in round-robin order within each of the
two classes. The flag passes the column and mid-span registers with the
requests, and the grant gains one multiplexer, as both picks are formed
side by side. A cycle model of the jumbo load below, in which each stream
takes frames in round-robin order from the slices that are not sending,
loses a frame at arrival seeds 15, 32, 51 and 67 of 1 to 80, and none with
crowded slices first.

Line rate with 9,000-byte frames (563 beats) needs 4.43 beats a cycle,
because such frames carry almost no gap on the wire. A 9,000-byte frame
that a slice sends with no other frame in progress leaves its host in 562
cycles from the first beat to the last, and three such frames of one slice
for three streams leave one after the other in 562 cycles each. The output
FIFO's 14 entries cover the credit loop of 13 cycles. Under load a read
that meets the buffer write costs a cycle, and no frame of the runs below
takes more than 563 cycles. The top test jumbo at seed 1 delivers all
159 frames of its 20,000 cycles of arrivals, with the hosts taking 4.54
beats a cycle against 4.40 offered. With 60,000 cycles of arrivals it
delivers all 37,734 frames over arrival seeds 1 to 80, with the hosts
taking 4.34 to 4.46 beats a cycle against 4.42 to 4.44 offered, and with
at most 446 of the 512 cells of a slice in use. At 112 channels, 21,000
cycles of arrivals deliver all 2,656 frames over seeds 1 to 16. The buffer
holds three such frames, and the margin is small (section 15.3).

8.4 Cost in the top
-------------------

The table below estimates the top's flops at the minimum depths, with
about 170 bits a beat and the bus arrangement of section 7.2.

============================================================ ======
Group                                                        Flops
============================================================ ======
Host pin registers, both directions                          2,700
Launch and mid-span registers, 4 a transmit, 2 a receive bus 8,200
Column registers, both directions                            2,700
Stream input FIFOs, 8 x 8 beats                              10,900
Stream output FIFOs, 8 x 10 beats                            13,600
Total                                                        38,100
============================================================ ======

These flops take most of the revised estimate of 45,000 top cells before
the column multiplexers are counted. The top's cell count and its scan
chains (section 13.2) are therefore checked at the first synthesis against
this table.

9 Floorplan
===========

9.1 Outline and slice row
-------------------------

The eight slices stand in one row along the south edge, each over its own
MAC pins, slice 0 at the west end. The outline is 2,053.728 um wide (two
end margins of 21.168 um, eight slices of 242.352 um and seven channels of
10.368 um) and 516.24 um tall, so its width is 3.98 times its height. It
was first planned at about 1,843 x 460 um for a 216 x 162 um slice. The
slice grew to hold its placed cells at the utilization target (section
10), and the keep-out of section 9.2 must stay clear of slice 5, so the
top took the next height on its grid.

Slice origins and their pitch lie on a 0.432 um grid. It is the least
common multiple of the M3 pitch (0.036 um), the M5 pitch (0.048 um) and
the 0.054 um site, so that every slice pin and every row lands on the
top's tracks and sites. Slice k is placed at x = 21.168 + 252.72k and
y = 10.8 (40 rows of 0.27 um). The channels between slices are 10.368 um,
within the 12 um limit. All slices are placed R0, unless the floorplan
script shows that a mirrored copy lands on the same tracks. The origins are
listed below.

===== ========== ===== ========== ===== ========== ===== ==========
Slice x (um)     Slice x (um)     Slice x (um)     Slice x (um)
===== ========== ===== ========== ===== ========== ===== ==========
0     21.168     2     526.608    4     1,032.048  6     1,537.488
1     273.888    3     779.328    5     1,284.768  7     1,790.208
===== ========== ===== ========== ===== ========== ===== ==========

9.2 Monitor keep-out
--------------------

The chip's monitor (40 x 40 um) and its 5 um halo form a 50 x 50 um
keep-out, centered at x = 2W/3 and y = H/2 - 25, so that its top edge is
at mid-height. Widened to the 0.432 um grid, it spans x 1,343.952 to
1,394.496 um and y 207.792 to 258.336 um, above slice 5 and 6.912 um clear
of the slice row, whose top edge is at 200.88 um. It is a hard placement
blockage and a routing blockage on M1 to M7. In slice 5's own coordinates
it covers x 59.2 to 109.7 um. The north-going wires of slice 5 that leave
under it detour round it inside the column-to-slice stage, at most about
50 um longer, and keep the stage count of every other slice.

9.3 Bands
---------

The top is arranged in horizontal bands, as listed below. The band edges
are set by the floorplan script.

========================== ================ ===============================================================
Band                       y (um)           Contents
========================== ================ ===============================================================
South edge                 0 to 10.8        MAC pins in port order, each under its slice
Slice row                  10.8 to 200.9    The eight slices
Slice field                200.9 to 261     North-going slice wires, monitor keep-out
Crossbar band              261 to 472       Horizontal buses, mid-span and column registers
North band                 472 to 516       Launch registers, host pin registers, stream FIFOs and arbiters
========================== ================ ===============================================================

Each slice has 456 signal pins on its north edge, 375 for the crossbar and
81 for the configuration bus, and 296 MAC pins on its south edge. The
crossbar's horizontal buses carry about 2,800 wires on M4 and M6 above the
monitor. At half the tracks of both layers they need about 154 um of
height, which the crossbar band provides. The column registers and
arbiters sit in the crossbar band above each slice. The register bridge
and the root of the configuration bus are at the west end.

9.4 Pins
--------

MAC pins leave the south edge in port order, each port under its slice.
Host pins leave the north edge in stream order. Stream s takes the s-th
eighth of the north edge over the slice row. Its transmit fields come
first in the order of the interface specification, and its receive fields
follow in reverse order, so that the handshake pins of both directions
meet in the middle of the stream. Bits run upward within each field. The register port, ``rst_n``, ``mgmt_clk`` and
``mgmt_rst_n`` are on the west edge, and the test pins on the east edge.
``clk`` enters at the middle of the north edge.

10 Slice floorplan
==================

The slice outline was planned at 216 x 162 um (34,992 um2), for the 18
macros (14,827 um2) and about 6,700 um2 of cells, which is 36,000 cells at
an average of 0.19 um2, or 61.5% of the outline. At the first placement
at 24 channels the cells took 11,543 um2, which would fill 77% of that
core, and a first outline of 216 x 181.44 um gave 68.8% (run
place-slice-24). The outline is therefore 242.352 x 190.08 um. Its height
is the most that the top's keep-out allows, and its width leaves room for
about 6% more cells from the clock tree and hold repair under the 62%
target. The placed slice fills 58.5% of its core (run place-slice-wide).

The eight buffer banks form a row across the middle as four back-to-back
pairs. The macros have their pins on M4 along one side, so each pair holds
one R0 and one mirrored bank, and the pin channels lie between the pairs.
The row is 133.8 um wide and 84 um tall, which leaves 106 um of the width
for the channels and the ends of the row, and about 52 um above and below
it.
The receive write side is south of the row, next to the MAC pins, and the
dequeue side is north of it, next to the crossbar pins. The table,
policer, counter and link memories sit near their control logic with their
pins facing it.

The macros get a clock that arrives early by about their hold time
(50 ps). Their hold is then met without long delay chains. Paths into a
macro give up the same 50 ps of setup, and the read data gains it.

The slice grid has M1 and M2 rails and M5 and M6 straps. Its power pins
are the M6 straps, and its signals route on M1 to M6.

11 Clock plan
=============

``clk`` enters at the middle of the north edge (x = 1,026.9 um). The top
has a clock trunk of its own, and the tree builder builds only below the
trunk's taps. Two branches leave a root buffer beside the pin:

- The slice branch drops to y = 268 um, just above the keep-out, and
  splits three times, at 505.44, 252.72 and 126.36 um (two, one and half
  a slice pitch), which lands on every slice center. Each leaf drops to
  its slice clock pin, so every slice pin is about 1,200 um of wire from
  the root.
- The register branch drops to the middle of the register band
  (y = 387 um), splits four times, the last at 63.18 um, to sixteen leaves
  half a slice pitch apart, and each leaf feeds a tap 95 um above it and
  one 95 um below it. Every register and clock gate of ``clk`` hangs on
  its nearest tap, found by place and not by name.

The repeaters are LVT BUFx16f cells at most 170 um apart, on wires of
double width and spacing. As placed, a straight run of them costs about
0.33 ps/um at SS. The slice clock pin is 4.1 um east of the middle of the slice's north
edge. For slice 5 that is 15.6 um east of the keep-out and 4.8 um east of
the gap below it, so its drop needs no detour.

11.1 Levelling
--------------

Below a tap, a register behind a clock gate is clocked 100 to 250 ps
after an ungated one, because the gate and a tree of its own lie in its
path, and the tree builder does not balance across gates when it builds
below a trunk. The gated trees also differ among themselves by 55 to
155 ps with their size. Each tap therefore drives its gates and its
other registers by two nets. Once the tree is built, every gate, and the
other registers of every tap, take LVT BUFx4 delay buffers at their
clock input until their registers' mean arrival meets that of the latest
of their clock. ``mgmt_clk`` keeps a small tree of its own at the west
end, split and levelled the same way.

A slice register is clocked level with the top's registers when its
slice pin leads the top's register mean by the slice's own mean register
latency, 285.5 ps at SS in the slice's final layout. Levelled to 290 ps
on placement estimates, the slice pins led by only 251 to 270 ps on the
routed top's extracted wires (run route-top-8), so the tree is levelled
to 320 ps on the estimates. Once each via's resistance was extracted,
which the first extractions left out, the routed slice pins led by only
229 to 260 ps (run route-top-11). The repair after routing therefore
levels them again on the extracted wires, before it repairs timing: it
puts LVT BUFx4 delay buffers in front of the register branch's head
until the pins' mean lead reaches the slice's latency. On run
route-top-11 two buffers took the mean lead from 244.0 to 302.4 ps,
17 ps past the aim, since each added 29 ps against the 25 ps assumed.
With the branch points the slice branch costs about 0.39 ps/um, and the
slice pins are reached in about 500 ps at SS, so the top's register mean
cannot be earlier than about 790 ps. Whichever branch is early takes the
difference in delay buffers at its head, where all its sinks share it,
so it costs no OCV between them.

A clock gate stands 150 to 200 ps ahead of its registers in this tree,
so no host input reaches a clock gate. The entry gates of a stream's
input FIFO open on the registered ``tready`` and the write pointer, since
the entry under the pointer is free while ``tready`` is high. The gate of
a stream's host output register opens while its output FIFO holds a
beat, and ``host<s>_rx_tready`` selects the load inside it. With
``tvalid`` and ``tready`` in those enables, the routed top had under
50 ps of the cycle left for them after the 340 ps host budget (run
route-top-8).

On the routed and extracted wires the units levelled on placement
estimates spread again, from 826 to 917 ps at SS on the old RTL's
layout (run route-top-16), and a unit behind a clock gate of the
transmit crossbar came out about 110 ps before the tap that launches
into it. The repair's first round therefore levels the units again:
each unit earlier than the mean that nine in ten of the units reach
takes LVT BUFx4 delay buffers at its head. The slice pins are then
delayed to the latest of them, and the register or the slice branch is
levelled as above. When the repair has touched so many nets that every
wire is routed afresh, the clock nets that it left alone keep their
wires, so that the levelled tree stays as measured.

The trunk's runs are routed on M6 and M7 at double width and spacing.
The tree is levelled on placement estimates and again on the routed
top's extracted wires. Global routes put the slice pins 100 to 200 ps
later than the estimates, so hold is not repaired on global routes
(run route-top-8). The trunk is bound by its wires and the registers'
trees by their cells, so the slice pins' lead shrinks less from SS to
FF than the slice's own latency does: levelled at SS, the slice
registers are clocked after the top's at FF, and the MAC inputs, which
run straight into the slice pins, take delay cells for hold at FF, kept
only while the worse of their hold and setup improves.

11.2 Insertion delay and skew
-----------------------------

The table below compares the tree builder's own tree with the trunk, as
estimated after the clock tree stage and its repair (run cts-top-1).

=============================== ============== ==============
Quantity                        Stock tree     Trunk
=============================== ============== ==============
Register mean latency, SS       1,018.5 ps     842.8 ps
Register mean latency, FF       674.4 ps       524.7 ps
Latest register latency, SS     1,037.3 ps     873.2 ps
Spread of ``clk`` registers, SS 154.5 ps       158.0 ps
Slice pins before the mean, SS  340.0-361.5 ps 349.1-351.3 ps
Slice pins before the mean, FF  211.1-233.5 ps 201.8-203.7 ps
Worst clock pin slew, SS        55.7 ps        53.6 ps
=============================== ============== ==============

The spread runs from the earliest early to the latest late arrival of
the ``clk`` registers. The slice's FF view gives 214 to 230 ps of
insertion delay, so at FF the slice registers are clocked about 15 ps
after the top's. The trunk is levelled at SS only, since one delay
cannot match both corners.

On the routed top the register mean is 923 ps at SS (run timing-top-1),
against the 400 ps branches of the stage budget in section 7.1. Along the
worst hop's launch clock, the root and the ECO's two levelling buffers
take 164 ps, the register trunk to its tap 447 ps, the tree's seven
delay buffers at the tap group 182 ps and the group's own tree 146 ps.
With the 5% OCV on both sides, a register's early and late arrivals
differ by about 116 ps at SS, and two registers on different taps share
only about 210 ps of it, so a hop between taps loses about 90 ps to the
clock. The host inputs' budgets refer to a register near the mean, whose
arrival is derated too: for an input into a FIFO entry, setup and hold
slack at SS add up to only about 40 ps before the path's own spread, and
no skew can widen that sum. Less insertion is the lasting cure: the
slice registers lie 285.5 ps below the slice pins and the slice branch
is about 1,200 um long, so the top's registers are levelled up to about
920 ps, where the trunk alone would reach about 610 ps.

12 Power plan and IR drop
=========================

The top grid adds M7, M8 and M9 straps over the whole die to the slice
grids. The M7 straps stop at the keep-out, and M8 and M9 pass over it. M8
and M9 carry only power and are widened over the slice row. The grid is
fed at the bump sites, each modeled as several source points on the M9
straps under the bump. With a single point a bump, the top grid alone was
estimated at about 1.7%, its whole share.

The static IR-drop limit of 2% a rail is shared between the levels, since
their drops add. The budget is listed below.

================================== ===========================
Quantity                           Budget
================================== ===========================
Static IR drop in the slice        0.3% a rail
Static IR drop in the top          1.7% a rail
Both levels together               2% a rail
Each ``fakeram_256x128``           2.0 mW
Each smaller macro                 1.0 mW
================================== ===========================

The macro power of a slice is 8 x 2.0 + 10 x 1.0 = 26 mW, and 208 mW for
the eight slices. Over the slice outline the macros alone draw 0.74 W/mm2.
The grid is sized for about 1 W/mm2 over the slice row, cells included, and
cell power comes from the activity of the workload run.

13 Threshold voltage and scan
=============================

13.1 SLVT share
---------------

SLVT cells are at most 28% of the cells at each level, for the leakage
budget, and the flow aims at 20%.

13.2 Scan
---------

Every register is on a scan chain. A chain holds at most 2,500 flops and
one clock domain. The chain counts come from the first synthesis. A slice
has 10 chains for its 18,779 flops at 24 channels, about 1,900 a chain.
The top has 20 chains for about 40,100 flops: one for ``mgmt_clk`` and 19,
or 47,500 flops, for ``clk``. This gives the 100 scan ports of the
interface specification, section 3.1.
Scan shift runs at 200 MHz on both clocks, and ``scan_en`` is distributed
as a buffer tree.

The chains are stitched by place after global placement. In the slice
they are ordered again once the clock tree is built: each chain keeps its
flops and its two ends and takes the leaf groups of the tree one after
another, nearest first, with a cost on every step to a flop clocked more
than 10 ps later. Neighbours on one leaf need no hold buffer, so the
repair after the tree adds about 700 hold buffers where stitching by
place alone needed about 3,800 (run route-slice-4).

14 Port budgets
===============

14.1 Budgets
------------

Every port of both levels has a budget outside the block, input and output
alike, as listed below.

===================================== ===== ==========================================
Ports                                 Level Outside budget
===================================== ===== ==========================================
``mac<p>_*``                          Top   250 ps
``host<s>_*``                         Top   340 ps
``reg_*``                             Top   1.8 ns, on ``mgmt_clk``
``mac_tx_*`` (outputs)                Slice 380 ps
``mac_rx_*`` (inputs)                 Slice 420 ps
``xbar_*``, ``cfg_*``, other ports    Slice From the longest top path, slice 5's
                                            detour included
===================================== ===== ==========================================

The MAC ports of the slice have port registers at the slice pins. Of the
380 ps on slice outputs, the MAC takes 250 ps and the top keeps 130 ps. On
inputs the top keeps 170 ps. These cover the top's port buffers, the
10.8 um from the slice edge to the die edge, the spread of the port
registers' clock arrival between slices, and OCV, which together need 75
to 125 ps. After uncertainty, a slice output then has 308 ps from its clock
for the port register's clock-to-output and the pin wire, and a slice
input has 228 ps from the pin to its port register. The crossbar and
configuration budgets are set from the placed top and confirmed by flat
timing across both levels.

14.2 Drivers and loads
----------------------

Every top-level input is driven by a BUFx4 of the kit. The output loads are
4 fF on the MAC ports, 15 fF on the host ports and 10 fF on the register
port.

15 Verification
===============

15.1 Testbenches and runs
-------------------------

The top-level testbench is self-checking. It is written from the interface
specification and compares every port against a reference model. A slice
testbench drives one slice at its pins, with a stand-in for the crossbar
and the configuration bus, and checks what the top's runs reach only
lightly. The tests are listed below. Sign-off takes at most twelve runs
of a bench, so three runs of the top name several tests, which run in
turn after one power-up (``test=fan_in,throughput``,
``test=jumbo,stall,jumbo_long`` and ``test=mgmt_reset,mgmt_pulse,ack_edge``), and
every test can also be run alone by its own name.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Run
     - Level
     - What it checks
   * - ``test=workload``
     - Top
     - Sustained back-to-back traffic on every port in both directions,
       first on one channel a port and then spread over four channels a
       port, with stream s owning the channels of port s. Frames are 64
       bytes at the MAC pins (60 from the host on transmit), then 65, 69
       and 127 bytes. It fails on any dropped frame and on any port below
       one beat a cycle, and prints the figures of section 15.2.
   * - ``test=random``
     - Top
     - Random traffic with errors mixed in on all ports and streams,
       against the model, with policer state and counters read back
   * - ``test=contention``
     - Top
     - All eight streams sending to one port, with order and duplicates
       checked for each stream, and the resend case of review finding C1
   * - ``test=fan_in``
     - Top
     - All eight slices holding 64-byte frames for all eight streams; at
       least 3.4 beats a cycle with no drop
   * - ``test=throughput``
     - Top
     - Back-to-back 64-byte frames at every port to eight channels, owned
       by every stream and a quarter of them group frames; at least 3.4
       beats a cycle taken by the hosts over 4,000 cycles after 6,000 of
       warm-up, and every lost frame a counted drop for lack of cells or
       credit. The rate with a receive share of 16 credits falls below
       3.4 only after about 6,000 cycles, which sets the warm-up.
   * - ``test=stall``
     - Top
     - One stream stalled while the others run at rate, and a group frame
       for a stalled stream ahead of unicast frames
   * - ``test=queues``
     - Top
     - Multi-cell, dropped and refused frames on every port behind a
       stalled stream and a slow MAC, with each slice's policer words,
       counters and free cells read back exactly
   * - ``test=errors``
     - Top
     - Long, short and out-of-range frames on transmit, every drop cause
       on receive, and full buffers taking the same number of frames
       with and without a dropped frame
   * - ``test=registers``
     - Top
     - Every register, the holding registers and refused requests, a
       counter entry written all ones, and counter and policer accesses
       under traffic
   * - ``test=core_reset``
     - Top
     - Core reset in mid-traffic and mid-transfer from a random start, a
       sweep over a transfer, both resets at their minimum length, and an
       access in the first cycle after each
   * - ``test=mgmt_reset``
     - Top
     - Management reset at each offset of a transfer, with a request in
       the first cycle after it
   * - ``test=mgmt_pulse``
     - Top
     - A SCRATCH write, a slice read or a counter write pulsed at each
       edge of a 9-cycle management reset. It must get no answer and
       change nothing, and a SCRATCH read sampled at the first, second
       or third edge after the rise must read 0 two edges later. In
       every run, an answer in a management reset fails unless it starts
       at edge 1 or 2 for a request sampled before edge 1.
   * - ``test=ack_edge``
     - Top
     - A SCRATCH write pulsed at the edge at which the answer to an
       outstanding request rises, and at each earlier edge, for a slice
       counter read, a refused slice read, a SCRATCH read and a refused
       ID write. The pulse must get no answer and leave SCRATCH as it was
       (interface specification 4.1).
   * - ``test=jumbo``
     - Top
     - 9,000-byte frames at line rate (one every 1,017.5 cycles) on every
       port, to eight channels a slice spread over all streams, a quarter
       of them group frames, with every host ready, for 20,000 cycles of
       arrivals. Every frame must be delivered whole and in order, and
       no frame may be dropped for lack of cells; the run prints the
       beats a cycle that the hosts took.
   * - ``test=jumbo_long``
     - Top
     - The same load from the bench's own arrival generator, which gives
       the same arrivals in every simulator, at arrival seeds 22, 29, 15
       and 32 for 14,000, 19,000, 60,000 and 60,000 cycles of arrivals.
       No frame may be lost. ``make jumbo-sweep`` runs the load at seeds
       1 to 40 for 60,000 cycles each, by hand.
   * - ``test=table_move``
     - Top
     - A channel moved to another stream by a table write at points
       across the arrival of 16 frames, mostly with the old stream
       stalled. Each frame must follow the old or the new entry whole, the
       new one if it arrived after the answer, in order within its queue.
       In the last two rounds the old stream stays stalled, and every
       frame looked up under the new entry must meanwhile reach the new
       stream.
   * - ``test=policer_write``
     - Top
     - A policer state write issued from 20 cycles before to 50 cycles
       after the first of 12 frames of its channel, 8 times each way.
       The colors must be those of the frames in order with the write at
       one place among them, and the state read after must agree.
   * - ``test=rate``, ``test=policer``, ``test=idle``, ``test=bypass``
     - Slice
     - The t+6 transmit latency at 16 phases and the rates, the marker's
       exact arithmetic, full buckets after reset and after long idle,
       and back-to-back frames on one channel
   * - ``test=registers``, ``test=buffer``, ``test=table``
     - Slice
     - Register operations under traffic, exact cell and credit
       accounting with a full buffer, and table writes during lookups
   * - ``test=tenure``, ``test=reset``, ``test=errors``, ``test=random``
     - Slice
     - The tenure and decline rules, reset from a random start, every
       error, and random traffic with two seeds
   * - ``test=queues``, ``test=move``, ``test=sweep``
     - Slice
     - Three frames on each of the 48 unicast and group queues behind
       held streams, in order for each stream. Channels moved off each
       stalled stream in turn with their queue heads known and still in a
       walk, one of them on from b to c and back to the old stream, and a queue
       turned at 24 offsets around a freed pick slot of its old stream.
       Each frame must follow an entry in force while it arrived, and
       those under the new entries must pass the stalled stream. A
       refresh visit due on the cycle of a receive lookup must still
       refresh its channel within 16 cycles of its turn. The three run
       after the buffer, table and errors tests, in those runs
       (``test=buffer,queues``, ``test=table,move``, ``test=errors,sweep``).

The sign-off command also runs both benches on the netlists of each level.
The slice's passed on its synthesized and routed netlists in run
route-slice-1. The top's have not run on a final netlist yet.

15.2 Figures
------------

The workload run prints the figures below. Each bound is a limit of the
design.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Figure
     - Meaning
     - Bound
   * - ``FIGURE tx_latency_cycles``
     - Largest transmit latency over all 64 stream and port pairs and
       every arrival phase
     - At most 12
   * - ``FIGURE rx_frame_cycles``
     - Largest, over the ports, mean cycles between frames delivered at
       ``host<s>_rx`` from port s
     - At most 4.0
   * - ``FIGURE tx_frame_cycles``
     - Largest, over the ports, mean cycles between frames sent at
       ``mac<p>_tx``
     - At most 4.0

15.3 Known weaknesses
---------------------

The slice's mutants are caught 28 of 30 and 17 of 20. Of the five left,
one keeps a clock gate shut in reset for a head register that is read only
once loaded, one forces a queue's ready flag at a commit, which always
leaves a frame in it, one loads a register whose value is then unchanged,
one changes only the order of link reads between streams after an idle
cycle, and one needs a link state that no run reached and that appears
unreachable. The top's mutants are caught 28 of 30 and 17 of 20 (run
mutants-top-1). Of the five left, one clears the bridge's local error
term where the read data is 0 either way, one holds a memory enable
that only scan clears, one holds a bank enable, which costs only power,
one changes the buffer manager's second cell only in values that a later
beat overwrites or in dropped frames, and one changes the dequeue's
follow count only when no walk is under way. The errors test catches
the receive commit's channel-load mutant only while the buffer manager
allocates cells as it does now, since its frame lengths are chosen to
put the last stored frame on one cell.

Coverage of the RTL is 100% of lines and 99.66% of branches in the slice
bench, and 99.8% of lines and 99.1% of branches in the top bench (runs
signoff-slice-3 and signoff-top-8). The branches left need runs longer than the time budget (the policer's sweep
wrap after 393,216 cycles), a request that crosses the end of a core
reset, or test mode.

The policer write run holds 8 writes each way against frames, to stay
within the time budget. The race that a write can lose against a frame
result showed in about one write in 150 to 350, and the default run did
not catch it on the design before its mend, so the own check of section
15.4 also runs it with ``+order_trials=400``, and the throughput run over
its full window of 40,000 cycles. At its default length the throughput
run separates the design from one with a receive share of 16 credits by
a small margin (3.19 and 3.34 beats a cycle against the bar of 3.4, with
two seeds). All runs together take 89 s in the sign-off
simulator, against the 40 s that it advises, and the run of fan-in and
throughput alone 34 s. The register port is the main cost, at about 47 core cycles
a request, and the throughput run must read the counters of every
channel that lost frames.

Each receive handover leaves a stream 13 cycles without a beat, and about
a quarter of the grants are declined (section 8.3). Sustained traffic from
all ports to all streams gives 4.25 to 4.42 beats a cycle against the 3.4
needed, but a burst of only two frames a stream in each slice drains at
3.26, because each tenure then carries only 8 beats.

With 9,000-byte frames at line rate on all ports to random streams, a
slice holds up to 446 of its 512 cells, which leaves a margin of 66
cells. The jumbo test with 60,000 cycles of arrivals delivers every frame
over seeds 1 to 80. At its default length of 20,000 cycles it lost no frame
before the mends of section 8.3 either, so only the longer runs separate
them (review finding C6). The margin rests on the crowded slices' priority
and on the mark of 212 free cells, which were chosen with the cycle model
of section 8.3, and a load that sends more frames of one stream to one
port than these seeds do can still fill a slice.

A crowded slice goes first at every stream that it requests, so while one
stream is overloaded a slice that is not crowded can wait for it as long
as crowded slices request it. A grant that meets the start of a frame at
the slice, with yield low or after a decline, still waits for the lead
frame, up to 562 cycles, and its stream takes no beat meanwhile (review
finding C9).

The default runs emulate a 2^20-cycle idle with stale stamps, and a real
idle runs only with ``+idle_cycles``. Test mode is not simulated in the
benches. Scan shift is simulated on the netlists only, by the own check of
section 15.4.

15.4 Layout runs and own checks
-------------------------------

Each level is checked with placed timing at SS, hold at SS and FF, router
DRC and static IR drop. Flat timing with extracted parasitics across both
levels confirms the slice port budgets. The floorplan check in CI holds
the placed design to the utilization, the keep-out, the pin sides, the
macro orientation, the scan chains and the routing layers of this
document.

The project's own checks cover what the sign-off command does not measure,
and each was seen to fail on a bad input made by a script under
tests/cases, or on the RTL before a mend. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it holds
   * - Scan shift
     - A stream shifted through every chain of each level's latest
       netlist returns after exactly the chain's length, inverted for an
       odd length (the top with the slice's netlist in each instance)
   * - Four-state run
     - No control output of either level's RTL or synthesized netlist is
       unknown in the 400 cycles after its resets at minimum length
   * - Equivalence
     - Each level's latest netlist equals its RTL, the top with the
       slices as black boxes
   * - Layout
     - SLVT share at most 28% at each level, slice utilization at most
       62%, channels between slices at most 12 um, nothing placed or
       routed on M1 to M7 in the monitor keep-out
   * - Pins
     - The pin tables for the MAC and host teams (doc/pins) equal a fresh
       export, and follow the pin rules of section 9.4
   * - IR sum
     - The worst static drop of both levels together at most 2% on each
       rail, from the sign-off reports
   * - Full-length runs
     - The top bench's policer-write, throughput, table-move and
       management-pulse tests at full length in the four-state
       simulator; each fails on the RTL before its mend
   * - Flat timing
     - Every slice pin group and the whole design meet setup and hold in
       both modes at SS and FF, or miss by no more than the figure of
       their row in the pending list, and no row stands for a met group
   * - Hand-off SDC
     - Each level's SDC of each mode, written standalone, reads alone
       from the hand-off folder with no message and times as the
       project's SDC does, within 2 ps
   * - Bump sources
     - The top's bump points in its sign-off configuration equal those
       that the grid is fed at
