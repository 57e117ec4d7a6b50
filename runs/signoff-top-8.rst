==================================================================
Run signoff-top-8: the top's sign-off checks on run route-top-15
==================================================================

Sign-off's checks of the top were run group by group with ``--only`` on
the layout of run route-top-15, beside the slice's whole runs (run
signoff-slice-3), each into a folder of its own.

============================ ======================================== =========
Checks                       Result                                   Time
============================ ======================================== =========
coverage                     pass: 99.8% of lines, 99.1% of branches  174 s
crossings, placement         crossings open on one unlisted crossing  320 s
                             and the scan entry; placement 4 of 4
crossings, again             6 of 6 items pass                        294 s
macros, routing              stopped after 5 minutes (see below)      n/a
slack, electrical            electrical 13 of 13; slack 29 of 36      3,942 s
============================ ======================================== =========

The crossings check passes the two items that failed in run
signoff-top-7. The register bridge's answer level is now a register of
the core clock into its synchronizer, and the core reset pin reaches no
flip-flop but its synchronizer's first stage: the test-mode gate now
follows the reset registers. The first run found one crossing unlisted,
from the bridge's request sample register (``u_reg_bridge.sample_req``,
mgmt_clk), now the last flop of scan chain 99, into ``scan_out[99]``. The
scan entry now names it in place of the register that held that place
before, and the second run passes every item, so the top's crossings row
left the pending list.

The macros and routing checks were tried again, as their 'tool:' rows
ask. Their grid session grew to 17.5 GB within three minutes while the
top's timing checks were running, and the run was stopped to keep the
machine's memory for them; the rows keep their reasons.

The timing checks read, as printed (reasons cut):

::

    PASS  electrical   13 of 13 items passed, 3938 s
    OPEN  slack        29 of 36 items passed, 3942 s
            fail setup/func/SS: -0.10965 ns (at least 0), u_xbar_tx.g_stream[5].midspan1_beat[74]$_DFF_P_/QN
                 to u_xbar_tx.g_stream[5].west_stored[71]$_DFF_P_/D; 9514 of 91831 endpoints miss, by 158.7 ns in all
            fail hold/func/SS: -0.050552 ns (at least 0), host5_rx_tready to u_xbar_rx.g_stream[5].output_valid$_DFF_P_/D;
                 487 of 91773 endpoints miss, by 6.286 ns in all
            fail hold/func/TT: -0.04964 ns; 1267 of 91773 endpoints miss, by 10.74 ns in all
            fail hold/func/FF: -0.046114 ns; 7500 of 91773 endpoints miss, by 58.47 ns in all
            (the same three hold items in shift mode)

Setup is met at TT and FF. Against run signoff-top-7, the worst setup is
19.3 ps worse and its total 24.4 ns smaller, and the worst hold at FF is
4.2 ps better.
