==========================================================
Run flat-top-3: flat timing on the top of run route-top-10
==========================================================

The flat timing script (``make flat-timing``) timed the final top of run
route-top-10 with each slice copy's final netlist and its extracted
parasitics, in both modes at SS and FF, with eight threads.

1 Result
========

The table below gives the worst slack of each run, setup / hold in ps.

========== ================ ================
Run        flat-top-2       flat-top-3
========== ================ ================
func SS    -189.2 / -57.6   -198.4 / -41.4
func FF    +48.7 / -35.5    +22.5 / -29.8
shift SS   +1,517.4 / -57.6 +1,434.2 / -41.4
shift FF   +2,672.8 / -35.5 +2,581.6 / -29.8
========== ================ ================

The slack of each slice pin group is in the integration notes, section
4. The transmit data into the slices now meet setup (+87.8 ps), and the
MAC inputs meet hold at FF (+5.3 ps and more). Three MAC inputs miss
setup at SS: mac_rx_tvalid by 50.4 ps, mac_rx_tlast by 43.5 ps and
mac_tx_tready by 21.6 ps. The configuration request's address and data
miss hold at FF by 2.6 and 11.5 ps, and rst_n by 2.5 ps.

2 Diagnosis
===========

The worst slack of the whole design is the top's own: the transmit
mid-span hop on setup and the host inputs on hold, as in run
route-top-10. The MAC input misses come from hold cells that the top's
repairs put on those inputs, judged against the slice's timing view:
mac5_rx_tvalid carries an HB1xp67 from the repair after the tree and an
HB4xp67 of 107 ps at SS from the repair on extracted wires, ahead of the
slice's own two hold cells, and slice 5's input register is clocked
about 15 ps before the budget's reference register (-29.7 ps on that
pin alone).

3 Next
======

No slice budget is changed, since each miss lies in the top. The top's
hold repair must leave the MAC inputs to the slice's own hold cells, or
count them, and its slice pins must be levelled to the register mean on
extracted wires after the ECO route.
