==============================================================
Run signoff-slice-5: the slice of run route-slice-6, whole run
==============================================================

The whole sign-off run of the slice of run route-slice-6 (the RTL of run
mend-3, hold mended only where it misses, slack given back for area),
made with ``signoff run signoff/pe_slice.toml -j 2`` beside the top's
layout of run route-top-22, in 7,214 s. It ended in SIGNOFF FAIL: 27
checks passed, and two failed.

- electrical: one pin over the slew limit at SS in both modes,
  ``rebuffer7841/Y`` at 388.6 ps against 320 ps. The flow's final report
  showed it too. The area recovery on the global routes had taken that
  inverter from INVx8 to INVx4. The second repair round on extracted
  wires now repairs slew first (run route-slice-7).
- record: the setup slack of 20.5 ps lies more than 2% of the period
  from the 5.4 ps that ``runs/signoff.csv`` holds from run
  signoff-slice-4. The run was made without ``--record``, since its
  layout was not the one to record.

Its lines, as printed, without their notes:

::

    signoff 1.6d: pe_slice (block, asap7); logs in /var/cache/jarabe-pe/int/build/signoff/pe_slice-whole
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 72 s
    PASS  placement    4 of 4 items passed, 146 s
    PASS  grid         7 of 7 items passed, 533 s
    PASS  equiv        6 of 6 items passed, 537 s
    PASS  lvs          7 of 7 items passed, 555 s
    PASS  crossings    2 of 2 items passed, 1334 s
    PASS  power        3 of 3 items passed, 2320 s
    PASS  bench        15 of 15 items passed, 3021 s
    PASS  rtl          7 of 7 items passed, 3113 s
    PASS  coverage     3 of 3 items passed, 3209 s
    PASS  ir           2 of 2 items passed, 3428 s
    PASS  parasitics   3 of 3 items passed, 3442 s
    FAIL  electrical   11 of 13 items passed, 3443 s
            fail slew/func/SS: 1 pins over; worst rebuffer7841/Y 0.3886 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst rebuffer7841/Y 0.3886 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 3451 s
    PASS  corners      11 of 11 items passed, 3451 s
    PASS  macros       15 of 15 items passed, 3594 s
    PASS  exceptions   3 of 3 items passed, 5535 s
    PASS  constrained  19 of 19 items passed, 5537 s
    PASS  clocks       10 of 10 items passed, 5537 s
    PASS  sdc          20 of 20 items passed, 5538 s
    PASS  gatesim      24 of 24 items passed, 5672 s
    PASS  routing      5 of 5 items passed, 6193 s
    PASS  drc          3 of 3 items passed, 6555 s
    PASS  mutants      2 of 2 items passed, 7109 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    PASS  faults       1 of 1 items passed, 24 s
    FAIL  record       13 of 14 items passed, 0 s
            fail setup_slack_ns: 0.020529, recorded as 0.005355 (within 0.0142)
    figures: synth_cells=66992 die_area_um2=46066 core_area_um2=45137 cell_area_um2=12987 wire_length_um=7.5107e+05 power_mw=121.65 period_ns=0.709 setup_slack_ns=0.020529 hold_slack_ns=0.005364 timed_endpoints=87338 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL pe_slice (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals
