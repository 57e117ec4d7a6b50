==================================================================
Run signoff-top-8: the top's sign-off checks on run route-top-15
==================================================================

Sign-off's checks of the top were run group by group with ``--only`` on
the layout of run route-top-15, beside the slice's whole runs (run
signoff-slice-3), each into a folder of its own.

============================ ======================================== =========
Checks                       Result                                   Time
============================ ======================================== =========
coverage                     pass: 99.8% of lines, 99.1% of branches  174 s
crossings, placement         crossings open on one unlisted crossing  320 s
                             and the scan entry; placement 4 of 4
crossings, again             6 of 6 items pass                        294 s
macros, routing              stopped after 5 minutes (see below)      n/a
slack, electrical            not ended when this record was written   n/a
============================ ======================================== =========

The crossings check passes the two items that failed in run
signoff-top-7. The register bridge's answer level is now a register of
the core clock into its synchronizer, and the core reset pin reaches no
flip-flop but its synchronizer's first stage: the test-mode gate now
follows the reset registers. The first run found one crossing unlisted,
from the bridge's request sample register (``u_reg_bridge.sample_req``,
mgmt_clk), now the last flop of scan chain 99, into ``scan_out[99]``. The
scan entry now names it in place of the register that held that place
before, and the second run passes every item, so the top's crossings row
left the pending list.

The macros and routing checks were tried again, as their 'tool:' rows
ask. Their grid session grew to 17.5 GB within three minutes while the
top's timing checks were running, and the run was stopped to keep the
machine's memory for them; the rows keep their reasons.
