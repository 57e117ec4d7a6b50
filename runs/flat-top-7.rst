=============================================================
Run flat-top-7: flat timing on the layout of run route-top-21
=============================================================

Flat timing across both levels (both netlists, each slice copy with its
own extracted parasitics) on the final layouts of runs route-top-21 and
route-slice-4, in both modes at SS and FF, judged against the flat rows
of ``signoff/pending``. The verdict fails: 292 groups met, 6 open within
their rows and 30 failed.

=========================== ============== ==============
Figure                      flat-top-6     flat-top-7
=========================== ============== ==============
Setup at SS, all            -109.9 ps      -235.9 ps
Hold at SS, all             -80.1 ps       -18.5 ps
Hold at FF, all             n/a            -50.6 ps
Hold at FF, mac_rx_tlast    -22.3 ps       -41.6 ps
Hold at FF, mac_rx_tvalid   -18.5 ps       -31.4 ps
Hold at FF, mac_rx_tdata    -7.1 ps        -31.4 ps
Hold at FF, xbar_tx_tdata   -8.2 ps        -10.7 ps
Hold at FF, xbar_tx_tkeep   -7.4 ps        -21.4 ps
Hold at FF, mac_rx_tkeep    -7.8 ps        -27.8 ps
Hold at FF, mac_rx_tuser    -5.5 ps        -26.5 ps
Hold at FF, cfg_req_wdata   -4.9 ps        -35.0 ps
=========================== ============== ==============

Groups that met hold before and now miss it at FF: ``cfg_req_addr``
(-31.5 ps), ``cfg_req_we`` (-18.3 ps), ``xbar_rx_grant`` (-8.5 ps),
``xbar_rx_credit`` (-8.1 ps) and ``xbar_rx_yield`` (-7.2 ps); at SS
``cfg_rsp_valid`` misses setup by 43.0 ps. The hold misses at FF are
inputs into the slices: this layout has no repair stage, which levels the
slice pins to the slice's register latency and pads the MAC inputs, so
its slice registers are clocked up to 48.3 ps after the top's at FF. The
flat rows of the pending list keep their earlier figures.
