==================================================================
Run signoff-top-1: a first whole sign-off run of the top, stopped
==================================================================

The sign-off command was run on the whole top of commit 123ea43, as CI
builds it (run route-top-7), with four cores. It was stopped after 80
minutes, in its timing checks, because its layout sessions had run the
machine out of memory and a layout run beside it had stalled. It is no
sign-off, but it showed two faults that every later run would have met.

1 Result
========

The table below gives each check that ended before the stop.

============ ============ =================================================
Check        Verdict      Cause
============ ============ =================================================
lock         PASS         2 of 2
size         PASS         2 of 2, slice cells not counted
design       PASS         14 of 14
coverage     PASS         3 of 3
bench        PASS         14 of 14
mutants      PASS         2 of 2; survivors not tried, the prover ran out of memory
rtl          failed       the netlist reader refused the final netlist
structure    failed       the same
equiv        failed       the same
crossings    failed       the same
gatesim      failed       10 of 11, the final netlist's build as above
placement    failed       its session was killed for memory
macros       failed       the same session
grid         failed       the same session
antenna      failed       the same session
ir           failed       the same session
drc          failed       the routing session, killed for memory
lvs          failed       the same
routing      failed       the same
============ ============ =================================================

The netlist reader stopped at the first trunk buffer::

    ERROR: Cannot add cell `\clock_trunk_delay_0' because a signal with
    the same name was already created

Each session that loaded the final layout took 31 to 36 GB, and four of
them were killed by the kernel's memory guard. The final DEF is 2.5 GB,
and 21.8 million of its 22.1 million instances are fill cells of one
and two sites.

2 Diagnosis
===========

The trunk script named each buffer's output net after the buffer, 1,078
pairs in all, which the layout database allows and a Verilog reader does
not. The fill count follows from the top's core, which is 94% empty.

3 Fix
=====

The trunk's nets now take the buffer's name with ``_out``. The final
stage fills the open field with decap cells of up to 22 sites, at least
a micron from any cell, and plain fill beside the cells; on the layout of
run route-top-7 that gave 3.8 million instances in place of 22.1
million, and a DEF of 0.9 GB. Both are in run route-top-8. A whole run of the top is made
alone on the machine.
