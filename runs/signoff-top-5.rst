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

- ``--only slack,electrical -j 3``: started at 09:37 on this layout; it
  had not ended when this record was first written.
