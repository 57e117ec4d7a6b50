================================================
Run ci-1: a clean clone through CI at 12 threads
================================================

The project's CI had not ended within its three hours on the earlier
order of checks. There, the layout shared two job slots with the other
checks, the early sign-off and the floorplan checks waited for the final
layout although they read the placement, and a layout stage that became
ready could wait for a slot behind a check of up to an hour. CI now runs
the layout in a make call of its own, the other checks four at a time at
a lower priority, each check of a layout from the stage that it reads,
and the partial sign-off runs at three cores in folders of their own.

A clean clone of commit 13c4446, with an empty HOME and the lock beside
it, ran ``.ci/run`` (``make ci THREADS=12``) in 10,692 s: 24 checks
passed, none failed, and the slice's layout check was open as listed.
The last lines, as printed:

::

    ci: ci-pe_top-final passed at 10272 s
    ci: ci-pe_top-route-gate passed at 10279 s
    ci: ci-pe_top-xcheck-netlist passed at 10283 s
    ci: ci-check-pins passed at 10292 s
    ci: ci-pe_top-equiv passed at 10323 s
    ci: ci-equiv-case passed at 10658 s
    ci: ci-pe_top-check-layout passed at 10692 s
    ci time: 10692 s
    open: 1, listed in .ci/open
    24 passed, 0 failed

Its top's stages took, against the same stages at eight threads in run
route-top-15:

============== ============ ==============
Stage          ci-1         route-top-15
============== ============ ==============
4_place        256 s        244 s
5_cts          827 s        871 s
6_route        2,395 s      2,618 s
6_eco          5,390 s      3,929 s
6_final        601 s        534 s
6_final_gds    115 s        85 s
============== ============ ==============

The repair stage ran 1,461 s longer than in run route-top-15. Its router
calls took about the same time (992 s for the first, against 997 s); the
rest went to the extractions and reports while a sign-off mutant run of
the top bench, started beside CI for run mutants-top-1, held up to 38 GB
of the machine's 47 GB and was stopped in its proof step. The slice's
stages took about twice their time beside the other checks at the start,
so every check but the layout now waits for the slice's final layout.
Without these two delays the run would have taken about 8,950 s.

The final DEF and netlist of both levels equal those of runs
route-slice-3 and route-top-15 byte for byte (date lines left out), as
do the top's placed, clock tree and routed DEFs, so the layout at 12
threads is the recorded one (see also run threads-1).
