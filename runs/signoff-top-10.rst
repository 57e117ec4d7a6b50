====================================================================
Run signoff-top-10: sign-off's timing checks of run route-top-22
====================================================================

``signoff run signoff/pe_top.toml --only slack,electrical -j 3`` on the
top of run route-top-22 with the slice of run route-slice-7, beside the
slice's run signoff-slice-6, in 3,814 s. It ended in SIGNOFF FAIL.

- slack, open under the pending row ``pe_top:slack`` but past its
  figures: setup -291.2 ps at SS (9,699 ends miss, 305.8 ns in all, the
  worst the transmit mid-span hop of stream 7), hold -90.5 ps at FF
  (6,445 ends, 91.6 ns), -46.8 ps at SS and -76.7 ps at TT, the worst
  ``mac5_tx_tready`` into slice 5. Before the last mends (run
  signoff-top-7) these read -90.4 and -50.3 ps.
- electrical, failed: 44 pins over the slew limit at SS, 26 at TT and 18
  at FF, the worst ``rebuffer737968/A`` at 448.8 ps against 320 ps. Before
  the last mends none was over (run signoff-top-7), since the repair
  stage's second round repaired slew; that stage's repair is left out.

Its lines, without their notes, shortened to the figures:

::

    FAIL  electrical   7 of 13 items passed, 3806 s
            fail slew/func/SS: 44 pins over; worst rebuffer737968/A 0.4488 ns (at most 0.32), rebuffer759062/A 0.436 ns (at most 0.32)
            fail slew/func/TT: 26 pins over; worst rebuffer737968/A 0.4252 ns (at most 0.32), rebuffer759062/A 0.3969 ns (at most 0.32)
            fail slew/func/FF: 18 pins over; worst rebuffer737968/A 0.4153 ns (at most 0.32), rebuffer759062/A 0.3781 ns (at most 0.32)
            fail slew/shift/SS: 44 pins over; worst rebuffer737968/A 0.4488 ns (at most 0.32), rebuffer759062/A 0.436 ns (at most 0.32)
            fail slew/shift/TT: 26 pins over; worst rebuffer737968/A 0.4252 ns (at most 0.32), rebuffer759062/A 0.3969 ns (at most 0.32)
            fail slew/shift/FF: 18 pins over; worst rebuffer737968/A 0.4153 ns (at most 0.32), rebuffer759062/A 0.3781 ns (at most 0.32)
    OPEN  slack        28 of 36 items passed, 3811 s
            fail setup/func/SS: -0.29116 ns (at least 0), u_xbar_tx.g_stream[7].midspan1_beat[24]$_DFF_P_/QN to u_xbar_tx.g_stream[7].east_stored[21]$_DFF_P_/D; 9699 of 91896 endpoints miss, by 
            fail hold/func/SS: -0.046814 ns (at least 0), mac5_tx_tready to u_slice_5/mac_tx_tready; 147 of 91839 endpoints miss, by 0.884 ns in all
            fail setup/func/TT: -0.095138 ns (at least 0), u_xbar_tx.g_stream[7].midspan1_beat[24]$_DFF_P_/QN to u_xbar_tx.g_stream[7].east_stored[21]$_DFF_P_/D; 5 of 91896 endpoints miss, by 0.
            fail hold/func/TT: -0.076702 ns (at least 0), mac5_tx_tready to u_slice_5/mac_tx_tready; 1718 of 91839 endpoints miss, by 23.18 ns in all
            fail hold/func/FF: -0.090466 ns (at least 0), mac5_tx_tready to u_slice_5/mac_tx_tready; 6445 of 91839 endpoints miss, by 91.6 ns in all
            fail hold/shift/SS: -0.046814 ns (at least 0), mac5_tx_tready to u_slice_5/mac_tx_tready; 147 of 91839 endpoints miss, by 0.884 ns in all
            fail hold/shift/TT: -0.076702 ns (at least 0), mac5_tx_tready to u_slice_5/mac_tx_tready; 1718 of 91839 endpoints miss, by 23.18 ns in all
            fail hold/shift/FF: -0.090466 ns (at least 0), mac5_tx_tready to u_slice_5/mac_tx_tready; 6445 of 91839 endpoints miss, by 91.6 ns in all
    figures: period_ns=0.709 setup_slack_ns=-0.29116 hold_slack_ns=-0.090466
    SIGNOFF FAIL pe_top (not signed off): 0 passed; failed: electrical; open: slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, pla
