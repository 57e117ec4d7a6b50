=======================================
Run place-top-1: first placed top level
=======================================

The top was synthesized at full size with a port-only stand-in of the
slice as a black box, floorplanned on a 1,842.912 x 460.08 um die, and
placed with design repair only. Setup missed by 600 ps at SS.

1 Worst paths
=============

The worst endpoints by group are listed below, from the placement's
timing report.

=================================================== ========= ============================================
Endpoint group                                      Slack     Cause
=================================================== ========= ============================================
u_xbar_tx.g_stream[*].back_result_granted           -599.6    Two hops of 870 to 905 um on one register
u_xbar_tx.g_column[*].column_data, column_user      -530.1    Arbitration, select fan-out and a 128-bit mux
                                                              in one stage with a 340 um hop
u_xbar_rx.g_stream[*].credit_out                    -439.2    Level plus outstanding adder after the grant
u_xbar_rx.g_stream[*].g_entry                       -416.8    Tenant write mux and host tready in one stage
u_reset_core.root_n, reset_n[*]                     -363.6    One reset register drives the whole row
=================================================== ========= ============================================

2 Fix
=====

Each path was fixed at its cause in the RTL. Column arbiters moved beside
the transmit copies and return their results through registered ORs. The
column register now loads through an AND-OR of registered selects, so
first beats that meet at a free column are refused and served in turn.
The receive side uses one-hot tenant and write-slot selects and a
registered count of promised credits. Readiness and the core reset reach
the row through quarter branches. The first beat keeps its four top
edges.

3 After
=======

The fixed RTL was placed again as run place-top-2, with the real slice
views on the new die of 1,842.912 x 498.96 um. Setup improved from -599.6
to -547.4 ps and TNS from -2,338 to -974 ns. The placement regions in that
run were still those of the first RTL, so the moved register groups were
not yet placed where the fixes need them. That is the next step.
