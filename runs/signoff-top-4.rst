============================================================
Run signoff-top-4: the top's sign-off checks, group by group
============================================================

Since no whole run of the top has ended, the sign-off command was run on
the final layout of run route-top-10 (commit 7fb2f87) a group of checks
at a time, each with ``--only`` and a folder of its own, so that every
check that can run gives its own verdict and figure. These runs are no
sign-off. They ran beside the CI run of the same commit. The power check
now reads the workload's rate phases only (4,700 to 5,300 ns).

1 Result
========

The table below gives each check that ended.

============ ========= ===================================================
Check        Verdict   Items
============ ========= ===================================================
corners      PASS      11 of 11
parasitics   PASS      3 of 3
sdc          PASS      21 of 21
constrained  PASS      19 of 19
exceptions   PASS      3 of 3
slack        OPEN      28 of 36; setup -175.0 ps at SS, hold -59.8 ps at FF
electrical   OPEN      11 of 13; slew 9 pins over 320 ps at SS, worst 333.7
============ ========= ===================================================

Slack and electrical read OPEN, because the pending list names them.
Their worst lines:

::

    fail setup/func/SS: -0.17497 ns (at least 0), u_xbar_tx.g_stream[0].midspan1_beat[131]$_DFF_P_/QN
         to u_xbar_tx.g_stream[0].east_stored[128]$_DFF_P_/D; 8945 of 91720 endpoints miss, by 155.6 ns in all
    fail hold/func/FF: -0.059801 ns (at least 0), mac5_rx_tdata[29] to u_slice_5/mac_rx_tdata[29];
         5704 of 91662 endpoints miss, by 79.24 ns in all
    fail hold/func/SS: -0.046848 ns (at least 0), host2_rx_tready to u_xbar_rx.g_stream[2].output_valid$_DFF_P_/D
    fail slew/func/SS: 9 pins over; worst rebuffer791887/A 0.3337 ns (at most 0.32)

The timing group's clocks check had not ended after 2 hours with two
cores, its last session 40 minutes into one corner, when the landing
stopped it; it has no verdict. The DRC and LVS group was run twice and
never reached the decks. Before them the run reads every wire, via, pin
and fill shape of the layout (a table of 425 MB), and its own process
grew on that table: the first attempt was killed at 24 GB beside the
CI run and a timing session, and the second at 39.3 GB after 26
minutes, with only 7 GB of other work on the machine.

2 Diagnosis
===========

Sign-off times each corner in a session of its own, so it picks the
reference register of the port budgets at each corner apart, where the
flow picks one register for both corners. Its setup miss at SS is 23 ps
smaller than the flow's, on the same mid-span hop. Its hold at FF is led
by the MAC receive inputs, timed against the slice's timing view, and
the host inputs follow at SS. The sign-off process grows on the layout's
shapes, not only on the power workload, and past 39 GB on this top's
4.1 million instances, 3.9 million of them fill, so no run that reads
the shapes (routing, DRC, LVS, and a whole run) fits the machine's 47 GB
with this layout.

3 Next
======

Cut the fill that the shape table carries (the open field and its
gaps), then run DRC, LVS, power and IR group by group again, each alone.
