=====================================================================
Run route-slice-3: the slice after the mends, and its clock tree
=====================================================================

The mends of run mend-1 grew the slice: the receive scheduler's eight
moved lists, the channel of each frame in the link memory and the
policer's waiting refresh visit took the synthesized slice from 59,322
to 66,275 cells and from 18,619 to 20,489 registers, with 42 more clock
gates. Its first layout at eight threads missed setup and utilization,
and the flow's clock tree step was changed. Figures are the flow's final
reports, extracted with each via's resistance.

1 The clock tree
================

With the skew bound of 30 ps that the slice had used, the tree builder
kept back some 47 ps of the bound for legalizing and routing and chased
the rest by halving its leaf clusters: 1,714 buffers in ten levels,
against 815 in eight for the earlier RTL. The mean register latency
rose from 285.5 to 339.0 ps at SS, and every input budget, which refers
to the register nearest that mean, lost the difference. Without a bound
the tree has 828 buffers in six levels, and the registers on port paths
stay within 24.7 ps of the mean.

The rest of the misses were on inputs. The request clock gate, whose
enable comes from ``cfg_req_valid``, had been sized to ICGx8DC, whose
setup at SS is 73 ps against 42 ps for ICGx5; it now keeps ICGx5
(``clock_gate_masters``). Hold repair had sized the input buffers of the
credit and data inputs into delay cells (``xbar_rx_credit[7]`` reached its
register through an HB2xp67 of 97.6 ps), and these inputs now take the
top's input step: delay cells back to the port buffer, then padding at
the pin where hold needs it. With the frame controls and keep bits also
treated so, the input count missed hold at FF by 7.3 ps, so only the
data buses and credits are. The hold margin after the tree is 5 ps.

2 Results
=========

================================ ============== ============== ==============
Figure                           Earlier RTL    Mended, first  Mended, final
================================ ============== ============== ==============
Clock buffers, levels            815, 8         1,714, 10      828, 6
Mean register latency, SS / FF   285.5 / 173.1  339.0 / 210.4  295.0 / 183.1
Setup WNS at SS (TNS)            +3.6 ps        -36.6 (-74.3)  +5.9 (0)
Hold WNS at FF                   +10.1 ps       +6.5 ps        +5.4 ps
Instances                        81,293         88,873         88,570
Utilization                      60.2%          63.3%          62.9%
SLVT share                       10.1%          8.7%           9.0%
================================ ============== ============== ==============

The routing gate passes all six items, the final netlist is proved
equivalent to the RTL, the four-state run after reset and the scan shift
through all 10 chains (at most 2,049 flops a chain) pass. The layout
check fails on utilization: 62.9% against the specification's 62.0%.
The placed slice alone takes 61.2%; hold buffers add about 1%, some
4,800 of them on scan inputs, from clock skew between chain neighbours.
Ordering the chains along the tree's leaves may recover most of that;
it was not tried. The item stands open in the pending list and in CI's
open list.

The top's levelling of the slice pins aims at the slice's new mean
latency, 295.0 ps at SS (run route-top-15).
