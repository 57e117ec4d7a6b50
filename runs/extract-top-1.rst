====================================================
Run extract-top-1: the top's extraction against vias
====================================================

The top's sign-off timing (run signoff-top-4) read hold at FF 48.8 ps
worse than the flow on the same layout: -59.8 ps at the MAC receive
inputs into slice 5, where the flow's final stage read -11.0 ps on the
same path. This run looked for the cause on the final layout of run
route-top-10, refilled with fill near cells only (the final stage of
the commit that brought this record), whose routing is unchanged.

1 What was run
==============

Each part is a session of the layout tool on the final database, with
the SS and FF libraries as two corners, the functional SDC read after
the wires, and propagated clocks.

1. The flow's own SPEF (the layout tool's extraction): the slice clock
   pins and the register mean at both corners, and the MAC path.
2. The same extraction after each cut layer of the database was given
   the platform's via resistance (V1 to V3 17.2 ohms, V4 and V5 11.8,
   V6 and V7 8.2, V8 6.3).
3. Sign-off's SS and FF SPEF files of run signoff-top-4 (OpenROAD's
   extraction, with each cut's resistance), read by ``read_spef -corner``.
4. OpenROAD's extraction of the final DEF with the platform's via
   resistances (``flow/extract.tcl``, one thread).

2 Result
========

Late clock arrival at the slice 5 clock pin at FF, the MAC path's hold
slack at FF, and the slice pins' lead on the register mean (midway
between early and late arrival, least to most over the eight slices):

=================== ============ ========== ================ ================
Parasitics          Slice 5 FF   MAC hold   Lead SS (ps)     Lead FF (ps)
=================== ============ ========== ================ ================
1 Flow's extraction 425.9 ps     -11.0 ps   224.6 to 248.7   119.4 to 136.8
2 With cut values   425.9 ps     -11.0 ps   224.6 to 248.7   119.4 to 136.8
3 Sign-off's SPEF   494.2 ps     -59.8 ps   175.4 to 223.2   75.8 to 116.7
=================== ============ ========== ================ ================

Part 3 gives the clock arrival of sign-off's hold report to the
picosecond (494.2 ps at u_slice_5/clk). Part 2 changed nothing: the
layout tool's extraction takes no resistance from the cut layers. Part
4 took 6 minutes 58 seconds and 1.8 GB, and the first nets of its SPEF
carry the capacitances of sign-off's to the last digit.

3 Diagnosis
===========

The technology LEF gives the cuts no resistance, and the layout tool's
extraction then counts every via as a short. The slice trunk climbs
from M1 to M7 at each of its nine BUFx16f repeaters, so the slice pins
arrive 68 ps later at FF and about 50 ps later at SS once the vias count,
while the registers' own trees, which stay low, move less. The slice
pins then lead the register mean by 175 to 223 ps at SS against the
slice's mean register latency of 288.5 ps: the slices' registers are
clocked 65 to 113 ps after the top's, which costs the MAC inputs their
hold margin and sets the clocks check's distance from the mean.

4 Next
======

- Extraction runs in OpenROAD with each cut's resistance, at every stage
  that extracts (route, repair after routing, final), on the DEF that the
  stage writes.
- On the extracted wires of the route, before the repair, delay buffers
  in front of the register branch's head bring the slice pins' mean lead
  up to the slice's mean register latency.
