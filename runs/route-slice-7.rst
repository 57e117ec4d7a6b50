=======================================================
Run route-slice-7: slew repaired on the extracted wires
=======================================================

The slice of run route-slice-6 with one change of its settings (commit
e1a2841): the second repair round on extracted wires repairs slew first.
In run route-slice-6 the area recovery on the global routes had taken
``rebuffer7841`` from INVx8 to INVx4, and its output read 389 ps of slew
at SS against the SDC's 320 ps, in the flow's final report and in
sign-off (run signoff-slice-5). Twelve threads, from synthesis.

The round found that one pin and resized its driver (to INVx4 SLVT), and
the final report lists no pin over a limit. The other figures are those
of run route-slice-6 to the tenth: 80,316 instances, 13,174.6 um2 of
cells, 62.04% of the core, setup +20.3 ps at SS, hold +5.0 ps at FF,
SLVT 7.4%. The LEF is the same; the timing views moved by at most
1.1 ps at SS and 0.5 ps at FF.

The routing gate (6 passed), the equivalence proof of the final netlist
(EQUIVALENT), the four-state run of the final netlist and the scan shift
through all 10 chains pass; the layout check fails on utilization only
(62.04% against 62.0%). Sign-off's timing checks of this layout are run
signoff-slice-6. This is the slice of record; the top of run
route-top-22 was laid out on the views of run route-slice-6.
