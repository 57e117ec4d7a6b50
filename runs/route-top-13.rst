=====================================================================
Run route-top-13: slew repair ahead of every round, stopped
=====================================================================

The repair stage was run again from the route of run route-top-11 with
three rounds, and a slew repair (``repair_design``, 20% margin) at the
start of every round, since run route-top-12 ended with 6 pins over the
SDC's 320 ps. Eight threads.

The slew repair put 275 buffers on 270 nets and resized 123 cells, and
the setup repair then took another course than in run route-top-12: it
resized 880 cells and put in no buffers (run route-top-12: 25,647
buffers and 33,017 resized cells), and ended its first round at
-111.5 ps on its estimates, with 8,682 ends missing. The input step
made 530 delay cells plain buffers again, took 3,919 hold buffers out and
put in 3,639 delay cells. The router took 191,141 nets afresh and still
had 2,871 violations after 13 of its 15 passes, where the first call of
run route-top-12 had ended with 21. The run was stopped there, 43
minutes into its route, since the two further calls would not have
brought it under the 1,000 violations that a later round needs.

The flow keeps the slew repair to the last round (run route-top-14).
