=====================================================
Run place-top-5: long nets on the upper layers
=====================================================

On the wider outline of run place-slice-wide, the top's first placement
read a WNS of -415 ps. The layout's own path report splits each failing
path into logic, buffers and wire, and gives what the best wires would
take. The crossbar hops cost 800 to 1,000 ps/mm against a best of about
333 ps/mm. Two causes were read from the paths:

- Long nets were estimated and buffered on M2 to M5, where a wire has
  1.6 to 3.9 times the resistance of M6 and M7.
- Repair gave up early. The worst path needed a period of 1,062 ps, and
  the repair judged the clock out of reach and took few steps, so most
  repeaters stayed at BUFx3 on 26 to 30 fF.

1 Fix
=====

Nets that span more than 100 um now keep to M4 to M7, and more than
300 um to M6 and M7, for the router and for the repairs that buffer them
(6,628 and 7,349 nets). Repair first aims at 950 ps and then 800 ps, each
within reach of the last, before it aims at 709 ps, runs at high effort,
and may copy a late register with far loads. Four trial placements, all
from the same floorplan, decided the settings:

========================================== ========== ========== =========
Trial                                      WNS (ps)   TNS (ns)   Hold (ps)
========================================== ========== ========== =========
Scripts of place-top-4                     -415.0     -441.5     +31.1
Relaxed aims only                          -447       n/a        n/a
M4 to M7 over 100 um, relaxed aims         -167.6     -256.2     +26.8
Both layer ranges, high effort             -112.2     -23.6      +31.7
M4 to M7, register copies, 950 and 800 ps  -104.6     -55.3      +25.1
All of the above (place-top-5)             -80.2      -78.1      +28.8
========================================== ========== ========== =========

The relaxed aims alone made WNS worse, so the layers carry most of the
gain.

2 What is left
==============

At placement the worst paths are now logic in the stream groups: the
receive tenant select (logic 294 ps over 59 um), the host tuser input
into the transmit head (logic 190 to 260 ps behind a 340 ps input
budget), and the column arbiters (logic 256 to 460 ps). Crossbar hops of
550 to 760 um miss by 55 to 70 ps.

A global route of a trial placement with the same layer ranges gave a
WNS of -353 ps and a TNS of -1,603 ns, with 77 edges over capacity. The
wires of the long hops came out about 1.75 times their placed estimate:
on the nets traced, the routes ran 2 to 2.3 times their pins' span,
turning up to M5 and M7 and back, so the estimate at placement is still
optimistic by about 250 ps on the longest hops. Repair after global
route, with the routed wires, is the next step, ahead of detailed
routing, together with less crowding of M4 and M6 in the crossbar band.
