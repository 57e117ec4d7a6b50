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

The design is **not signed off** as a whole. The slice is signed off;
the top's layout of record misses timing and has router violations.

RTL. A register request sampled at the edge at which the outstanding
request's `reg_ack` rises is ignored and gets no answer (interface
specification 4.1), for top and slice registers alike; the top bench's
test `ack_edge` fails on the RTL before that change and passes on this
one (run mend-2). The slice's receive dequeue serves a slice's frames one
after another, streams that other slices request first, with a bound of
127 cycles for a context kept waiting with credit (plan section 8.3,
design review C6); with 9,000-byte frames at line rate on every port to
every stream the top bench's test `jumbo` delivers every frame of its
20,000 cycles of arrivals at 24 and 112 channels, and fails on the RTL
before the change (run mend-2). The 64-byte figures hold: 4.000 cycles a
frame at each port and 4.29 beats a cycle sustained in the full-length
throughput run. The earlier defects of run mend-1 stay mended with their
tests. Design review cases C7 to C9 are open.

Slice. The slice of this RTL (run route-slice-4) meets timing, and its
whole sign-off run of commit 611e5e7 ended in SIGNOFF PASS, 28 checks
passed, with `--record` writing its figures to `runs/signoff.csv` (run
signoff-slice-4); later commits change only the top's rows of the
pending list among the slice's inputs. Its cells, taps and memories take 62.4% of its core against the
specification's 62.0%.

Top. The layout of record is run route-top-18 (commit b0434df, whose
layout settings the present commit has). Its detailed router ended
its 15 passes with 5,462 violations, most of them over the receive FIFOs
of stream 5 and the receive copy registers at the west edge of the east
copies block, so the repair after routing, which takes a route with at
most 1,000, was left out: the flow reads setup -236.3 ps at SS (TNS
-378.7 ns) and hold -68.9 ps at FF. These are worse than the top of the
RTL before the last two mends (run route-top-15: routed clean, sign-off
-109.7 ps of setup at SS and -46.1 ps of hold at FF, run signoff-top-8).
Two placement changes tried against the violations routed worse and
were taken out (runs route-top-19 and route-top-20); what makes this
RTL's top route worse than the earlier one's was not found. Sign-off's
timing checks, flat timing across both levels and the top's own checks
other than the routing gate were not run on this layout, so the flat
rows in `signoff/pending` still give the figures of run flat-top-6. No
whole sign-off run of the top has ended on this machine; the checks
that none has reached stand open in `signoff/pending` with reasons that
start with `tool:`. RTL freeze is not declared.

The figures below come from the runs named in `runs/runs.rst`; the top's
layout figures from run route-top-18 at commit b0434df, the slice's from
runs route-slice-4 and signoff-slice-4 at commit 611e5e7.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), slice | 709 ps, setup slack >= 0 | +5.4 ps (sign-off) | signoff-slice-4 | Met |
| Hold at FF, slice | >= 0 with 8 ps uncertainty | +3.8 ps (sign-off) | signoff-slice-4 | Met |
| Core clock at SS, top, placed | WNS within 5% (-35 ps) | +18.2 ps | route-top-18 | Met |
| Core clock at SS, top, final layout | setup slack >= 0 | -236.3 ps, TNS -378.7 ns (flow, extracted with vias); sign-off not run | route-top-18 | Open |
| Hold at FF, top, final layout | >= 0 with 8 ps uncertainty | -68.9 ps, TNS -91.0 ns (flow); sign-off not run | route-top-18 | Open |
| Transmit latency, host pins to MAC pins | <= 12 cycles | 11 cycles | bench workload | Met in RTL simulation |
| 64-byte frames, receive, at host pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| 64-byte frames, transmit, at MAC pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| All ports to all streams: beats a cycle that the hosts take, sustained, with every slice kept full of 64-byte frames for every stream | >= 3.4 beats a cycle | 4.292 | bench throughput at full length (`make pe_top-long-runs`) | Met in RTL simulation |
| Line rate with 9,000-byte frames on all ports to all streams | 4.43 beats a cycle, no drop | no drop in 20,000 cycles of arrivals; 4.44 and 4.42 beats a cycle over 150,000 cycles at seeds 1 and 2; 1 of 18,872 frames lost over seeds 1 to 40 at 60,000 cycles | bench jumbo (run mend-2) | Met in the bench's run; the longer runs' loss is listed below |
| Slice utilization | 62% at RTL freeze | 62.4% after routing | route-slice-4 | Open |
| Channel between slices | <= 12 um | 10.368 um | layout check | Met |
| Outline | about four times as wide as tall | 2,053.728 x 516.24 um (3.98) | floorplan | Met |
| SLVT share | <= 28% at each level | slice 12.9%, top 5.6% | route-slice-4, route-top-18 | Met |
| Static IR drop | slice 0.3%, top 1.7%, 2% in sum | slice 0.227%; top not measured | signoff-slice-4 | Open at the top |
| Router violations | none | slice 0, top 5,462 | route-slice-4, route-top-18 | Open at the top |
| Mutants | 26 of 30 and 14 of 20 | slice 28 and 17 | signoff-slice-4 | Met at the slice; the top's run on this RTL had not ended when these figures were written |
| Coverage | 90% of lines and branches | slice 100% and 99.67% | signoff-slice-4 | Met at the slice |
| Slice cells | 36,000 estimated | 66,755 at 24 channels | signoff-slice-4 | Over the estimate |

CHANNELS is 24, the bottom of its accepted range, because no value in
range brings the slice near its estimated 36,000 cells (run synth-first).
The slice outline grew to 242.352 x 190.08 um to hold its cells under the
utilization target (run place-slice-wide).

What is closed: the specification and its review table, the RTL of every
unit at full size with the defects of runs mend-1 and mend-2 mended and
tested, the reference model and both self-checking testbenches, the
full-length runs in CI, constraints for both modes at both levels, the
slice from RTL to a routed, filled and merged GDS signed off with
SIGNOFF PASS, extraction with each via's resistance at both levels, and
the project's own checks (scan shift, four-state runs after reset, pin
tables, SLVT share, channels and the monitor keep-out, flat timing
judged against its pending rows, the hand-off SDC read back alone, the
top's bump feed points, the routing gate) with their bad-input cases.

What is open, each with its figure in `signoff/pending` (and, where CI
runs the check, in `.ci/open`): the top's router violations and timing
(setup -236.3 ps at SS, hold -68.9 ps at FF, run route-top-18); the
slice pins' lead, 121.1 to 142.4 ps at FF against the slice's 181.8 ps,
so the slice registers are clocked up to 60.7 ps after the top's; flat
timing, not run on the present layouts, whose rows give the figures of
run flat-top-6; the slice's utilization, 62.4% against 62.0%; the
slice's standalone hand-off SDC, 2.0 ps past the read-back check's
tolerance at TT; the top's DRC rule M4.W.3 inside the slices' memories,
as judged at the top only; a whole sign-off run of the top; design
review cases C7 to C9; and RTL freeze.

Weaknesses known and not mended: with 60,000 cycles of arrivals the
jumbo load still loses 1 of 18,872 frames over seeds 1 to 40, so the
bench's 20,000-cycle run shows no drop where longer runs can; the jumbo
test's result depends on its length and seed; the top bench's runs take
107 to 160 s together in sign-off against the 40 s that it advises for its
mutant and gate runs; the sign-off bench runs the policer-write test
with 8 writes each way, at which it does not meet the race that it was
written for, and only the full-length run in CI does; the slice's move
test catches the scheduler's turn mutant at two of its 24 offsets; the
moved lists hold two entries a stream for a pending walk report, on an
argument from the pick spacing, and the RTL does not detect an
overflow; the top bench's errors test catches one mutant only while the
buffer manager allocates cells as it does now (run mutants-top-1); the
slice's equivalence proof takes an x of the RTL as any value, so a read
past the end of one of its 33 short tables is assumed never to happen
rather than proved; the slice's five mutant survivors (run
signoff-slice-4) are not proved equivalent; the host inputs whose paths
carry logic have a setup and hold window that the clock's OCV shuts;
and the routing gate reads only the router's count, not sign-off's
routing check.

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
10,692 s, with 24 checks passed (run ci-1), on the RTL before the last
two mends. No clean-clone CI run of the present commit was made here:
its top layout takes longer to route, since its router ends with
violations after all 15 passes (8,196 s at eight threads in run
route-top-18), so CI's margin against its 10,800 s is not known. The top
bench has twelve runs, the most that sign-off takes.

Only SIGNOFF PASS from `signoff` at both levels signs the design off; the slice has it, the top does not.
