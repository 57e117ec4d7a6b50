=================================================
Run mutants-top-1: the top bench on its survivors
=================================================

Sign-off's mutant check of the top had left nine mutants alive (the
sign-off inputs of commit ef307bf). Each was read against the RTL, and
where it can change the pins with ``scan_en`` and ``test_mode`` at 0, the
top bench got a sharper check. Each new check was seen to fail on a copy
of the RTL with the mutant made by hand and to pass on the design, with
the same seed.

========= ========================================== =====================================
Survivor  Change                                     Now
========= ========================================== =====================================
7         scheduler's stream on a wrap-round pick    caught by the queues test (55 of the
                                                     56 list positions; the last list's
                                                     pick never wraps round)
16        bridge's local error term in read data     not visible: with it set, the read
                                                     data is 0 either way
22        link memory enable in scan                 not visible: scan only
25        receive commit's channel load, one bit     caught by the errors test
91        a moved list's walk report held            caught by the table move test
93        second-cell take held in the buffer        not visible: only values that a later
          manager                                    beat overwrites, or of dropped frames
96        a cell bank's enable held                  not visible: extra reads cost power
98        dequeue's follow count                     not visible: differs only with no
                                                     walk under way
102       a moved list's head match                  caught by the table move test
========= ========================================== =====================================

The bench's runs then took 88 s in the sign-off simulator (as before),
and the mutant check on commit 7beb1e5 (``signoff run signoff/pe_top.toml
-j 3 --only lock,design,bench,mutants``, 4,185 s) caught 28 of 30 and 17
of 20, against 26 and 15. The five survivors left are 16, 22, 93, 96 and
98, each argued above to be invisible at the pins. They were not proved
equivalent: the check's own proof steps were stopped at 30 GB, one by the
check's memory guard and one by hand while CI ran beside it (run ci-1).

The errors test's check of survivor 25 is tuned: its frame lengths put
the last stored frame of port 7 on a cell whose index is 2 modulo 8 under
the buffer manager's present allocation, and a change in allocation can
move it off that cell without the test failing.
