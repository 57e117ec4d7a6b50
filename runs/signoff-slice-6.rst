==================================================================
Run signoff-slice-6: sign-off's timing checks of run route-slice-7
==================================================================

``signoff run signoff/pe_slice.toml --only slack,electrical -j 2
--record`` on the slice of run route-slice-7, beside the top's run
signoff-top-10, in 704 s. Both checks pass: the slew of
``rebuffer7841/Y`` that failed run signoff-slice-5 is mended, and setup
and hold read as in that run. The run wrote its setup and hold slack
into ``runs/signoff.csv``; the other figures there are still those of run
signoff-slice-4. It is a partial run, not a sign-off. Its lines, without
their notes:

::

    PASS  electrical   13 of 13 items passed, 701 s
    PASS  slack        36 of 36 items passed, 702 s
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.709 setup_slack_ns=0.020529 hold_slack_ns=0.00536
    SIGNOFF PARTIAL pe_slice (not signed off): 2 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros
