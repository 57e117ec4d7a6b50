===========================================================
Run signoff-slice-2: the slice signed off on via extraction
===========================================================

The whole sign-off run of the slice at commit f31f61a, made with
``signoff run signoff/pe_slice.toml -j 4 --record`` on the slice built by
that commit, whose extraction now counts each via's resistance (run
extract-top-1), ends in SIGNOFF PASS. The working tree also held the
later change to ``flow/eco.tcl`` that lets a level repair a route with a
few violations; the slice's repair stage ran again under it during the
run and wrote the same database, so its final layout was unchanged.

The flow's final stage of this slice read setup +3.6 ps at SS and hold
+10.1 ps at FF; sign-off reads +4.3 ps and +10.1 ps. Its lines, as
printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 46 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  structure    7 of 7 items passed, 53 s
            note: unread inputs that are listed: 3
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    2 of 2 items passed, 141 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  placement    4 of 4 items passed, 149 s
    PASS  lvs          7 of 7 items passed, 400 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 423 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
    PASS  grid         7 of 7 items passed, 775 s
    PASS  bench        15 of 15 items passed, 1199 s
    PASS  parasitics   3 of 3 items passed, 1340 s
    PASS  electrical   13 of 13 items passed, 1340 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1345 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1346 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 1833 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
    PASS  rtl          7 of 7 items passed, 1834 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
            note: not a full proof: 141 of 58014 compare points rest on 20000 random cycles (u_policer_rx.second_committed[155], u_policer_rx.second_committed[156], u_policer_rx.second_committed[157] and 138 more)
    PASS  macros       15 of 15 items passed, 2219 s
    PASS  exceptions   3 of 3 items passed, 2283 s
    PASS  constrained  19 of 19 items passed, 2284 s
    PASS  clocks       10 of 10 items passed, 2284 s
    PASS  sdc          20 of 20 items passed, 2285 s
    PASS  gatesim      24 of 24 items passed, 2310 s
    PASS  power        3 of 3 items passed, 2382 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2799 s
            note: static, with ideal supplies: VDD over its 35 pin shapes on M6; VSS over its 35 pin shapes on M6
    PASS  routing      5 of 5 items passed, 3055 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 3104 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128
            note: the deck ran on 100 of the die's 500 windows; --seed draws others
            note: 86224 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3346 s
            note: survivor 8 (all): rtl/pe_sched.sv:277: bit 5 of the value after 'group_wants[g][queue_stream[g * SPAN + k]] = 1'b1;' stuck at 0, in the logic of u_sched.group_wants (Yosys's $mux, pin Y, bit 5 of 8)
            note: survivor 12 (all): rtl/pe_clock_gate.sv:17: '~rst_n' inverted, in the logic of u_tx_ctrl.u_gate_check.enable_or_reset
            note: survivor 91 (control): rtl/pe_counters.sv:286: u_counters_rx.read_issue inverted as the condition of 'read_channel <= reg_req_channel;', in the logic of u_counters_rx.read_channel
            note: survivor 101 (control): rtl/pe_rx_dequeue.sv:179: u_buf_mgr.link_read_valid stuck at 1 as the condition of 'if (link_read_valid) begin', in the logic of u_rx_dequeue.link_pointer
            note: survivor 103 (control): rtl/pe_rx_dequeue.sv:360: '~follow.known' stuck at 1, in the logic of u_rx_dequeue.g_context[4].chain
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    PASS  faults       1 of 1 items passed, 31 s
            note: the project is over 3 GB, so its copies lack 244 built files of over 1 MB; a fault's needs = [paths] adds some
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=59304 die_area_um2=46066 core_area_um2=45137 cell_area_um2=12148 wire_length_um=7.0349e+05 power_mw=120.07 period_ns=0.709 setup_slack_ns=0.004274 hold_slack_ns=0.010079 timed_endpoints=79438 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Against run signoff-slice-1 (commit 04329a2), setup slack fell from
+5.3 ps to +4.3 ps, the cell area rose by 15.8 um2 and the wire length by
276 um; hold, power and the counts are unchanged.
