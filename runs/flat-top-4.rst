==========================================================
Run flat-top-4: flat timing on the top of run route-top-11
==========================================================

The flat timing script (``make flat-timing``) timed the final top of run
route-top-11 with each slice copy's final netlist and its parasitics, in
both modes at SS and FF, with eight threads. Both levels' parasitics now
come from OpenROAD's extraction with each via's resistance.

1 Result
========

Worst slack of each run, setup / hold in ps:

========== ================ ================
Run        flat-top-3       flat-top-4
========== ================ ================
func SS    -198.4 / -41.4   -174.5 / -79.0
func FF    +22.5 / -29.8    +44.3 / -49.8
shift SS   +1,434.2 / -41.4 +1,412.5 / -79.0
shift FF   +2,581.6 / -29.8 +2,545.2 / -49.8
========== ================ ================

The slack of each slice pin group is in the integration notes, section
4. Every crossbar group meets setup and hold but the transmit keep
(-1.3 ps hold at FF). The MAC outputs miss setup at SS by up to 4.5 ps
and the MAC receive data by 1.3 ps; the MAC inputs miss hold at FF by
7.0 to 23.8 ps (mac_rx_tlast the worst), and the configuration request's
data and address by 10.0 and 3.3 ps, rst_n by 0.7 ps.

2 Diagnosis
===========

The worst slack of the whole design is the top's own: the transmit
mid-span hop on setup, and the host inputs on hold (host4_tx_tvalid to
u_xbar_tx.g_stream[4].in_frame, -49.8 ps at FF), as in run
route-top-11. Flat timing counts the slices' registers among the sinks
of the port budgets' mean, which sits later than the top's own at FF,
where the slice registers are clocked 23 to 44 ps after the top's: so
the hold figures of the host inputs differ from the top's own. The MAC
inputs met hold in the top's own timing against the slice's FF view
after their padding, and miss by up to 23.8 ps here. The two timings
differ in the slice's model (its FF view against its netlist) and in
the budgets' mean; this run does not tell which moves these pins.

3 Next
======

Compare the slice's FF view with its netlist at the MAC input pins, and
pad those inputs against the flat figure or a view written with that
margin.
