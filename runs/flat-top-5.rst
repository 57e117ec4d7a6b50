==========================================================
Run flat-top-5: flat timing on the top of run route-top-14
==========================================================

The flat timing script (``make flat-timing``) timed the final top of run
route-top-14 with each slice copy's final netlist and its parasitics, in
both modes at SS and FF, with eight threads. The slice is the same as in
run flat-top-4.

1 Result
========

Worst slack of each run, setup / hold in ps:

========== ================ ================
Run        flat-top-4       flat-top-5
========== ================ ================
func SS    -174.5 / -79.0   -90.6 / -70.0
func FF    +44.3 / -49.8    +77.8 / -43.2
shift SS   +1,412.5 / -79.0 +1,435.5 / -70.0
shift FF   +2,545.2 / -49.8 +2,543.9 / -43.2
========== ================ ================

The slack of each slice pin group is in the integration notes, section
4. Every crossbar group now meets setup and hold, the transmit keep too
(+4.7 ps hold at FF, against -1.3 ps). The MAC outputs miss setup at SS
by up to 3.9 ps, the MAC receive data, valid and ready by 1.0, 2.6 and
2.9 ps; the MAC inputs miss hold at FF by 0.9 to 18.5 ps (mac_rx_tlast
the worst, against 23.8 ps), and the configuration request's data and
address by 9.8 and 3.4 ps. rst_n now meets hold (+5.4 ps at FF).

2 Diagnosis
===========

The worst setup is the top's own transmit mid-span hop, as in the top's
timing. The worst hold lies at the host inputs, and reads worse here at
SS (-70.0 ps) and better at FF (-43.2 ps) than in the top's own timing
(-52.3 and -54.8 ps), since flat timing counts the slices' registers
among the sinks of the port budgets' mean. The MAC inputs' padding is
still judged against the slice's FF view, and flat timing still finds
them short; which of the two models moves them has not been found.
