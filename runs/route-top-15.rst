=====================================================================
Run route-top-15: the top after the mends
=====================================================================

The top was laid out again from the mended RTL of run mend-1 with the
flow of run route-top-14, on the slice of run route-slice-3. Two changes
of the flow came with the RTL. The core reset's copies are registers of
the reset pipeline followed by the gate that asserts them from the pin
in test mode, so the placement step that puts each copy where its
farthest load is nearest now moves the gate with it. The repair after
routing levels the slice pins to the slice's new mean register latency,
295.0 ps at SS (285.5 before). The top synthesizes to 87,680 cells
(87,501 before).

1 Results
=========

================================ ====================== ======================
Figure                           route-top-14           route-top-15
================================ ====================== ======================
Placed WNS / TNS at SS           -9.2 ps / -0.38 ns     -2.4 ps / -0.01 ns
Router violations after routing  n/a                    60, then 0 after repair
Round 1, extracted               -156.9, hold -68.1     -152.4, hold -51.4
Round 2, extracted               -89.7, hold -54.8      -107.4, hold -51.6
Round 3 slew repair              25 buffers             25 slew violations
Round 3 setup repair             taken back             taken back (-143.7 ps)
Final WNS / TNS at SS            -90.6 / -192.3 ns      -109.9 / -167.6 ns
Final hold, FF                   -54.8 ps               -47.9 ps (TNS -74.6 ns)
Final hold, SS                   -52.3 ps               -51.5 ps
Setup at FF                      +91.2 ps               +85.8 ps
Slice pins ahead before repair   n/a                    251.2 to 260.5 ps
Slice pins ahead after levelling n/a                    302.2 to 311.5 ps (aim 295.0)
Instances, no fill               285,518                278,952
Fill cells                       805,521                798,437
SLVT share                       7.5%                   6.4%
Repair stage                     3,782 s                3,929 s
================================ ====================== ======================

The worst setup path is the transmit mid-span hop, as before
(``u_xbar_tx.g_stream[5].midspan1_beat[74]`` to ``west_stored[71]``,
-109.9 ps), and the worst hold paths at FF are the host inputs that
carry logic (``host5_tx_tvalid`` to ``u_xbar_tx.g_stream[5].available``,
-47.9 ps; ``host5_rx_tready`` to the receive output valid, -47.7 ps). The
input step padded 3,754 delay cells behind 2,519 inputs in round 1 and
took 3,180 back for setup. As in run route-top-14, the third round's
setup repair was taken back by the repair itself.

2 Checks
========

The routing gate passes every item but slack, which is listed. The top's
final netlist is proved equivalent to its RTL with the slices as black
boxes (20.6 s), the four-state run after reset, the scan shift through
all 100 chains (at most 2,318 flops a chain), the layout check (SLVT,
channels, monitor keep-out) and the pin check pass.

Sign-off's crossings check (run signoff-top-8) passes the two items that
failed in run signoff-top-7: the register bridge's answer level and the
core reset now reach their synchronizers from registers. It found one
crossing unlisted, the bridge's new request sample register, which is
now the last flop of scan chain 99, into ``scan_out[99]``; the scan entry
names it in place of the register that held that place before.
