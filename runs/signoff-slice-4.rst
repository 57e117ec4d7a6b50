===========================================================
Run signoff-slice-4: the slice of the mended RTL signed off
===========================================================

The whole sign-off run of the slice at commit 611e5e7, on the slice of
run route-slice-4 (the RTL with the receive read order, scan chains
ordered along the clock tree's leaves), made with ``signoff run
signoff/pe_slice.toml -j 2 --record``. A first try beside the top's
layout was killed by the machine's memory guard; this second one, with
the top's layout runs route-top-17 and route-top-18 beside it, ended in
SIGNOFF PASS, 28 checks passed. It wrote the figures of
``runs/signoff.csv``. Its lines, as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 40 s
            note: unread inputs that are listed: 3
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 72 s
    PASS  crossings    2 of 2 items passed, 219 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  grid         7 of 7 items passed, 234 s
    PASS  lvs          7 of 7 items passed, 292 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 339 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
    PASS  placement    4 of 4 items passed, 493 s
    PASS  parasitics   3 of 3 items passed, 2102 s
    PASS  electrical   13 of 13 items passed, 2103 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 2110 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 2113 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  power        3 of 3 items passed, 2331 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  rtl          7 of 7 items passed, 2355 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
            note: not a full proof: 282 of 63856 compare points rest on 20000 random cycles (u_buf_mgr.early_count[0], u_buf_mgr.free_cells[2], u_buf_mgr.free_cells[3] and 279 more)
    PASS  coverage     3 of 3 items passed, 2452 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  macros       15 of 15 items passed, 2631 s
    PASS  ir           2 of 2 items passed, 2980 s
            note: static, with ideal supplies: VDD over its 35 pin shapes on M6; VSS over its 35 pin shapes on M6
    PASS  bench        15 of 15 items passed, 3042 s
    PASS  exceptions   3 of 3 items passed, 4326 s
    PASS  constrained  19 of 19 items passed, 4326 s
    PASS  clocks       10 of 10 items passed, 4326 s
    PASS  sdc          20 of 20 items passed, 4327 s
    PASS  routing      5 of 5 items passed, 5261 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 5275 s
    PASS  drc          3 of 3 items passed, 6143 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128
            note: the deck ran on 100 of the die's 500 windows; --seed draws others
            note: 88151 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 6697 s
            note: all: set aside by rule, without proof, and redrawn: 27. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 6 (all): rtl/pe_clock_gate.sv:17: '~rst_n' stuck at 0 in 'enable | ~rst_n', in the logic of u_buf_mgr.g_queue[52].u_head_gate.enable_or_reset
            note: survivor 25 (all): rtl/pe_buf_mgr.sv:912: u_buf_mgr.g_queue[0].add_count_next[3] stuck at 1 in 'add_count_next != '0', in the logic of u_buf_mgr.g_queue[16].ready_q (Yosys's $reduce_bool, pin A, bit 3 of 9)
            note: survivor 91 (control): rtl/pe_counters.sv:286: u_counters_rx.read_issue inverted as the condition of 'read_channel <= reg_req_channel;', in the logic of u_counters_rx.read_channel
            note: survivor 101 (control): rtl/pe_rx_dequeue.sv:180: u_buf_mgr.link_read_valid stuck at 1 as the condition of 'if (link_read_valid) begin', in the logic of u_rx_dequeue.link_pointer
            note: survivor 103 (control): rtl/pe_rx_dequeue.sv:410: '~follow.known' stuck at 1, in the logic of u_rx_dequeue.g_context[4].chain
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    PASS  faults       1 of 1 items passed, 28 s
            note: the project is over 3 GB, so its copies lack 144 built files of over 1 MB; a fault's needs = [paths] adds some
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=66755 die_area_um2=46066 core_area_um2=45137 cell_area_um2=13162 wire_length_um=7.5672e+05 power_mw=121.85 period_ns=0.709 setup_slack_ns=0.005355 hold_slack_ns=0.003827 timed_endpoints=87286 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
