==========
Run table
==========

Every run that decided something is listed below, oldest first, with a
record of its own where it changed the design or the flow. Timing is at
SS (0.63 V, 100 C) with 5% OCV and 21 ps of setup uncertainty, at the
stage named: with ideal clocks after placement, on estimated parasitics
where marked GR or est., and on extracted wires for routed and final
layouts. Hold is at SS unless marked FF. Overflow marked GR is the global
route's tracks over its adjusted capacity, and DRC is the router's count
of violations.

================ ========== =========== ========= ========== ======== ========== ======= ========== ===========
Run              Level      Stage       WNS (ps)  TNS (ns)   Hold     Overflow   DRC     Util (%)   Cells
================ ========== =========== ========= ========== ======== ========== ======= ========== ===========
synth-first      pe_slice   synthesis   -84 est.  n/a        n/a      n/a        n/a     69 est.    58,064
place-slice-80   pe_slice   placement   -226.7    -424.5     +25.6    n/a        n/a     67.8       95,644
place-top-1      pe_top     placement   -599.6    -2,338     +22.7    n/a        n/a     36.6       80,780
place-slice-24   pe_slice   placement   +16.0     0.0        +26.1    n/a        n/a     68.8       71,135
place-top-2      pe_top     placement   -547.4    -973.5     +28.4    n/a        n/a     37.0       182,851
place-top-3      pe_top     placement   -233      -257       +25      0 (GR)     n/a     37.2       196,650
place-top-4      pe_top     placement   -349.7    -176.5     +31.4    n/a        n/a     37.2       196,316
place-slice-wide pe_slice   placement   +31.4     0.0        +26.2    n/a        n/a     58.5       71,642
place-top-5      pe_top     placement   -80.2     -78.1      +28.8    n/a        n/a     37.6       211,521
grt-top-1        pe_top     global rt   -241.5    -890.5     n/a      14,182 GR  n/a     n/a        n/a
route-slice-1    pe_slice   routed      +13.2     0.0        +6.4     60 (cut)   0       59.8       78,138
ir-slice-1       pe_slice   routed      -14.6     -0.015     +21.7    n/a        0       60.3       82,886
route-top-1      pe_top     detail rt   -317.8 GR -2,241     -0.1     2,054 GR   715,694 n/a        233,307
route-top-2      pe_top     detail rt   -484.4 GR n/a        +0.8 GR  n/a        438,454 n/a        n/a
route-top-3      pe_top     final       -254.5    -1,388     +0.9     n/a        214,198 38.2       266,375
flat-top-1       both       flat        -254.5    n/a        -1.3 FF  n/a        n/a     n/a        n/a
place-top-6      pe_top     placement   +17.3     0.0        +26.1    n/a        n/a     37.7       213,518
route-top-4      pe_top     detail rt   -411.3 GR n/a        +0.8 GR  6 GR       811,728 n/a        243,485
route-top-5      pe_top     detail rt   -343.8 GR n/a        +0.8 GR  55,186 GR  3,635   38.1       268,457
ir-slice-2       pe_slice   routed      +5.3      0.0        +10.0    107 (cut)  0       60.1       81,018
cts-top-1        pe_top     clock tree  -118.5    -135.7     +1.3     n/a        n/a     38.1       248,195
route-top-6      pe_top     detail rt   -322.1 GR n/a        -4.7 GR  85,352 GR  457,647 n/a        n/a
route-top-7      pe_top     detail rt   -349.5 GR -799       -1.1 FF  33,732 GR  33,787  38.8       287,132
signoff-slice-1  pe_slice   sign-off    +5.3      0.0        +10.0    n/a        0       60.1       59,304
signoff-top-1    pe_top     sign-off    n/a       n/a        n/a      n/a        n/a     n/a        n/a
route-top-8      pe_top     final       -194.6    -295.8     -44.4 FF 2,047 GR   0       38.4       271,984
flat-top-2       both       flat        -189.2    n/a        -35.5 FF n/a        n/a     n/a        n/a
signoff-top-2    pe_top     sign-off    n/a       n/a        n/a      n/a        n/a     n/a        n/a
signoff-top-3    pe_top     sign-off    n/a       n/a        n/a      n/a        n/a     n/a        n/a
route-top-9      pe_top     detail rt   -647.0 GR -1,240 GR  -54.7 FF n/a        1       38.4       276,297
route-top-10     pe_top     final       -198.4    -162.1     -43.1 FF 312 GR     0       38.5       284,458
flat-top-3       both       flat        -198.4    n/a        -29.8 FF n/a        n/a     n/a        n/a
signoff-top-4    pe_top     sign-off    -175.0    -155.6     -59.8 FF n/a        n/a     n/a        n/a
extract-top-1    pe_top     final       n/a       n/a        -59.8 FF n/a        n/a     n/a        n/a
signoff-slice-2  pe_slice   sign-off    +4.3      0.0        +10.1    n/a        0       60.2       59,304
route-top-11     pe_top     final       -174.5    -237.2     -62.5 FF n/a        0       38.5       284,194
flat-top-4       both       flat        -174.5    n/a        -49.8 FF n/a        n/a     n/a        n/a
signoff-top-5    pe_top     sign-off    -174.2    -244.0     -58.8 FF n/a        n/a     n/a        n/a
timing-top-1     pe_top     final       -174.5    -252.5     n/a      n/a        n/a     n/a        n/a
signoff-top-6    pe_top     sign-off    n/a       n/a        n/a      n/a        n/a     n/a        n/a
route-top-12     pe_top     final       -89.7     -191.1     -54.8 FF n/a        0       38.5       285,493
route-top-13     pe_top     detail rt   n/a       n/a        n/a      n/a        2,871   n/a        n/a
route-top-14     pe_top     final       -90.6     -192.3     -54.8 FF n/a        0       38.5       285,518
flat-top-5       both       flat        -90.6     n/a        -43.2 FF n/a        n/a     n/a        n/a
signoff-top-7    pe_top     sign-off    -90.4     -183.1     -50.3 FF n/a        n/a     n/a        n/a
mend-1           both       RTL sim     n/a       n/a        n/a      n/a        n/a     n/a        n/a
route-slice-3    pe_slice   final       +5.9      0.0        +5.4 FF  n/a        0       62.9       88,570
signoff-slice-3  pe_slice   sign-off    +3.4      0.0        +3.4 FF  n/a        0       62.9       66,257
route-top-15     pe_top     final       -109.9    -167.6     -47.9 FF n/a        0       38.4       278,952
flat-top-6       both       flat        -109.9    n/a        -39.3 FF n/a        n/a     n/a        n/a
signoff-top-8    pe_top     sign-off    -109.7    -158.7     -46.1 FF n/a        n/a     n/a        n/a
threads-1        pe_slice   final       +5.9      0.0        +5.4 FF  n/a        0       62.9       88,570
mutants-top-1    pe_top     RTL sim     n/a       n/a        n/a      n/a        n/a     n/a        n/a
ci-1             both       final       -109.9    -167.6     -47.9 FF n/a        0       38.4       278,952
signoff-top-9    pe_top     sign-off    n/a       n/a        n/a      n/a        n/a     n/a        n/a
mend-2           both       RTL sim     n/a       n/a        n/a      n/a        n/a     n/a        n/a
route-slice-4    pe_slice   final       +5.3      0.0        +3.4 FF  n/a        0       62.4       83,007
route-top-16     pe_top     repair      -161.3    n/a        -70.3    n/a        n/a     n/a        n/a
route-top-17     pe_top     detail rt   -242.1 GR n/a        -151 GR  12,833 GR  24,619  n/a        n/a
signoff-slice-4  pe_slice   sign-off    +5.4      0.0        +3.8 FF  n/a        0       62.4       66,755
route-top-18     pe_top     final       -236.3    -378.7     -68.9 FF 10,647 GR  5,462   38.1       256,532
route-top-19     pe_top     detail rt   -218.1 GR n/a        -163 GR  11,264 GR  56,209  n/a        n/a
route-top-20     pe_top     detail rt   -257.7 GR n/a        -159 GR  21,129 GR  154,687 n/a        n/a
route-top-21     pe_top     final       -235.9    -390.4     -68.9 FF n/a        0       38.1       256,532
flat-top-7       both       flat        -235.9    n/a        -50.6 FF n/a        n/a     n/a        n/a
mend-3           both       RTL sim     n/a       n/a        n/a      n/a        n/a     n/a        n/a
route-slice-5    pe_slice   final       +5.5      0.0        +5.5 FF  n/a        0       62.4       82,800
route-slice-6    pe_slice   final       +20.3     0.0        +5.0 FF  n/a        0       62.04      80,316
route-top-22     pe_top     final       -292.1    -358.5     -90.5 FF 11,620 GR  6,204   38.0       257,069
signoff-slice-5  pe_slice   sign-off    +20.5     0.0        +5.4 FF  n/a        0       62.04      66,992
route-slice-7    pe_slice   final       +20.3     0.0        +5.0 FF  n/a        0       62.04      80,316
flat-top-8       both       flat        -292.1    n/a        -59.8 FF n/a        n/a     n/a        n/a
signoff-slice-6  pe_slice   sign-off    +20.5     0.0        +5.4 FF  n/a        n/a     n/a        n/a
signoff-top-10   pe_top     sign-off    -291.2    -305.8     -90.5 FF n/a        n/a     n/a        n/a
================ ========== =========== ========= ========== ======== ========== ======= ========== ===========

Cells are synthesized cells for a synthesis run and placed instances
(taps, buffers and macros included) for a placement run. place-slice-80
was placed on a 216 x 196.56 um outline at 80 channels, before CHANNELS
was set to 24. place-top-1 used a port-only stand-in of the slice as its
hardened block. Utilization counts cells, taps and memories over the core.

The records are:

- synth-first: the first synthesis of a slice, and the choice of CHANNELS.
- place-top-1: the first placement of the top, and the RTL fixes it led to.
- place-slice-24: the slice at 24 channels, and its outline.
- place-top-3: the top's placement regions and repair, and what is left.
- place-top-4: the top after the last crossbar fixes.
- place-slice-wide: the slice on a wider core, and the top's new outline.
- place-top-5: long nets on the upper layers, and repair within reach.
- grt-top-1: a trial global route and repair of the top, and why its hops must shorten.
- route-slice-1: the first routed slice and its whole sign-off run, with
  timing from sign-off's extraction (setup at SS, hold at FF).
- ir-slice-1: a trial of a denser slice grid against static drop.
- route-top-1: the top's first clock tree and route, which did not close.
- route-top-2: the top with long nets on M4 to M7, stopped in detailed routing.
- route-top-3: the top's first final layout, with the route held to three rounds.
- flat-top-1: the top timed with the slices' netlists and parasitics.
- place-top-6: a launch register on each transmit bus, and the placed
  top within its target.
- route-top-4: the top after the launch registers, whose route turned
  worse after its second round.
- route-top-5: the crossbar band spread for the router, which fell to
  3,635 violations in three rounds.
- ir-slice-2: the slice's static drop, closed with denser and wider M5
  straps, straps at row ends and over the memories' middles.
- cts-top-1: the top's own clock trunk, with its taps and slice pins levelled.
- route-top-6: the clock trunk on a band with every level at 7.56 um,
  stopped when the router stayed above 450,000 violations.
- route-top-7: the top as CI builds it, with trunk, launch registers
  and wide rows for the copies and launch registers.
- signoff-slice-1: the slice's whole sign-off run, SIGNOFF PASS.
- signoff-top-1: a first whole sign-off run of the top, stopped after its
  layout sessions ran out of memory; the trunk's net names and the fill.
- route-top-8: the top's first clean detailed route, with its timing on
  extracted wires.
- flat-top-2: the routed top timed with the slices' netlists, against the
  slice pin budgets.
- signoff-top-2: a whole sign-off run of the routed top, lost to the
  machine's memory guard after its netlist checks had passed.
- signoff-top-3: the same run alone with one core, lost to the memory
  guard after 88 minutes, with coverage passed as well.
- route-top-9: no host input on a clock gate, and the repair on global
  routes that made things worse; one short left, so not extracted.
- route-top-10: setup and the host inputs' hold repaired on extracted
  wires, and the ECO routed afresh; the layout that the README describes.
- flat-top-3: the top of run route-top-10 timed with the slices'
  netlists and parasitics.
- signoff-top-4: the top's sign-off checks run group by group on the
  layout of run route-top-10, with the timing group's verdicts.
- extract-top-1: the flow's extraction against sign-off's, which counts
  each via's resistance; the layout tool's extraction counts none.
- signoff-slice-2: the slice's whole sign-off run on extraction with the
  vias, SIGNOFF PASS.
- route-top-11: every extraction with the vias, the slice pins levelled
  after routing, and the MAC inputs padded for hold.
- flat-top-4: the top of run route-top-11 timed with the slices'
  netlists and parasitics.
- signoff-top-5: DRC and LVS of the top refilled near its cells only,
  lost to memory after the DRC windows, and the timing checks of run
  route-top-11.
- timing-top-1: run route-top-11's final layout read again for the
  causes of its misses: the clock's OCV on 923 ps of insertion, delay
  cells in the host inputs' own buffers, and the repair's estimates on
  the crossbar hops.
- signoff-top-6: the top's DRC alone, to its verdict: one rule broken,
  inside the slices' memory macros only.
- route-top-12: two rounds of repair on extracted wires, and the input
  buffers' delay cells made plain buffers again before the input padding.
- route-top-13: a slew repair ahead of every round, stopped in its first
  route.
- route-top-14: three rounds, with the slew repair in the last; the
  layout that the README describes.
- flat-top-5: the top of run route-top-14 timed with the slices'
  netlists and parasitics.
- signoff-top-7: the top's LVS alone, lost to memory twice, and its
  timing, crossings, placement and grid checks on the layout of run
  route-top-14.
- mend-1: four RTL defects mended, each with a test that fails before
  and passes after, the policer's refresh visit bounded, and the review
  of the new receive share.
- route-slice-3: the slice after the mends, with its clock tree freed of
  the skew bound and its inputs restored and padded at the pins.
- signoff-slice-3: the slice's whole sign-off runs on the layout of run
  route-slice-3.
- route-top-15: the top on the mended RTL and the slice of run
  route-slice-3.
- flat-top-6: flat timing on the top of run route-top-15, judged against
  the pending list.
- signoff-top-8: the top's coverage, crossings, placement and timing
  checks on the layout of run route-top-15.
- threads-1: the slice's layout at 8 and at 14 threads, equal byte for
  byte.
- mutants-top-1: sharper checks in the top bench for four of the top's
  nine surviving mutants, and reasons for the five that the pins cannot
  show.
- ci-1: a clean clone through CI at 12 threads on the new order of
  checks, 10,692 s, with both final layouts equal to the recorded ones.
- signoff-top-9: the top's macros check passes alone on the layout of
  run route-top-15; its routing check did not end in the session.
- mend-2: a register pulse at the answer's edge and 9,000-byte frames at
  line rate, each mended with a test that fails before and passes after.
- route-slice-4: the slice of the mended RTL, with its scan chains
  ordered on the clock tree's leaves.
- route-top-16: a trial of the clock levelled again on the routed top,
  stopped by the memory guard before its final layout.
- route-top-17: the top of the mended RTL, stopped in its detailed
  route with the core reset's synchronizer at the die centre.
- signoff-slice-4: the slice of run route-slice-4, whole sign-off run,
  SIGNOFF PASS.
- route-top-18: the top of the mended RTL to the final layout, with
  5,462 router violations after a placement repair that rebuilt buffer
  trees across the stream band.
- route-top-19: the top's placement repair stopping at a missed clock,
  stopped in its detailed route; taken out.
- route-top-20: the receive copy registers padded as well, stopped after
  the router's first pass; taken out.
- route-top-21: the routed top of run route-top-18 routed on from its
  own wires to no violations; its repair stage cost hold and was left
  out.
- flat-top-7: flat timing on the layouts of runs route-top-21 and
  route-slice-4; fails.
- mend-3: the slice sends one frame at a time and the streams grant
  crowded slices first; every 9,000-byte frame delivered over 80 seeds.
- route-slice-5: the slice of the RTL of run mend-3, with two rounds of
  repair on extracted wires.
- route-slice-6: the slice's hold repairs mend only the ends that miss,
  and spare slack on the global routes goes back for area; 62.04%.
- route-top-22: the top of the present RTL on the slice of run
  route-slice-6; its route keeps 6,204 violations and its repair stage is
  left out.
- signoff-slice-5: whole run on the slice of run route-slice-6; fails on
  one pin's slew and on the recorded slack.
- route-slice-7: the slice with slew repaired on the extracted wires;
  the slice of record.
- flat-top-8: flat timing on the layouts of runs route-top-22 and
  route-slice-7; fails.
- signoff-slice-6: sign-off's slack and electrical checks of the slice of
  record; both pass.
- signoff-top-10: sign-off's slack and electrical checks of the top of
  record; slack past its pending figures, 44 pins over the slew limit.
