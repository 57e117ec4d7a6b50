====================================================================
Run signoff-top-5: DRC and LVS with fill near cells, timing checks
====================================================================

Sign-off's checks of the top, run group by group with ``signoff run
signoff/pe_top.toml --only GROUP -j N --out FOLDER``, each in a folder
of its own, the run's processes first in line for the kernel's memory
guard. The machine has 47 GB.

1 DRC and LVS with fill near cells
==================================

Layout: the final layout of run route-top-10 refilled by the final stage
of commit f31f61a, which fills only near cells (820,210 fill cells and
1,104,668 instances in all, against 3,859,763 and 4,144,221; a DEF of
625 MB against 899 MB). The routing and the cells are run route-top-10's.

- ``--only drc,lvs -j 2``, alone but for a final stage of the flow of
  about 4 GB: sign-off's process read the layout's shapes (a table of
  186 MB, against 425 MB in run signoff-top-4) at up to 30.7 GB, and
  wrote its 444 DRC windows at 07:40 to 07:48. From 07:50 it grew from
  19.6 to 42.2 GB in 90 seconds, and the kernel killed it (exit 137,
  after 2,176 s). The run gave no verdict. Which check grew is not known.
- ``--only drc -j 2``: stopped after ten minutes, still reading the
  shapes at 20 GB, to make room for the slice's whole run (run
  signoff-slice-2). No verdict.

The fill now costs a quarter of the shape table, but the process still
outgrows the machine after its windows, so DRC, LVS and the checks that
only a whole run reaches stay open with a reason that starts with
'tool:'.

2 Timing checks
===============

Layout: the final layout of run route-top-11.

- ``--only slack,electrical -j 3``, started at 09:37: killed by the
  kernel after 1,708 s, when a CI run's mutant proofs (two of 17 GB and
  a simulation of 8 GB) filled the memory; the kernel also killed one of
  those proofs, which the mutants check reports as a proof not tried.
  No verdict.
- ``--only slack,electrical -j 2``, started at 10:22, once the CI run's
  mutant checks had ended, took 4,740 s and ends SIGNOFF PARTIAL, both
  checks open. Its lines, shortened to the figures:

::

    OPEN  electrical   7 of 13 items passed, 4734 s
            fail slew/func/SS: 5 pins over; worst rebuffer717653/A 0.3857 ns (at most 0.32), rebuffer717614/A 0.3471 ns
            fail slew/func/TT: 2 pins over; worst rebuffer717653/A 0.3565 ns (at most 0.32), load_slew651132/A 0.3262 ns
            fail slew/func/FF: 1 pins over; worst rebuffer717653/A 0.3417 ns (at most 0.32)
            fail slew/shift/SS, shift/TT, shift/FF: as in func
    OPEN  slack        28 of 36 items passed, 4740 s
            fail setup/func/SS: -0.17418 ns, u_xbar_tx.g_stream[1].midspan1_beat[24]$_DFF_P_/QN to
                 u_xbar_tx.g_stream[1].east_stored[21]$_DFF_P_/D; 9998 of 91720 endpoints miss, by 244 ns in all
            fail hold/func/SS: -0.060304 ns, host1_tx_tkeep[8] to u_xbar_tx.g_stream[1].g_entry[4].stored[29]$_DFF_P_/D;
                 626 of 91662 endpoints miss, by 11.16 ns in all
            fail setup/func/TT: -0.029824 ns, u_xbar_tx.g_stream[7].midspan1_beat[97]$_DFF_P_/QN to
                 u_xbar_tx.g_stream[7].west_stored[94]$_DFF_P_/D; 1 of 91720 endpoints miss
            fail hold/func/TT: -0.058562 ns, host4_tx_tvalid to u_xbar_tx.g_stream[4].write_pointer[0]$_DFF_P_/D;
                 1858 of 91662 endpoints miss, by 19.04 ns in all
            fail hold/func/FF: -0.058845 ns, host4_tx_tvalid to u_xbar_tx.g_stream[4].in_frame$_DFFE_PP_/D;
                 6791 of 91662 endpoints miss, by 72.41 ns in all
            fail hold/shift/SS, shift/TT, shift/FF: as in func
    figures: period_ns=0.709 setup_slack_ns=-0.17418 hold_slack_ns=-0.060304
    SIGNOFF PARTIAL pe_top (not signed off): 0 passed; open: slack, electrical

3 Diagnosis
===========

With the vias extracted in the flow as sign-off extracts them, the two
now agree: setup at SS -174.2 ps here against the flow's -174.5 ps, hold
at FF -58.8 ps against -62.5 ps, and the same slew pins. The MAC inputs,
which led the hold misses at FF in run signoff-top-4 (-59.8 ps), no
longer appear among them: the worst hold at every corner is at the host
inputs that also feed the transmit FIFO's enables. Setup misses stay on
the transmit mid-span hops.
