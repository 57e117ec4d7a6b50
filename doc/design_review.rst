=============
Design review
=============

The architecture plan was reviewed before design work by reading it
against the requirements, with a concrete failing case worked through the
plan for every finding (R1 to R14). A second reading of the plan added
cases C1 to C4, and a simulation of sustained traffic after design work
added case C5. A review of the fix for C5, by simulation of the receive
crossbar at line rate with short and long frames, added case C6, and a
review of its fix against the requirements and the plan alone added
cases C7 to C9. The
fixes are part of the design specification and the interface
specification. High marks a fault that breaks a function, a rate or the
latency, and Medium one that breaks a timing, floorplan or power budget or
the measure of one. The status gives the result of the named run at this
revision.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - A lone transmit frame reaches the slice one cycle after a fixed
       four-cycle lookup slot, waits three cycles and leaves after 13
       cycles against 12.
     - High
     - The transmit lookup takes the table and policer memories in the
       cycle after its first beat arrives. Other users take the remaining
       cycles through a write buffer that the bypass reads.
     - Top ``test=workload`` (``FIGURE tx_latency_cycles`` 11), slice
       ``test=rate`` (t+6 at 16 phases)
     - Passed
   * - R2
     - Credit flow control with broadcast inputs needs a FIFO for each of
       the 64 input and output pairs a direction, about 54,000 to 86,000
       flops against 30,000 top cells.
     - High
     - Transmit frames are forwarded at once, granted at the column on
       arrival and resent from the stream's input FIFO after a loss.
       Receive grants one slice a stream. There are no pair FIFOs, and the
       top is re-estimated at about 45,000 cells.
     - Top ``test=contention``; top cell count at the first synthesis
       (81,992)
     - Passed; the top is over its estimate
   * - R3
     - Back-to-back one-cell frames on one channel need five or six link
       accesses in four cycles, all in one link macro. The queue falls
       behind and the MAC side drops.
     - High
     - Free map of 512 bits and in-progress map in flops, for a one-cycle
       drop. Tail fields in flops. Link macros interleaved by cell parity
       under a slot plan.
     - Top ``test=workload`` on one channel a port with no drops, slice
       ``test=rate`` and ``test=buffer``
     - Passed
   * - R4
     - A register write to policer or counter state that lands between a
       frame's read and its write-back is overwritten. A 64-bit counter
       read as two words tears by 4 GiB.
     - High
     - Register operations run inside the read-modify-write pipelines and
       their bypass. Holding registers of 128 bits capture a read on its
       first word and commit a write on its last.
     - Top ``test=registers``, slice ``test=registers`` and
       ``test=bypass``
     - Passed
   * - R5
     - A host holds ``host7_rx_tready`` low. The single frame-atomic output
       of slice 0 stops mid-frame, its buffer fills in about 3,700 cycles,
       and port 0 drops traffic for every host.
     - High
     - Eight stream contexts in the dequeue unit, beats interleaved and
       marked with their stream, and grants and credits for each stream.
     - Top ``test=stall``, slice ``test=tenure``
     - Passed
   * - R6
     - A host frame declares 60 bytes and runs to 9,000. It is policed at
       60 and sent whole, or cut short with a good FCS.
     - High
     - The length is counted against ``tuser``. Long frames are ended with
       the abort bit and short ones aborted, and both are counted as
       errors.
     - Top and slice ``test=errors``
     - Passed
   * - R7
     - After reset, clock-gated per-channel registers never see the
       synchronous reset, and the 128x64 memories hold random counters
       and policer state.
     - High
     - The clock gate's enable is forced during reset. Every slice clears
       its 128x64 memories after each core reset before it accepts traffic
       or registers. Channels at or above CHANNELS are dropped and
       refused.
     - Top ``test=core_reset`` and slice ``test=reset``, both from a
       random start; simulation of the netlist not run yet
     - Passed in RTL
   * - R8
     - A management reset alone during a read leaves a stale acknowledge
       for the next request. A core reset alone during a request loses or
       replays it.
     - High
     - Each reset is synchronized into the other domain for the bridge.
       Pending and new requests get ``reg_err`` while the core side is in
       reset or clearing, and stale responses are dropped.
     - Top ``test=core_reset`` and ``test=mgmt_reset``
     - Passed
   * - R9
     - Two refill products, the add, the clamp, the compares and the bypass
       multiplexer do not fit in two policer stages at SS.
     - Medium
     - Three policer stages, with the tag insert beside them, inside the
       latency budget.
     - Placed timing of the slice at SS (run place-slice-24, +16 ps)
     - Passed at placement
   * - R10
     - The stage budget was taken as 580 ps. With the scan flop's 110 ps
       clock to output and OCV on unshared insertion it is about 470 ps,
       and a 1,750 um crossbar route in two stages misses.
     - Medium
     - Two mid-span registers and, on transmit, a launch register, so
       four top stages on receive and five on transmit, with at most
       about 700 um of wire a stage.
     - Placed and flat timing of the top at SS
     - Open: after global route hops over about 450 um miss by up to
       240 ps (run grt-top-1). The transmit buses have a launch register,
       with hops of at most about 550 um and a placed WNS of +17.3 ps
       (run place-top-6); the receive buses still need one more register
   * - R11
     - A slice MAC budget of 300 ps left the top 50 ps for its port
       buffer, the spread of the port registers and OCV, which need 75 to
       125 ps.
     - Medium
     - Slice MAC budgets of 380 ps outside on outputs and 420 ps on
       inputs, with port registers at the slice pins.
     - Flat timing across both levels
     - Open: not run
   * - R12
     - Slice origins at x = 21 + 226k put the slice pins up to 40 nm off
       the top's M5 tracks, and a mirrored copy cannot land on both M3 and
       M5 tracks.
     - Medium
     - Origins and pitch on a 0.432 um grid. Slices are placed R0 unless a
       mirrored copy is shown to land on the same tracks.
     - Floorplan check in CI; router DRC at the top
     - Check passed; the slice routes clean (run route-slice-1), the top
       does not close yet (run route-top-1)
   * - R13
     - At about 1 W/mm2 over the slice row, one source point a bump gives
       about 1.7% drop in the top grid against a 1.5% share.
     - Medium
     - Several source points a bump on the M9 straps, M8 and M9 widened
       over the slices, and the shares changed to 0.3% in the slice and
       1.7% in the top.
     - IR drop at each level and the project's check of their sum
     - Open: the slice reads 0.758% (run route-slice-1); the top has no
       final layout
   * - R14
     - ``rx_frame_cycles`` counted at the MAC receive pins, which never
       stall, reads 4.0 while every frame is dropped.
     - Medium
     - Counted at the host receive pins with no drops allowed, and the
       workload repeated at 65, 69 and 127 bytes.
     - Top ``test=workload`` (``FIGURE rx_frame_cycles`` with no drops,
       then 65, 69 and 127 bytes)
     - Passed
   * - C1
     - Stream 0 sends F1 and F2 back to back to port 3, and the column's
       answer takes six or more cycles. F1 loses, F2 is granted, and F1 is
       resent after F2. Replaying from F1 instead sends F2 twice.
     - High
     - Resend that keeps each stream's order at the column, and a granted
       flag for each frame in the input FIFO.
     - Top ``test=contention`` (the F1 and F2 case in four variants)
     - Passed
   * - C2
     - The receive arbiters grant independently. With identical pointers
       all eight streams grant slice 0, and the streams get 1.3 beats a
       cycle against the 3.4 needed.
     - High
     - Staggered arbiter pointers, the decline rule, and a share of 16
       credits before the holding slice sees yield (the interface
       specification, section 5.3), raised to 32 by C5. The share was
       added when the first run gave 2.09 beats a cycle, because every
       tenure then passed on after one frame.
     - Top ``test=fan_in`` (4.63 beats a cycle with four frames a stream
       in each slice)
     - Passed; with two frames a stream in each slice the block gives 3.26
   * - C3
     - The 24-bit policer stamp wraps every 11.9 ms at 1.41 GHz, so an idle
       channel can see 10 cycles of refill and drop its frames as red. The
       all-zero state after reset also started with empty buckets.
     - High
     - Buckets held as deficits, so that zero is a full bucket, and the
       refresh sweep of the interface specification, section 6.
     - Slice ``test=policer`` and ``test=idle`` (full buckets after
       reset, stale stamps refreshed by the sweep)
     - Passed; a real idle of 2^20 cycles runs only with ``+idle_cycles``
   * - C4
     - A group frame for a stalled host blocks the channel's unicast
       frames to another host, because both share one queue.
     - High
     - Two queues a channel, unicast and group, both charged to the
       channel's credit.
     - Top ``test=stall`` (a group frame for a stalled stream ahead of
       unicast frames)
     - Passed
   * - C5
     - Every port receives back-to-back 64-byte frames for every stream.
       Each handover leaves the stream's output FIFO 13 cycles without a
       write, and a quarter of the grants are declined at 10 cycles each,
       so a tenure with a share of 16 credits carries about 11 beats. The
       hosts take 3.22 to 3.38 beats a cycle against the 3.4 required,
       and at line rate the buffers fill and frames are dropped.
     - High
     - A share of 32 credits before the holding slice sees yield, so a
       tenure carries about 22 beats and each beat bears half the cost of
       a handover (design specification, section 8.3). The hosts take
       4.25 to 4.42 beats a cycle, and line rate runs 1,000,000 cycles
       without a drop, with at most 48 cells of a slice in use.
     - Top ``test=throughput`` (4.31 beats a cycle) at 24 and 112
       channels
     - Passed in RTL
   * - C6
     - Every port receives 9,000-byte frames at line rate for eight
       channels spread over all streams, which needs 4.43 beats a cycle.
       The slice's cell reads went round-robin over every context with a
       tenure, so a slice that held several streams sent each at a
       fraction of a beat a cycle while other slices waited for them. The
       hosts took 4.34 beats a cycle, and 11 of 1,184 frames were dropped
       for lack of cells in 150,000 cycles.
     - High
     - A slice sends one frame at a time. The first frame to take a beat
       leads and takes every beat that it can until its last, and other
       frames use only the cycles that it leaves, in the order of a
       registered priority mask (a context that has waited 127 cycles
       with credit, then frames for streams that another slice requests,
       frames in progress before new ones). A grant is also declined
       while the slice holds another stream's tenure. That still lost 8
       of 18,867 frames over arrival seeds 1 to 40 with 60,000 cycles of
       arrivals, because a slice that sent one frame was granted streams
       that it could not serve, and because round-robin order gives a
       slice that receives several frames for one stream only one of them
       a round. The slice therefore withholds its requests for other
       streams while a frame flows, and a slice with fewer than 212 free
       cells is granted ahead of the others (design specification,
       section 8.3, interface specification, section 5.3).
     - Top ``test=jumbo`` at 24 and 112 channels (seed 1: all 159 frames,
       4.54 beats a cycle taken against 4.40 offered), ``test=jumbo_long``,
       and with 60,000 cycles of arrivals over seeds 1 to 80 (all 37,734
       frames)
     - Passed in RTL
   * - C7
     - The output FIFO's credit loop is 13 cycles by the handover table
       of section 8.3 (5 for the credit, 4 in the slice, 4 for the beat),
       not the 10 that sizes the FIFO at 10 entries, so one slice could
       send a stream at most 10 beats in 13 cycles and a 9,000-byte frame
       would take about 732 cycles, during which the read order's mask
       opens at every credit gap.
     - Medium
     - None needed. The output FIFO has 14 entries, 10 and one for each
       of the 4 cycles in the slice, which covers the loop. A 9,000-byte
       frame that a slice sends with no other frame in progress leaves
       its host in 562 cycles, one beat a cycle, and so do three such
       frames of one slice for three streams, one after the other.
     - A run outside the bench tests, with one 9,000-byte frame and then
       three at 24 channels; no frame of the jumbo runs of C6 takes more
       than 563 cycles
     - Shown not to fail
   * - C8
     - A context at the 127-cycle rank that is on the last beat of its
       frame, or holds one credit, is never assured, so the mask holds no
       lower rank back for it, and the issue's round robin and stream
       order may keep it waiting behind an assured 9,000-byte frame of a
       lower stream number. Seven contexts can also reach that rank
       together, so the bound is about 136 cycles, not 127.
     - Medium
     - A frame in progress now goes first by design (C6), and the
       127-cycle rank orders only the cycles that it leaves. Within those
       cycles the rank holds every lower rank back whether or not it is
       assured, and contexts at the rank go in stream order, so the bound
       is about 134 of those cycles.
     - Slice ``test=tenure`` and ``test=random`` (no tenure holds credit
       for 200 cycles without a beat)
     - Fixed
   * - C9
     - A stream counts as requested by other slices only through yield,
       which the arbiter raises after 32 credits of a tenure, so a
       contested stream granted to a slice busy with an uncontested
       9,000-byte frame starts at the lowest rank and gets a beat about
       every 128 cycles for up to 563 cycles, while the slices that want
       it fill their buffers.
     - Medium
     - A slice withholds its requests for other streams while a frame
       flows, so a stream is granted to it only by a grant already on its
       way when the frame starts. Such a grant is declined while the slice
       holds another stream's tenure or sends another stream's frame, when
       yield is high. A grant taken with yield low, or a second such grant
       after a decline, still waits for the lead frame with no beat, which
       needs a grant to meet the start of a frame twice.
     - Top ``test=jumbo`` with 60,000 cycles of arrivals over seeds 1 to
       80 (no frame lost)
     - Shown not to fail

Below these findings, the review noted that the scan chain count of a
slice depends on its flop count, so the count is set at the first
synthesis.
