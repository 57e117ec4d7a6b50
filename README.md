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

The design is **not signed off** as a whole. Neither level has been laid
out on the present RTL at both levels together: the slice has (run
route-slice-5), the top has not, and the top's layout of record misses
timing.

RTL. The slice sends one frame at a time at one beat a cycle, and
withholds its requests for other streams while a frame flows; a slice
with fewer than 212 of its 512 cells free drives `xbar_rx_tlast` high
between beats, and each stream's arbiter grants such crowded slices
first (design specification, section 8.3; interface specification,
section 5.3; design review C6 to C9). With 9,000-byte frames at line rate
on every port to every stream, the bench's own arrival generator
delivers every frame over seeds 1 to 80 at 60,000 cycles of arrivals
(`make jumbo-sweep`), and the test `jumbo_long` fails on the RTL before
the change (run mend-3). A register request sampled at the edge at which
the outstanding request's `reg_ack` rises is ignored (test `ack_edge`,
run mend-2). The 64-byte figures hold: 4.000 cycles a frame at each
port, 11 cycles of transmit latency, and 4.607 beats a cycle sustained in
the full-length throughput run.

Slice. The slice of the present RTL (run route-slice-5, commit 6b08873)
meets timing in the flow (+5.5 ps setup at SS, +5.5 ps hold at FF),
passes the routing gate, the equivalence proof of its final netlist and
the four-state netlist run, and the sign-off's input checks (design,
bench, mutants) pass on its RTL. No whole sign-off run was made of it;
the last SIGNOFF PASS of the slice is run signoff-slice-4, on the RTL
before run mend-3. Its cells, taps and memories take 62.4% of its core
against the specification's 62.0%.

Top. The layout of record is run route-top-21, on the RTL and slice of
run route-slice-4 (the RTL before run mend-3, commit dc993d3 with the
top settings of commit 9335bf0). Its router, called again from its own
wires, left no violations, and its repair stage, whose first round
traded 61 ps of setup for 51 ps of hold at FF, is left out. The flow
reads setup -235.9 ps at SS (TNS -390.4 ns) and hold -68.9 ps at FF, and
flat timing across both levels fails (run flat-top-7), with the slice
inputs missing hold at FF by up to 41.6 ps. These are worse than the top
before the last mends (sign-off -90.4 ps setup, -50.3 ps hold at FF, run
signoff-top-7), and the pending rows keep those earlier figures. What
makes the top of the later RTL route and time worse than run
route-top-16's was not found. Sign-off's timing checks, the top's
equivalence proof and a whole sign-off run of the top were not run on
this layout; the sign-off's input checks of the top on the present RTL
were stopped without a verdict. CI routes the top in one router call,
so CI's top keeps router violations (listed as `router-pe_top`). RTL
freeze is not declared.

The figures below come from the runs named in `runs/runs.rst`: the top's
from runs route-top-21 and flat-top-7 (top settings of commit 9335bf0,
RTL of commit dc993d3), the slice's from run route-slice-5 (commit
6b08873) and, for sign-off, run signoff-slice-4 (commit 611e5e7).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), slice | 709 ps, setup slack >= 0 | +5.5 ps (flow); +5.4 ps in sign-off on the earlier RTL | route-slice-5, signoff-slice-4 | Met in the flow |
| Hold at FF, slice | >= 0 with 8 ps uncertainty | +5.5 ps (flow); +3.8 ps in sign-off on the earlier RTL | route-slice-5, signoff-slice-4 | Met in the flow |
| Core clock at SS, top, final layout | setup slack >= 0 | -235.9 ps, TNS -390.4 ns (flow, extracted with vias); sign-off not run | route-top-21 | Open |
| Hold at FF, top, final layout | >= 0 with 8 ps uncertainty | -68.9 ps, TNS -90.7 ns (flow); flat -50.6 ps | route-top-21, flat-top-7 | Open |
| Transmit latency, host pins to MAC pins | <= 12 cycles | 11 cycles | bench workload | Met in RTL simulation |
| 64-byte frames, receive, at host pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| 64-byte frames, transmit, at MAC pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| All ports to all streams: beats a cycle that the hosts take, sustained | >= 3.4 beats a cycle | 4.607 | bench throughput at full length (`make pe_top-long-runs`, commit ee59eb7) | Met in RTL simulation |
| Line rate with 9,000-byte frames on all ports to all streams | 4.43 beats a cycle, no drop | every frame of 37,734 over arrival seeds 1 to 80 at 60,000 cycles, 4.34 to 4.46 beats a cycle taken | jumbo sweep, mend-3 | Met in RTL simulation |
| Slice utilization | 62% at RTL freeze | 62.4% after routing | route-slice-5 | Open |
| Channel between slices | <= 12 um | 10.368 um | layout check | Met |
| Outline | about four times as wide as tall | 2,053.728 x 516.24 um (3.98) | floorplan | Met |
| SLVT share | <= 28% at each level | slice 9.3%, top 5.6% | route-slice-5, route-top-21 | Met |
| Static IR drop | slice 0.3%, top 1.7%, 2% in sum | slice 0.227% on the earlier RTL; top not measured | signoff-slice-4 | Open at the top |
| Router violations | none | slice 0, top 0 (CI's one-call route of the top keeps some) | route-slice-5, route-top-21 | Met in the layouts of record |
| Mutants | 26 of 30 and 14 of 20 | slice 28 and 17 on the earlier RTL; the slice's mutant check passes on this RTL; the top's has no verdict on it | signoff-slice-4, mend-3 | Met at the slice |
| Coverage | 90% of lines and branches | slice 100% and 99.67% on the earlier RTL | signoff-slice-4 | Met at the slice |
| Slice cells | 36,000 estimated | 67,010 at 24 channels | route-slice-5 | Over the estimate |

CHANNELS is 24, the bottom of its accepted range, because no value in
range brings the slice near its estimated 36,000 cells (run synth-first).
The slice outline grew to 242.352 x 190.08 um to hold its cells under the
utilization target (run place-slice-wide).

What is closed: the specification and its review table, with cases C6
to C9 settled in RTL simulation, the RTL of every unit at full size with
the defects of runs mend-1 to mend-3 mended and tested, the reference
model and both self-checking testbenches, the full-length runs in CI,
constraints for both modes at both levels, the slice of the present RTL
routed clean and meeting timing in the flow, extraction with each via's
resistance at both levels, a top route with no router violations, and
the project's own checks (scan shift, four-state runs after reset, pin
tables, SLVT share, channels and the monitor keep-out, flat timing
judged against its pending rows, the hand-off SDC read back alone, the
top's bump feed points, the routing gate) with their bad-input cases.

What is open, each with its figure in `signoff/pending` (and, where CI
runs the check, in `.ci/open`): the top's layout on the present RTL and
the slice of run route-slice-5; the top's timing (setup -235.9 ps at SS,
hold -68.9 ps at FF, run route-top-21, against -90.4 and -50.3 ps before
the last mends); its repair stage, whose clock levelling loses hold; the
slice registers clocked up to 48.3 ps after the top's at FF (43 ps
before the last mends); flat timing, which fails on the layout of record
(run flat-top-7); the slice's utilization, 62.4% against 62.0%; a whole
sign-off run of the slice of the present RTL; the sign-off's input
checks of the top on the present RTL; the slice's standalone hand-off
SDC, 2.0 ps past the read-back check's tolerance at TT; the top's DRC
rule M4.W.3 inside the slices' memories, as judged at the top only; a
whole sign-off run of the top; and RTL freeze.

Weaknesses known and not mended: the crowded slices' mark of 212 free
cells was chosen with a cycle model of the bench's arrivals, and a load
that sends more 9,000-byte frames of one stream to one port than these
seeds do can still fill a slice; while crowded slices keep asking for an
overloaded stream, a slice that is not crowded waits as long as that
lasts; `xbar_rx_tlast` carries the crowded flag between beats, a second
meaning for a pin; CI's top is routed in one router call and so keeps
router violations that the layout of record does not have; the top
bench's runs take longer in sign-off than the 40 s that it advises for
its mutant and gate runs; the sign-off bench runs the policer-write test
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
10,692 s, with 24 checks passed (run ci-1), on an earlier RTL. CI routes
the top in one router call (`TOP_ROUTE_CALLS=1`); the layout of record
calls the router again while violations are left, which the make call
does by default. No clean-clone CI run of the present commit was made
here, so its time against CI's 10,800 s is not known. The top bench has
twelve runs, the most that sign-off takes; `make jumbo-sweep` runs the
9,000-byte load at 40 arrival seeds by hand.

Only SIGNOFF PASS from `signoff` at both levels signs the design off; the slice had it on the RTL before run mend-3, and the top does not.
