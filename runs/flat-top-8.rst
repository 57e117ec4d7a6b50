==============================================================
Run flat-top-8: flat timing on the top of the present RTL
==============================================================

``make flat-timing`` at twelve threads timed the final top of run
route-top-22 with each slice copy's final netlist and parasitics from run
route-slice-7, in both modes at SS and FF. The verdict fails: 281 items
met, 8 open within their pending rows, 39 failed. A first run on the
slice of run route-slice-6 read the same to within 0.4 ps.

=========================== ============== ==============
Figure                      flat-top-7     flat-top-8
=========================== ============== ==============
Setup at SS, all            -235.9 ps      -292.1 ps
Hold at SS, all             -18.5 ps       -25.3 ps
Hold at FF, all             -50.6 ps       -59.8 ps
Setup at FF, all            n/a            +27.2 ps
Setup in shift mode, SS     n/a            +1,258.8 ps
=========================== ============== ==============

Hold of the slice pin groups at FF, functional mode,
where they miss:

=================== ========= ==================================
Group               Hold, ps  Pending row
=================== ========= ==================================
cfg_req_wdata       -59.8     -4.9
mac_tx_tready       -56.9     -6.5 (and -25.3 at SS)
cfg_req_addr        -55.6     none
xbar_tx_tkeep       -48.7     none
mac_rx_tlast        -44.4     -18.5 (-4.1 at SS, within it)
mac_rx_tdata        -43.5     -4.6
mac_rx_tvalid       -41.9     -14.7 (-6.6 at SS, within it)
rst_n               -41.3     none
mac_rx_tkeep        -39.5     none
mac_rx_tuser        -39.4     none
xbar_rx_credit      -29.7     none
cfg_req_valid       -29.1     none
xbar_rx_yield       -27.9     none
xbar_rx_grant       -20.8     none
cfg_req_we          -16.3     none
xbar_tx_tuser       -12.7     none
xbar_tx_tdata       -8.8      none
xbar_tx_tlast       -4.3      none
=================== ========= ==================================

The slice inputs miss hold at FF because the top's repair stage, whose
first round levels the slice pins and pads the MAC and host inputs, is
left out (run route-top-21), and because the top's route was not
repaired for hold at all. Setup misses on the top's own paths, -292.1
ps in all, against the pending row's -90.6 ps.
