===============================================================
Run signoff-top-3: the routed top's whole run, alone and serial
===============================================================

The sign-off command was run again on the whole top of run route-top-8
(commit edac8c2), with one core and nothing else on the machine but a
scan shift run of three minutes at its start. The run's own process was
killed by the kernel's memory guard after 88 minutes, so it has no
verdict either.

1 Result
========

The table below gives each check that ended before the kill.

============ ============ =============================================
Check        Verdict      Items
============ ============ =============================================
lock         PASS         2 of 2
size         PASS         2 of 2, slice cells not counted
structure    PASS         7 of 7
design       PASS         14 of 14
antenna      N/A          the kit has no antenna rules
equiv        PASS         6 of 6, compared with scan_en = 0
rtl          PASS         6 of 6, compared with scan_en = 0
coverage     PASS         3 of 3
============ ============ =============================================

The guard killed the run's process at 35.2 GB, while one of its own
proofs of the mutant runs held 36 GB; an earlier proof had been killed
at 41 GB. The checks of placement, power, parasitics and routing had
started and not ended.

2 Diagnosis
===========

With one core the run still holds its own process and one proof at
once, and the two exceed the machine's 47 GB. The top has 86,239
synthesized cells, under the 110,000 at which the command is said to
fit this machine, but its layout has 272,000 instances and 4.0 million
with fill. No setting of the run that the configuration offers lowers
its memory, so the checks that no run has reached stand open with the
reason that the command cannot run whole on this design here.

3 Next
======

Try the whole run again on a machine with more memory, or once the top
has fewer repair buffers; until then the flow's own figures stand in:
the router's count, the flow's extraction and timing reports, flat
timing, scan shift, the floorplan check and the routing gate.
