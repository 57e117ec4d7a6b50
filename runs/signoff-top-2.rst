===========================================================
Run signoff-top-2: a whole sign-off run of the routed top
===========================================================

The sign-off command was run on the whole top of run route-top-8 (the
build of commit edac8c2, whose final DEF equals CI's byte for byte),
with three cores, while CI ran beside it. The run's own process was
killed by the kernel's memory guard after 32 minutes, so it has no
verdict.

1 Result
========

The table below gives each check that ended before the kill.

============ ============ =================================================
Check        Verdict      Items
============ ============ =================================================
lock         PASS         2 of 2
size         PASS         2 of 2, slice cells not counted
design       PASS         14 of 14
bench        PASS         14 of 14
structure    FAIL         7 of 8; only the stale pending row failed
antenna      FAIL         0 of 1; only the stale pending row failed
equiv        FAIL         6 of 7; only the stale pending row failed
rtl          FAIL         6 of 7; only the stale pending row failed
============ ============ =================================================

Each of the four failures reads, for its own check::

    fail pending/*: nothing fails under the pending row pe_top:equiv:
    remove the row

so the top's final netlist now passes the structure, equivalence and RTL
checks, and the routed layout the antenna check (the kit has no antenna
rules). The four rows were taken out of the pending list.

The run's process reached 34.7 GB while a static drop analysis of the
top took another 26 GB, and the guard killed the larger. Its placement
survey alone was 400 MB of text for 4.04 million instances. The memory
guard also killed two proofs of the mutant runs, which sign-off notes
and does not fail.

2 Diagnosis
===========

With the decap fill the layout sessions fit (3 to 26 GB each), but the
run's own process still grows with the instance count and the grid. A
whole run of the top can fit only alone on the machine and with one
core, so that no session runs beside the drop analysis.

3 Next
======

A whole run with one core on an otherwise idle machine (run
signoff-top-3).
