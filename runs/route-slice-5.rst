=========================================================
Run route-slice-5: the slice of the crowded receive grant
=========================================================

The slice was laid out again from the RTL of run mend-3 (commit 6b08873)
at eight threads, with the flow of run route-slice-4 and one change. Its
first try ended at -5.3 ps of setup at SS on one transmit input,
``xbar_tx_tuser[1]`` into ``u_tx_input.input_user[1]``: a hold buffer,
the input buffer and an HB1xp67 delay cell of 100 ps at SS, left by the
input padding that comes after the setup repair of the repair stage. The
repair stage now takes two rounds on extracted wires, and the second
round repairs setup on the padded layout. Listing ``xbar_tx_tuser`` among
the padded inputs instead also closed it (+5.6 ps) but was not kept, since
the second round serves any input. Figures are the flow's final reports.

================================ ============== ============== ==============
Figure                           route-slice-4  first try      route-slice-5
================================ ============== ============== ==============
Synthesized cells                66,773         67,010         67,010
Hold buffers on global routes    2,337          2,200          2,200
Setup WNS at SS                  +5.3 ps        -5.3 ps        +5.5 ps
Hold WNS at FF                   +3.4 ps        +5.5 ps        +5.5 ps
Mean register latency, SS / FF   299.1 / 181.8  n/a            296.7 / 187.6
Instances                        83,007         82,800         82,800
Utilization                      62.4%          62.4%          62.4%
SLVT share                       12.9%          9.3%           9.3%
================================ ============== ============== ==============

The routing gate, the equivalence proof of the final netlist and the
four-state run of the netlist pass. The layout check fails on
utilization, 62.4% against the specification's 62.0%, as in run
route-slice-4; the clock tree stage ends at 62.0%, and the hold repair on
the global routes adds the rest. The sign-off's input checks of the
slice (design, bench and mutants) pass on this RTL; no whole sign-off run
was made of this layout, and the top was not laid out again on its views.

The sign-off's input checks of the slice, on commit 9aab6d9 (``signoff
run signoff/pe_slice.toml -j 2 --only lock,design,bench,mutants``), read:

::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 1313 s

The lock compare was not applicable in that run's folder.
