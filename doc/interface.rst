==========================================
S-channel port extender: interface
==========================================

1 Overview
==========

The port extender (``pe_top``) joins eight MAC ports to eight host streams,
two for each of four PCIe hosts. Each port is served by one slice
(``pe_slice``). Every host function owns one S-channel, an 802.1ad S-tag on
one port. A channel is named by its port (0 to 7) and its index in that
port's slice (0 to CHANNELS-1, with CHANNELS = 24). Host stream s belongs to
host s/2.

Everything but the management side of the register bridge runs on the core
clock ``clk`` (0.709 ns). The register port runs on ``mgmt_clk`` (4.0 ns),
which is asynchronous to ``clk``.

This document gives what is seen at the pins of both levels. It is the
reference for the testbench and the reference model.

2 Conventions
=============

2.1 Streams
-----------

Every stream is AXI4-Stream with 128-bit ``tdata``. A beat is transferred
at a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high.
Byte i of a beat is ``tdata[8i+7:8i]``, and byte 0 is the first byte of the
beat on the wire. ``tkeep`` is all ones on every beat but the last, where it
holds 1 to 16 contiguous ones from bit 0. Frames carry no FCS: the MAC adds
and checks it. ``host<s>_tx_tuser`` is read on the first beat of a frame,
and ``host<s>_rx_tuser`` is held constant on every beat of a frame. On the
MAC streams ``tuser`` counts on the last beat only. ``mac<p>_tx_tuser`` is
the abort and is 0 on every other beat, and ``mac<p>_rx_tuser`` is the MAC
error and is ignored on every other beat.

2.2 Frames
----------

The table below gives the byte offsets of the fields that the design reads
or writes.

========== ======= ==========================================
Offset     Bytes   Field
========== ======= ==========================================
0          6       Destination address (bit 0 of byte 0 is the group bit)
6          6       Source address
12         2       S-tag TPID, 0x88A8 (receive, and after insertion)
14         2       S-tag TCI: PCP[15:13], DEI[12], VID[11:0]
========== ======= ==========================================

Multi-byte fields are in network order (byte 12 is 0x88, byte 13 is 0xA8).

3 Top-level ports
=================

3.1 Port list
-------------

The ports of ``pe_top`` are listed below. Indices p (MAC port) and s (host
stream) run from 0 to 7. The direction is seen from the design.

==================================== ===== ====== ==========================================
Port                                 Dir   Width  Function
==================================== ===== ====== ==========================================
``clk``                              in    1      Core clock
``rst_n``                            in    1      Core reset, asynchronous, active low
``mgmt_clk``                         in    1      Management clock
``mgmt_rst_n``                       in    1      Management reset, asynchronous, active low
``mac<p>_tx_tdata``                  out   128    Transmit beat to MAC p
``mac<p>_tx_tkeep``                  out   16     Byte enables
``mac<p>_tx_tlast``                  out   1      Last beat of the frame
``mac<p>_tx_tuser``                  out   1      Abort, on the last beat only
``mac<p>_tx_tvalid``                 out   1      Beat valid
``mac<p>_tx_tready``                 in    1      MAC accepts the beat
``mac<p>_rx_tdata``                  in    128    Receive beat from MAC p
``mac<p>_rx_tkeep``                  in    16     Byte enables
``mac<p>_rx_tlast``                  in    1      Last beat of the frame
``mac<p>_rx_tuser``                  in    1      MAC error, read on the last beat
``mac<p>_rx_tvalid``                 in    1      Beat valid
``mac<p>_rx_tready``                 out   1      Design accepts the beat
``host<s>_tx_tdata``                 in    128    Transmit beat from host stream s
``host<s>_tx_tkeep``                 in    16     Byte enables
``host<s>_tx_tlast``                 in    1      Last beat of the frame
``host<s>_tx_tuser``                 in    24     Length [13:0], port [16:14], channel [23:17]
``host<s>_tx_tvalid``                in    1      Beat valid
``host<s>_tx_tready``                out   1      Design accepts the beat
``host<s>_rx_tdata``                 out   128    Receive beat to host stream s
``host<s>_rx_tkeep``                 out   16     Byte enables
``host<s>_rx_tlast``                 out   1      Last beat of the frame
``host<s>_rx_tuser``                 out   21     Function [9:0], port [12:10], channel [19:13], yellow [20]
``host<s>_rx_tvalid``                out   1      Beat valid
``host<s>_rx_tready``                in    1      Host accepts the beat
``reg_req``                          in    1      Register request, one ``mgmt_clk`` cycle
``reg_we``                           in    1      Write when 1, read when 0
``reg_addr``                         in    16     Word address
``reg_wdata``                        in    32     Write data
``reg_ack``                          out   1      Request done, one cycle
``reg_err``                          out   1      Request refused, one cycle
``reg_rdata``                        out   32     Read data, valid with ``reg_ack``
``scan_en``                          in    1      Scan shift enable
``test_mode``                        in    1      Test mode: resets from the pins
``scan_in``                          in    100    Scan chain inputs
``scan_out``                         out   100    Scan chain outputs
==================================== ===== ====== ==========================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. Scan chain
k of slice p is ``scan_in[10p+k]`` to ``scan_out[10p+k]``, and the top's own
chains are bits 80 to 99.

3.2 Transmit
------------

A host frame carries, in ``host<s>_tx_tuser`` on its first beat, its
declared length in bytes (the frame as sent by the host, without S-tag), the
MAC port and the channel index. Any stream may send to any port and
channel. Frames of one stream to one port leave that port in the order in
which the stream sent them, once each. Frames of different streams to one
port are served in round-robin order at frame boundaries. A frame that
reaches a free port alone is taken at once. Frames that reach it in the
same cycle, or while it is busy, are refused and resent, and the port then
serves the refused streams in round-robin turn, so each such meeting costs
the port one resend of about six cycles. A stream sends a frame to another
port only once every earlier frame of the stream has been taken. Frames are never
interleaved at a MAC port.

The slice of the port reads the channel's table entry and transmit policer
state, polices the frame on its declared length (section 6) and acts on the
outcome as the table below states. The MAC frame is the host frame with the
S-tag inserted at byte 12: TPID 0x88A8, PCP 0, DEI set for a yellow frame,
VID from the channel entry.

======================================== ===============================================
Condition                                Outcome
======================================== ===============================================
Green                                    Sent with DEI 0
Yellow                                   Sent with DEI 1
Red                                      Dropped whole, whatever its length;
                                         channel's transmit drops + 1
Channel index >= CHANNELS, or entry      Dropped whole; TX_BAD_CHANNEL + 1; not policed
not valid
Declared length < 14, channel valid      Dropped whole; TX_LENGTH_ERR + 1; not policed
Frame longer than its declared length    Sent up to its declared length (plus tag); that
                                         beat has ``tlast`` and ``tuser`` (abort) set;
                                         the rest is discarded up to ``tlast``;
                                         TX_LENGTH_ERR + 1
Frame shorter than its declared length   Its last beat has ``tuser`` (abort) set;
                                         its bytes are free, and it is at most
                                         its declared length plus 4 bytes;
                                         TX_LENGTH_ERR + 1
======================================== ===============================================

A frame that is sent, aborted or not, adds 1 to the channel's transmit frame
count and its declared length plus 4 to the byte count, at the policer
decision.

Transmit latency is counted from the edge at which an idle ``host<s>_tx``
accepts a frame's first beat to the edge at which ``mac<p>_tx`` transfers
it. With no other traffic to that port and ``mac<p>_tx_tready`` high, it is
at most 12 cycles for every stream and port. Every port can sustain one
frame of 60 host bytes (64 at the MAC) every four cycles, and one beat a
cycle for longer frames at the MAC side, while the MAC keeps ``tready``
high.

Transmit is cut-through, and beats go on to the MAC as they arrive. A host
that pauses inside a frame therefore causes ``tvalid`` gaps inside that
frame at ``mac<p>_tx``, which the MAC must accept.

3.3 Receive
-----------

The slice parses the first beat of each MAC frame. The table below
gives the outcome of each frame. Checks are made in the order shown, and
the first that applies decides. Only a frame with a known channel is
counted in that channel's counters.

======================================== ===============================================
Condition                                Outcome
======================================== ===============================================
Frame shorter than 18 bytes, or bytes    Dropped; RX_NO_TAG + 1
12 and 13 not 0x88A8
VID matches no valid channel             Dropped; RX_UNKNOWN_SVID + 1
Lookups behind (frames under 64 bytes    Dropped; RX_OVERRUN + 1
arriving back to back)
``mac<p>_rx_tuser`` set on the last beat Dropped; channel's receive drops + 1;
                                         RX_MAC_ERR + 1
Frame longer than 16,383 bytes           Dropped; channel's receive drops + 1
No free cell while the frame is written  Dropped; channel's receive drops + 1;
                                         RX_NO_CELLS + 1
Red                                      Dropped; channel's receive drops + 1
Queued cells of the channel plus the     Dropped; channel's receive drops + 1
frame's cells above its credit
Otherwise                                Queued; channel's receive frames + 1, bytes
                                         + stored length
======================================== ===============================================

The S-tag (bytes 12 to 15) is removed, and the stored frame is 4 bytes
shorter than the MAC frame. The cells of a dropped frame are free again within
16 cycles after its last beat. Its cells are 64 bytes each. A queued cell
counts against the channel's credit until its last beat has been read from
the buffer towards the host stream. A frame is policed on its stored length
(section 6), after its last beat. Frames dropped by the rows above Red leave
the receive policer unchanged. A frame dropped for credit has been policed
and takes tokens as a queued frame of its color would. PCP and DEI of the
received tag are ignored (color-blind).

A unicast frame goes to the channel's owner function on its owner stream.
A frame with the group bit set goes to the channel's group function on its
group stream. ``host<s>_rx_tuser`` gives that function, the port, the
channel and whether the frame was yellow. Each channel keeps two queues,
one for unicast and one for group frames, both charged to its credit, so a
stalled group stream never holds back the channel's unicast frames. Frames
of one queue sent to one stream are delivered in the order received. A table
write that changes a channel's stream can leave frames of one queue on the
old and on the new stream, and the order between those two sets is free, as
is the order between the two queues.

A frame is delivered only once it is complete (store and forward). A host
stream receives whole frames, one at a time, and a stream that holds
``tready`` low stops only its own frames. Every port can sustain one
64-byte MAC frame every four cycles to its host stream, and frames of 65
to 127 bytes at one beat a cycle, while that stream's ``tready`` is high.
``mac<p>_rx_tready`` is high whenever the slice is out of reset and has
cleared its memories: the design never stalls the MAC.

4 Registers
===========

4.1 Register port
-----------------

A request is a one-cycle pulse of ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata``, sampled on the rising edge of
``mgmt_clk``. The design answers it with a one-cycle pulse of either
``reg_ack`` (with ``reg_rdata`` for a read) or ``reg_err``, a bounded time
later (at most 200 ``mgmt_clk`` cycles). The host must wait for the answer
before the next request. A ``reg_req`` while a request is outstanding is
ignored and gets no answer, and the outstanding request is answered as
normal. ``reg_rdata`` is 0 outside a read's ``reg_ack``.

``reg_addr`` counts 32-bit words. Addresses with bit 15 at 0 select
the top's registers. Addresses with bit 15 at 1 select slice
``reg_addr[14:12]`` at local address ``reg_addr[11:0]``. An address that
the tables below do not list, a write to a read-only register, and any
request while the core side is in reset or clearing its memories, get
``reg_err`` and change nothing. A request sampled at the third rising edge
of ``mgmt_clk`` after the last ``mac<p>_rx_tready`` rises, or later, is
served. One sampled at an earlier edge may still be refused.

4.2 Top registers
-----------------

The top's registers are listed below.

======== ========= ====== =============================================
Address  Name      Access Content
======== ========= ====== =============================================
0x0000   ID        RO     0x50450001
0x0001   STATUS    RO     [0] core ready (every slice cleared), [15:8] CHANNELS
0x0002   SCRATCH   RW     32 bits, 0 after a management reset
======== ========= ====== =============================================

4.3 Slice registers
-------------------

Local addresses [11:10] select a region, as the table below shows.

========== =============== ===============================================
[11:10]    Region          Local address fields
========== =============== ===============================================
0          Slice           [9:0] register
1          Channel table   [9:3] channel, [2:0] word 0 to 3
2          Policer state   [9:3] channel, [2] direction, [1:0] word 0 to 1
3          Counters        [9:3] channel, [2] direction, [1:0] word 0 to 3
========== =============== ===============================================

Direction 0 is transmit and 1 is receive. A channel at or above CHANNELS,
and a word beyond the entry, get ``reg_err``.

The slice registers in region 0 are listed below. Every counter is 32 bits,
wraps, and is cleared by a core reset.

======== ================= ====== =============================================
Address  Name              Access Content
======== ================= ====== =============================================
0x000    SLICE_STATUS      RO     [0] ready, [15:8] CHANNELS, [25:16] free cells
0x001    TX_LENGTH_ERR     RO     Transmit frames dropped or aborted for length
0x002    TX_BAD_CHANNEL    RO     Transmit frames dropped for their channel
0x003    RX_NO_TAG         RO     Receive frames without an S-tag
0x004    RX_UNKNOWN_SVID   RO     Receive frames with no matching channel
0x005    RX_MAC_ERR        RO     Receive frames with the MAC error set
0x006    RX_NO_CELLS       RO     Receive frames dropped for lack of cells
0x007    RX_OVERRUN        RO     Receive frames dropped for lookup overrun
======== ================= ====== =============================================

4.4 Entries and the holding registers
-------------------------------------

Table, policer and counter entries are 128 or 64 bits wide and are read and
written whole through two 128-bit holding registers in each slice, one for
reads and one for writes.

- A read of word 0 of an entry captures the whole entry into the read
  holding register and returns its word 0. A read of word k > 0 returns
  word k of the read holding register, whichever entry it was captured
  from. Software reads word 0 first.
- A write of any word but the last one of an entry stores that word in the
  write holding register. A write of the last word (3 for table and
  counters, 1 for policer state) writes the whole entry, from the write
  holding register and this word, in one operation.

Word k is bits [32k+31:32k] of the entry.

4.5 Channel table entry
-----------------------

The 128-bit channel entry is laid out as below. Rates are in 1/16 byte a
cycle of ``clk``, and bucket sizes in units of 256 bytes.

========== ================= ===============================================
Bits       Field             Meaning
========== ================= ===============================================
[0]        valid             Channel in use, on both directions
[12:1]     svid              S-VID of the channel
[22:13]    owner_function    Function of unicast receive frames
[25:23]    owner_stream      Host stream of unicast receive frames
[35:26]    group_function    Function of group receive frames
[38:36]    group_stream      Host stream of group receive frames
[47:39]    credit            Receive credit in cells (0 to 511)
[55:48]    tx_cbs            Transmit committed burst
[63:56]    tx_pbs            Transmit peak burst; 0 disables policing
[75:64]    tx_cir            Transmit committed rate
[87:76]    tx_pir            Transmit peak rate
[99:88]    rx_cir            Receive committed rate
[111:100]  rx_pir            Receive peak rate
[119:112]  rx_cbs            Receive committed burst
[127:120]  rx_pbs            Receive peak burst; 0 disables policing
========== ================= ===============================================

Two valid entries with the same S-VID are a configuration error: receive
frames of that S-VID then go to the lower channel index.

4.6 Policer state entry
-----------------------

The 64-bit policer state holds each bucket as its deficit, the tokens that
it lacks to be full, in 1/16 byte, so that an entry of zero is a full
bucket. The layout is below.

========== ================= ===============================================
Bits       Field             Meaning
========== ================= ===============================================
[19:0]     committed_deficit Tokens missing from the committed bucket
[39:20]    peak_deficit      Tokens missing from the peak bucket
[63:40]    stamp             Core cycle of the last update, modulo 2^24
========== ================= ===============================================

4.7 Counter entry
-----------------

The 128-bit counter entry of each channel and direction is laid out as
below. Each field wraps.

========== ================= ===============================================
Bits       Field             Meaning
========== ================= ===============================================
[47:0]     bytes             Bytes of frames sent (transmit) or queued (receive)
[87:48]    frames            Frames sent or queued
[127:88]   drops             Frames of this channel dropped
========== ================= ===============================================

4.8 Requests that meet on one entry
-----------------------------------

Register operations on policer and counter entries run through the same
read-modify-write pipeline as frame updates, in one order. The outcomes are
as follows.

- A counter or policer write takes effect between two frame updates. Frame
  updates that enter the pipeline before it are overwritten, and those
  after it apply on top of the written value. No update is lost or applied
  twice.
- A read of word 0 returns the entry after every update that entered the
  pipeline before it, and never a partly updated entry.
- A table write changes both 64-bit halves and the receive S-VID match in
  the same cycle. A lookup of a frame sees either the old or the new entry
  whole. Transmit lookups after the write's answer see the new entry, and
  so do receive frames whose first beat arrives after the answer.

5 Slice ports
=============

5.1 Port list
-------------

The slice's ports are listed below. MAC ports are on the south edge, the
crossbar and configuration ports on the north edge. The ``mac_`` ports are
as in section 3, without the port number.

==================== ===== ====== ==============================================
Port                 Dir   Width  Function
==================== ===== ====== ==============================================
``clk``              in    1      Core clock
``rst_n``            in    1      Core reset, synchronous, active low
``scan_en``          in    1      Scan shift enable
``test_mode``        in    1      Test mode
``scan_in``          in    10     Scan chain inputs
``scan_out``         out   10     Scan chain outputs
``mac_tx_*``         out   148    As ``mac<p>_tx_*``, ``tready`` in
``mac_rx_*``         in    148    As ``mac<p>_rx_*``, ``tready`` out
``xbar_tx_tdata``    in    128    Granted transmit beat
``xbar_tx_tkeep``    in    16     Byte enables
``xbar_tx_tlast``    in    1      Last beat
``xbar_tx_tuser``    in    21     Length [13:0], channel [20:14]
``xbar_tx_tvalid``   in    1      Beat valid
``xbar_tx_stop``     out   1      Input FIFO near full
``xbar_rx_tdata``    out   128    Receive beat
``xbar_rx_tkeep``    out   16     Byte enables
``xbar_rx_tlast``    out   1      Last beat, or crowded between beats (5.3)
``xbar_rx_tuser``    out   18     Function [9:0], channel [16:10], yellow [17]
``xbar_rx_tdest``    out   3      Host stream of the beat
``xbar_rx_tvalid``   out   1      Beat valid
``xbar_rx_req``      out   8      A complete frame waits for stream s (5.3)
``xbar_rx_release``  out   8      Tenure of stream s ends, one cycle
``xbar_rx_grant``    in    8      Tenure of stream s begins, one cycle
``xbar_rx_yield``    in    8      Another slice requests stream s (5.3)
``xbar_rx_credit``   in    8      One beat of credit for stream s, one cycle
``cfg_req_valid``    in    1      Configuration request, one cycle
``cfg_req_we``       in    1      Write when 1
``cfg_req_addr``     in    12     Local word address
``cfg_req_wdata``    in    32     Write data
``cfg_rsp_valid``    out   1      Answer, one cycle
``cfg_rsp_err``      out   1      Answer is an error
``cfg_rsp_rdata``    out   32     Read data
``cfg_ready``        out   1      Out of reset and memories cleared
==================== ===== ====== ==============================================

5.2 Transmit crossbar side
--------------------------

The slice receives only granted frames, beat after beat, with ``tvalid``
gaps allowed and no ``tready``. It accepts a beat in every cycle where
``xbar_tx_tvalid`` is high. ``xbar_tx_stop`` is registered. In the cycles
after the slice raises it, at most 12 more beats may arrive before the top
has stopped, and the top sends nothing new while it sees stop high. Stop is
high in reset and while the memories are cleared.

A first beat that the slice accepts at edge t, with the slice idle and
``mac_tx_tready`` high, is transferred at ``mac_tx`` at edge t + 6.

5.3 Receive crossbar side
-------------------------

Each host stream s has one arbiter in the top, which gives stream s to one
slice at a time (a tenure) and one beat of credit at a time.

- The slice holds ``xbar_rx_req[s]`` high while it has a complete frame for
  stream s, except while a frame of another stream flows from it (in
  progress, with credit).
- In a cycle without a beat, ``xbar_rx_tlast`` high marks the slice as
  crowded, with fewer than 212 of its 512 cells free. The arbiter grants a
  crowded slice ahead of those that are not, and holds the flag while beats
  pass.
- A one-cycle ``xbar_rx_grant[s]`` starts a tenure of stream s. During the
  tenure the slice sends beats of stream s, marked with ``xbar_rx_tdest``,
  one for each ``xbar_rx_credit[s]`` pulse received. Beats of different
  streams may interleave on the slice's output, one beat a cycle in all,
  but each stream receives whole frames.
- The arbiter raises ``xbar_rx_yield[s]`` at a slice while another slice
  requests stream s. At the slice that holds the tenure it rises only once
  the tenure has received 32 credits. The stream's output takes no beat
  for 13 cycles from a release to the next slice's first beat, so a tenure
  then carries several short frames before it passes on.
- The slice ends the tenure with a one-cycle ``xbar_rx_release[s]``, in
  the cycle of the last beat that it sends or later. It ends it after the
  frame in progress when ``xbar_rx_yield[s]`` is high, and at once when it
  has no frame for s. Credits not used at release are lost to the slice,
  and the arbiter takes them back.
- A slice that gets a grant of s while it is sending another stream's
  frame or holds another stream's tenure, with ``xbar_rx_yield[s]`` high,
  releases s at once without sending, unless it did so at the previous
  grant of s. This keeps the streams spread over the slices.

5.4 Configuration bus
---------------------

The top sends at most one request to a slice at a time. The slice answers
each request with one ``cfg_rsp_valid`` pulse, within 64 cycles, with
``cfg_rsp_err`` set for a refused request (section 4.1). ``cfg_rsp_rdata``
is 0 except in the answer to a read.

6 Policer
=========

Each direction of each channel has a two-rate three-color marker (RFC 2698,
color-blind). Its buckets are sized CBS x 256 x 16 and PBS x 256 x 16
tokens of 1/16 byte, and refill at CIR and PIR tokens a cycle. A rate field
of 0 counts as 1. For a frame of L bytes (declared length on transmit,
stored length on receive) at cycle ``now``:

1. elapsed = (now - stamp) modulo 2^24, at most 2^20.
2. Each deficit is reduced by elapsed x rate, to no less than 0, and
   limited to its bucket size.
3. With need = 16 L: if peak_deficit + need exceeds the peak bucket size,
   the frame is red. Otherwise, if committed_deficit + need exceeds the
   committed bucket size, it is yellow and need is added to peak_deficit.
   Otherwise it is green and need is added to both deficits.
4. stamp = now.

``now`` advances by one at every rising edge of ``clk``. A transmit frame is
policed with the value that ``now`` takes 7 edges after the edge at which
``host<s>_tx`` accepts its first beat, when the frame waits neither at the
port's arbiter nor behind earlier frames of the port. A receive frame is
policed with the value 7 edges after the edge at which ``mac<p>_rx``
transfers its last beat, 8 for a frame of 18 to 32 bytes, and 6 for a frame
of 49 bytes or more whose last beat holds 1 to 4 bytes. Each policer takes
at most one frame every four cycles, so a frame that arrives while earlier
frames of the port wait is policed later. On receive this happens with
frames of 48 bytes or less back to back, and ``now`` is then at most 20
edges after the last beat.

A direction whose PBS is 0 marks every frame green and leaves its state
unchanged. Each policer also visits one of its CHANNELS channels every 16,384
cycles in turn and, where elapsed is at least 2^20, sets both deficits to 0 and the
stamp to now. A visit ends at most 16 cycles after its turn, whatever the
traffic, and a register access of the policer may wait behind it for up to
16 cycles. Every bucket left idle for 2^20 cycles or more is therefore
full, and the stamp never wraps. After a core reset every entry is 0, so
every bucket starts full.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` and distributed to the slices as a
pipelined synchronous reset. It must be held low for at least 32 ``clk``
cycles. While it acts, and until every slice has cleared its memories
(about 140 cycles after it ends), the table below holds.

============================================ =======================================
Port                                         During core reset and clearing
============================================ =======================================
``host<s>_tx_tready``                        0
``mac<p>_rx_tready``                         0
``mac<p>_tx_tvalid``, ``host<s>_rx_tvalid``  0
``reg_ack``, ``reg_err``                     A request gets ``reg_err``
============================================ =======================================

Every port is quiet within 8 ``clk`` cycles after ``rst_n`` falls. A core
reset in mid-frame cuts every frame in flight. After it, every port
starts at a frame boundary: the MAC and the hosts must start new frames. All
queues, counters, policer state and table entries are 0, and the top's
SCRATCH register keeps its value.

7.2 Management reset
--------------------

``mgmt_rst_n`` is synchronized to ``mgmt_clk``. It must be held low for at
least 8 ``mgmt_clk`` cycles. It resets the management side of the bridge and
SCRATCH. Traffic is not affected. Edges of ``mgmt_clk`` are counted from
edge 1, the first rising edge that samples ``mgmt_rst_n`` low. That is the
first edge after the fall, or the next one where the fall meets the setup
and hold window of the first. Edge 0 is the edge before edge 1.

The port behaves as the table below gives while ``mgmt_rst_n`` is low.

========================================== ==============================================
Request                                    Outcome
========================================== ==============================================
Outstanding before edge 0                  Its answer may still start at edge 1 or 2;
                                           otherwise it gets none
Sampled at edge 0, top register            Carried out and answered at edge 2; a
                                           SCRATCH write is then cleared
Sampled at edge 0, slice register          May be carried out in the slice; no answer
Sampled at edge 1 or later                 Ignored: not carried out, not answered, and
                                           no hindrance to the next request
========================================== ==============================================

From edge 3 until the reset ends, ``reg_ack``, ``reg_err`` and ``reg_rdata``
are 0, and a response from the core side still in flight is dropped. After
``mgmt_rst_n`` rises, edges are counted in the same way from the first edge
that samples it high. The first request sampled at that edge or later gets
its own answer, at edge 3 for a top register.

7.3 Both resets
---------------

The two resets may start and end in any order. Each behaves as above, and
the register port serves requests once ``mgmt_rst_n`` has risen and the
core side is ready, from the edge of ``mgmt_clk`` given in section 4.1.

7.4 Test mode
-------------

With ``test_mode`` at 1 a low ``rst_n`` or ``mgmt_rst_n`` asserts its
resets directly, without the synchronizer's delay. Their release still
passes through the synchronizer and the reset registers. While ``scan_en``
is 1 the memories are disabled.
