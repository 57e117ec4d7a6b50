=====================================================================
Run signoff-top-7: the top's LVS alone, and the timing checks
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
