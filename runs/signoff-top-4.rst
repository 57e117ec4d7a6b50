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

The timing group took 85 minutes with two cores. The first run of DRC
and LVS was lost after 19 minutes: its own process had grown to 24 GB
while the CI run's layout and a timing session held 17 GB, and the
kernel's memory guard took it.

2 Diagnosis
===========

Sign-off times each corner in a session of its own, so it picks the
reference register of the port budgets at each corner apart, where the
flow picks one register for both corners. Its setup miss at SS is 23 ps
smaller than the flow's, on the same mid-span hop. Its hold at FF is led
by the MAC receive inputs, timed against the slice's timing view, and
the host inputs follow at SS. The sign-off process grows on the layout
checks themselves, not only on the power workload, so the limit on a
whole run is the layout's size.

3 Next
======

Run DRC, LVS, power and IR the same way, each alone, and record their
verdicts; the pending rows then give their figures instead of the
memory limit.
