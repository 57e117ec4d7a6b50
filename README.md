# Jarabe-PE: S-channel port extender

Jarabe-PE is the S-channel port extender of a multi-host NIC in ASAP7 at
1.41 GHz. It joins eight 100 Gb/s MAC ports to eight host streams of four
PCIe hosts. Every host function owns one S-channel, an 802.1ad S-tag on
one port. On transmit a slice looks up the channel, polices it with a
two-rate three-color marker and inserts the S-tag. On receive it matches
the S-VID, strips the tag, polices the frame, buffers it in a 32 KB cell
buffer and schedules it to the channel's host stream. Eight copies of the
hardened slice `pe_slice` (18 SRAM macros each) stand under the top level
`pe_top`, which holds the 8x8 crossbars and the register bridge.

![Placed top level](doc/layout_top.png)

The picture shows the placed top of run route-top-15 (commit 23f468e):
the eight slices along the south edge, and the crossbar's register
groups in bands above them, with the launch rows under the stream band.

## Status

The design is **not signed off** as a whole. Four defects of the RTL
found in top-level simulation are mended, each with a test of the top
bench that fails on the earlier RTL and passes now (run mend-1). A table
write that moves a receive channel to another stream now leaves every
frame on the stream and with the function of its own lookup, and a
stalled old stream holds back only its own frames. A register request
sampled during a management reset is ignored. A policer write between
two frames of its channel no longer drops the older frame's update from
the younger one's color. The receive tenure share is now 32 credits, so
the hosts take 4.29 beats a cycle with every slice kept full of 64-byte
frames for every stream, against 3.4 needed. The policer's refresh visit
now ends at most 16 cycles after its turn, and the register bridge's
answer level and the core reset now reach their synchronizers from
registers.

Both levels were laid out again from this RTL. The slice is signed
off: its whole sign-off run of commit 98400ad ended in SIGNOFF PASS, 28
checks passed, with `--record` writing its figures to
`runs/signoff.csv` (run signoff-slice-3); later commits change no input
of the slice's checks. The mends grew the slice by some 1,900
registers, and its clock tree now has no skew bound, which had doubled
the tree and added 54 ps of insertion (run route-slice-3). The slice
meets timing, but its cells, taps and memories take 62.9% of its core
against the specification's 62.0%.

The top's final layout of run route-top-15 is routed clean, with its
final netlist proved equal to its RTL, and misses timing as before: setup
-109.9 ps at SS (TNS -167.6 ns) on the transmit mid-span hop, hold -47.9
ps at FF and -51.5 ps at SS at the host inputs that carry logic, where
the 5% OCV on the clock's 929 ps of insertion leaves almost no window
between setup and hold (run timing-top-1). Sign-off's timing checks read -109.7 ps of setup at SS, met at TT
and FF, and -46.1 ps of hold at FF, and its electrical check passes
(run signoff-top-8). Sign-off's
crossings check passes the two items that failed before, the register
bridge's answer level and the core reset (run signoff-top-8). Flat
timing across both levels now fails on a miss that the pending list
does not hold with its figure; its misses are the top's own and the
slice inputs' hold at FF, by up to 22.3 ps (run flat-top-6). Each
level's hand-off SDC is now one standalone file a mode, read back alone
from the hand-off folder, and sign-off's drop analysis of the top is given the
bump points that the grid is fed at. Sign-off's macros check of the top passes alone (run
signoff-top-9). No whole sign-off run of the top
has ended on this machine; the checks that none has reached stand open
in `signoff/pending` with reasons that start with `tool:`. RTL freeze is
not declared.

The figures below come from commit 23f468e's flow and the runs named
in `runs/runs.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), slice | 709 ps, setup slack >= 0 | +3.4 ps (sign-off) | signoff-slice-3 | Met |
| Hold at FF, slice | >= 0 with 8 ps uncertainty | +3.4 ps (sign-off) | signoff-slice-3 | Met |
| Core clock at SS, slice, placed | WNS within 5% (-35 ps) | +12.1 ps | route-slice-3 | Met |
| Core clock at SS, top, placed | WNS within 5% (-35 ps) | -2.4 ps, TNS -0.01 ns | route-top-15 | Met |
| Core clock at SS, top, final layout | setup slack >= 0 | -109.9 ps, TNS -167.6 ns (extracted with vias); sign-off -109.7 ps, met at TT and FF | route-top-15, signoff-top-8 | Open |
| Hold at FF, top, final layout | >= 0 with 8 ps uncertainty | -47.9 ps, TNS -74.6 ns (extracted with vias); -51.5 ps at SS; sign-off -46.1 ps | route-top-15, signoff-top-8 | Open |
| Transmit latency, host pins to MAC pins | <= 12 cycles | 11 cycles | bench workload | Met in RTL simulation |
| 64-byte frames, receive, at host pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| 64-byte frames, transmit, at MAC pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| All ports to all streams: beats a cycle that the hosts take, sustained, with every slice kept full of 64-byte frames for every stream | >= 3.4 beats a cycle | 4.292 | bench throughput at full length (`make pe_top-long-runs`) | Met in RTL simulation |
| Line rate with 9,000-byte frames on all ports to all streams | 4.43 beats a cycle, no drop | 4.34, 11 of 1,184 frames dropped | review of the share (run mend-1) | Open |
| Slice utilization | 62% at RTL freeze | 62.9% after routing | route-slice-3 | Open |
| Channel between slices | <= 12 um | 10.368 um | layout check | Met |
| Outline | about four times as wide as tall | 2,053.728 x 516.24 um (3.98) | floorplan | Met |
| SLVT share | <= 28% at each level | slice 9.0%, top 6.4% | route-slice-3, route-top-15 | Met |
| Static IR drop | slice 0.3%, top 1.7%, 2% in sum | slice 0.278%; top not measured | signoff-slice-3 | Open at the top |
| Router violations | none | slice 0, top 0 | route-slice-3, route-top-15 | Met |
| Scan chains | <= 2,500 flops a chain | slice 10 chains of at most 2,049; top 100 chains of at most 2,318 | scan shift on the final netlists of route-slice-3 and route-top-15 | Met |
| Mutants | 26 of 30 and 14 of 20 | slice 28 and 17, top 28 and 17 | signoff-slice-3, mutants-top-1 | Met |
| Coverage | 90% of lines and branches | slice 100% and 99.66%; top 99.8% and 99.1% | signoff-slice-3; signoff-top-8 | Met |
| Top cells | at most 90,000 synthesized (1.5 x 60,000) | 87,680 | route-top-15 | Met |
| Slice cells | 36,000 estimated | 66,257 at 24 channels | signoff-slice-3 | Over the estimate |

CHANNELS is 24, the bottom of its accepted range, because no value in
range brings the slice near its estimated 36,000 cells (run synth-first).
The slice outline grew to 242.352 x 190.08 um to hold its cells under the
utilization target (run place-slice-wide).

What is closed: the specification and its review table, the RTL of every
unit at full size with the four defects of run mend-1 mended, the
reference model and both self-checking testbenches with their mutant
bars and coverage, the full-length runs of the four tests of those
defects (`make pe_top-long-runs`, in CI), constraints for both modes at
both levels, the slice from RTL to a routed, filled and merged GDS with
views for each corner and its static drop, the top's detailed route,
extraction with each via's resistance at both levels, and the project's
own checks: scan shift through every chain of the final netlists,
four-state runs after reset, pin tables for the MAC and host teams, SLVT
share, channels and the monitor keep-out, flat timing judged against
its pending rows, the hand-off SDC written standalone and read back
alone (15 of 16 reads within 2 ps of the project's SDC), and the top's bump feed points for sign-off's drop analysis
checked against the grid's. Both final netlists are proved equal to
their RTL, the top's with the slices as black boxes.

What is open, each with its figure in `signoff/pending` (and, where CI
runs the check, in `.ci/open`): the top's timing after routing (setup -109.9 ps at SS on the transmit
mid-span hop, hold -47.9 ps at FF at the host inputs); the slice pins'
lead at FF, 134.3 to 171.3 ps against the slice's 183.1 ps, so the slice
registers are clocked up to 48.8 ps after the top's; flat timing's misses, the
slice inputs' hold at FF by up to 22.3 ps (run flat-top-6); the slice's utilization,
62.9% against 62.0%; the slice's standalone hand-off SDC, which times
setup at TT 2.0 ps worse than the project's, past the read-back check's
2 ps; line rate with 9,000-byte frames on all ports,
which needs 4.43 beats a cycle where the receive crossbar gives 4.34
(design review C6, not mended); the top's DRC rule M4.W.3 inside the
slices' memories, as judged at the top only; a whole sign-off run of the
top, which the machine has not held; and RTL freeze. Weaknesses known
and not mended: the sign-off bench runs the policer-write test with 8
writes each way, at which it does not meet the race that it was written
for, and only the full-length run in CI does; the slice's move test
catches the scheduler's turn mutant at two of its 24 offsets; the moved
lists hold two entries a stream for a pending walk report, on an
argument from the pick spacing, and the RTL does not detect an overflow;
the top bench's runs take 88 s together against the 40 s that sign-off
advises for its mutant and gate runs; the top bench's errors test
catches one mutant only while the buffer manager allocates cells as it
does now (run mutants-top-1); the slice's equivalence proof
takes an x of the RTL as any value, so a read past the end of one of its
33 short tables is assumed never to happen rather than proved; the
survivors of the mutant runs (five at the top, each argued in run
mutants-top-1 to be invisible at the pins) are not proved equivalent,
since the prover ran out of memory; the host inputs whose paths carry logic have
a setup and hold window that the clock's OCV shuts, so their padding
balances the two misses rather than meeting both; and the repair's own
hold steps inside its setup repair undo much of its last round.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `pe_top.sv` is written by `scripts/gen_pe_top.py` |
| `models/` | Behavioral models of the SRAM macros and of the kit's clock gate for simulation |
| `model/`, `tb/` | Reference model and the top and slice testbenches |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | Layout scripts by stage, and each level's settings |
| `tools/` | Tool includes, synthesis script and stage driver, with the tool versions and the tool of each step (see `tools/README.rst`) |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | Own checks, routing gate, flat timing, pin export, GDS merge and the top-level generator |
| `tests/` | Four-state benches and the bad inputs that each own check must fail on |
| `doc/pins/` | Pin tables for the MAC and host teams, written by `scripts/export_pins.tcl` |
| `doc/` | Specification, interface, design review and integration notes |
| `checks.mk`, `scan.mk` | Make targets of the own checks, scan shift and equivalence |
| `runs/` | Run table and run records |

## Building and testing

The flow needs the installed tools named in `tools/README.rst`, the ASAP7
platform of the installed flow scripts, and the sign-off command
`signoff`, which judges the design and is needed for the tests.

    make place THREADS=12        # both levels from RTL to detailed placement
    make pe_top-final THREADS=12 # both levels to their final layout and GDS
    make signoff THREADS=12      # whole sign-off runs, flat timing, own checks, hand-off views
    make ci THREADS=12           # the test command

`make ci THREADS=12` runs, at both levels, the sign-off inputs and mutants
(`signoff run --only lock,design,bench,mutants`), the flow at full size
through the final layout and GDS, the routing gate, the early sign-off
and floorplan check on the placed DEF, the equivalence proof, the
four-state runs, the full-length runs of the bench's policer-write,
throughput, table-move and management-pulse tests, the layout and pin
checks, and the bad-input cases of the routing gate, the flat timing
verdict and the proof. The layout runs in a make call of its own; the
other checks run beside it at a lower priority, four at a time, and a
check of a layout starts when the stage that it reads has passed. A
check listed in `.ci/open` with its reason is reported as open; the
slice's layout check is listed, for its utilization. Each check prints
when it ended, and CI ends with a line `N passed, N failed`. The layout
stages are stamped with their thread count. The recorded runs used
eight threads; the slice's layout came out the same byte for byte at 8
and 14 threads (run threads-1), and CI runs the layout at 12. Build
results go to `build/`, which may be a link to a cache folder.

A clean clone of commit 13c4446 (with an empty HOME) ran `.ci/run` in
10,692 s, with 24 checks passed, none failed and the slice's layout
check open as listed; its final layouts of both levels equal those of
runs route-slice-3 and route-top-15 byte for byte (run ci-1). That run
had a mutant run of the top bench beside it, which slowed its repair
stage by some 1,460 s; without it and with the slice's layout now run
alone, CI is estimated at about 8,950 s. The later commits add the top
bench's new checks, whose sign-off inputs and full-length runs pass (run
mutants-top-1), make the other checks wait for the slice's final layout,
and touch documents, run records and the pending list.

Only SIGNOFF PASS from `signoff` at both levels signs the design off; the slice has it, the top does not.
