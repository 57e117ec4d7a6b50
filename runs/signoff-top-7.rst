=====================================================================
Run signoff-top-7: the top's LVS, timing, crossings and layout checks
=====================================================================

Sign-off's checks of the top run group by group with ``signoff run
signoff/pe_top.toml --only GROUP -j N --out FOLDER``, each process first
in line for the kernel's memory guard. Sign-off 1.6d. The machine has
47 GB.

1 LVS
=====

- On the final layout of run route-top-12, ``--only lvs -j 4``, beside
  two repair sessions of the flow of about 15 GB: the sign-off process
  grew to 31.2 GB and the kernel killed it after 1,237 s. No verdict.
- On the final layout of run route-top-14, ``--only lvs -j 4``, beside
  sign-off's timing checks of about 5 GB: the sign-off process grew
  from 18 GB to 41.1 GB in its 21st minute, and the kernel killed it
  after 1,261 s. No verdict.

The top's LVS needs more memory than the machine leaves it, so LVS stays
open with a reason that starts with 'tool:'.

2 Timing checks
===============

Layout: the final layout of run route-top-14. ``--only slack,electrical
-j 3``, beside the LVS run above for its first 20 minutes, took 2,988 s.
Its lines, shortened to the figures:

::

    FAIL  electrical   13 of 14 items passed, 2983 s
            fail pending/*: nothing fails under the pending row pe_top:electrical: remove the row
            slew/*: 0 pins over at every corner and mode; worst load_slew639274/A 0.2977 ns at SS (at most 0.32)
            capacitance/*: 0 pins over; worst rebuffer898368/Y 13.23 fF at FF (at most 23.04)
            port_buffers: 0 ports meet logic with no buffer or pad between
    OPEN  slack        29 of 36 items passed, 2986 s
            fail setup/func/SS: -0.090392 ns, u_xbar_tx.g_stream[7].midspan1_beat[68]$_DFF_P_/QN to
                 u_xbar_tx.g_stream[7].west_stored[65]$_DFF_P_/D; 10069 of 91720 endpoints miss, by 183.1 ns in all
            pass setup/func/TT: +0.029978 ns; pass setup/func/FF: +0.091385 ns
            fail hold/func/SS: -0.048755 ns, host7_tx_tkeep[8] to u_xbar_tx.g_stream[7].g_entry[6].stored[29]$_DFF_P_/D;
                 456 of 91662 endpoints miss, by 8.567 ns in all
            fail hold/func/TT: -0.046194 ns, host4_tx_tvalid to u_xbar_tx.g_stream[4].write_pointer[0]$_DFF_P_/D;
                 1060 of 91662 endpoints miss, by 12.33 ns in all
            fail hold/func/FF: -0.050254 ns, host4_tx_tvalid to u_xbar_tx.g_stream[4].in_frame$_DFFE_PP_/D;
                 6707 of 91662 endpoints miss, by 51.25 ns in all
            fail hold/shift/SS, shift/TT, shift/FF: as in func
    figures: period_ns=0.709 setup_slack_ns=-0.090392 hold_slack_ns=-0.050254

The electrical check's only failing item is the pending list's row for
it, which the layout no longer needs: every slew, load and port buffer
item passed, so the row is taken out. Sign-off's setup at SS reads
-90.4 ps against the flow's -90.6 ps, and its hold at FF -50.3 ps
against the flow's -54.8 ps. Setup now meets at TT, where run
signoff-top-5 read -29.8 ps.

3 Crossings, placement and grid
==============================

Layout: the final layout of run route-top-14.

``--only crossings -j 2`` (252 s): the top's configuration listed no
crossing, and 204 stood unlisted, among them the resets into their
synchronisers, the register bridge between ``mgmt_clk`` and ``clk`` and
the scan inputs. The configuration now lists them by scheme: the
bridge's request level, core-side ready and answer state as
synchronisers, its held request and answer as qualified, the resets in
the functional mode, and the scan paths as ``other``. Run again (254 s):

::

    OPEN  crossings    4 of 6 items passed, 254 s
            fail synchroniser/u_reg_bridge.request_level: logic ahead of
                 u_reg_bridge.u_sync_answer.first_stage joins u_reg_bridge.core_state[0],
                 u_reg_bridge.core_state[1] and can glitch
            fail reset/rst_n: rst_n to u_reset_core.root_n: stage 1 of 2 (u_reset_core.root_n)
                 must feed one flip-flop of its own clock and nothing else, and feeds
                 u_reset_core.g_branched.branch_n[0], ...[1], ...[2] and 1 more
            note: listed with a reason, and not verified: other/scan_in

The first is a fault of the RTL: the bridge's answer level is a decode
of the core side's state, not a register, ahead of its synchroniser. The
second takes ``u_reset_core.root_n``, the register after the reset
synchroniser and its test bypass, as a first stage, which feeds the
reset's branch copies; which path makes it a first stage in the
functional mode has not been read yet.

``--only placement,macros,grid,routing,antenna -j 4``: placement passed
(4 of 4 items, 155 s) and grid passed (7 of 7 items, 2,076 s: every
supply net in one piece, each net's connectivity check about 12
minutes), so their pending rows are taken out; antenna is not
applicable, since the kit has no antenna rules. Macros and routing had
not ended when this record was written, 38 minutes into the run.
