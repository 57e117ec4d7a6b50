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

The picture shows the placed top of run route-top-22 (commit ed50d79):
the eight slices along the south edge, and the crossbar's register
groups in bands above them, with the launch rows under the stream band.

## Status

The design is **not signed off**. Both levels are laid out on the
present RTL (runs route-slice-7 and route-top-22), but the top's route
keeps 6,204 router violations and the top misses timing by more than it
did before the last RTL mends.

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
the full-length throughput run. CI of commit 0e4b5d9, on this RTL,
passed every check that it runs, the sign-off's input checks of both
levels (lock, design, bench, mutants) among them.

Slice. The slice of record is run route-slice-7 (commit e1a2841): its
hold repairs mend only the ends that miss their margin, spare slack on
the global routes goes back for area, and the second repair round on
extracted wires repairs slew. The flow reads +20.3 ps setup at SS and
+5.0 ps hold at FF; the routing gate, the equivalence proof of its final
netlist, the four-state run of that netlist and the scan shift pass. Its
cells, taps and memories take 62.04% of the core against the
specification's 62.0%, about 18 um2 too many (62.4% before). The whole
sign-off run of the layout before the slew repair (run signoff-slice-5)
passed 27 checks and failed only on that one pin's slew and on the
figures recorded from the earlier slice; sign-off's slack and electrical
checks pass on route-slice-7 (run signoff-slice-6). The last SIGNOFF PASS of the
slice is run signoff-slice-4, on the RTL before run mend-3.

Top. The layout of record is run route-top-22, on the RTL of run mend-3
and the views of the slice of run route-slice-6 (commit ed50d79). The
slice of run route-slice-7 has the same LEF and views within 1.1 ps, and
stands under it in the GDS and in flat timing; `make` from the present
commit lays the top out again on the new views. The router's first call
gave up after eight rounds with 7,235 violations, two further calls in
its session rested at 7,069 and 7,071, and three calls with new router
seeds in the repair stage left 6,204; two thirds of them lie in one
square under host stream 6 (x 1,440 to 1,500 um, y 440 to 480 um), over
the receive crossbar's column registers and their buffers. The repair on
extracted wires is left out, as in run route-top-21. The flow reads setup
-292.1 ps at SS (TNS -358.5 ns) and hold -90.5 ps at FF, against -90.4
and -50.3 ps in sign-off before the last mends (run signoff-top-7), and
flat timing fails (run flat-top-8), with the slice inputs missing hold at
FF by up to 59.8 ps. The equivalence proof of the top's final netlist,
the four-state run of the final netlists of the top and its slices, the
layout check and the pin check pass. Sign-off's timing checks of this
layout read setup -291.2 ps at SS and hold -90.5 ps at FF, and 44 pins
over the slew limit at SS, since the repair stage that repaired slew is
left out (run signoff-top-10). What makes the top of this RTL route and
time worse than run route-top-16's was not found (run route-top-22,
section 3). CI routes the top in one call and leaves the seeded calls
out, so CI's top keeps the first call's violations. RTL freeze is not
declared.

The figures below come from the runs named in `runs/runs.rst`: the top's
from runs route-top-22, signoff-top-10 and flat-top-8 (commit ed50d79), the slice's from
run route-slice-7 (commit e1a2841) and, for sign-off, runs signoff-slice-6,
signoff-slice-5 and signoff-slice-4.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), slice | 709 ps, setup slack >= 0 | +20.3 ps (flow); +20.5 ps in sign-off | route-slice-7, signoff-slice-6 | Met in the flow and in sign-off's slack check |
| Hold at FF, slice | >= 0 with 8 ps uncertainty | +5.0 ps (flow); +5.4 ps in sign-off | route-slice-7, signoff-slice-6 | Met in the flow and in sign-off's slack check |
| Core clock at SS, top, final layout | setup slack >= 0 | -292.1 ps, TNS -358.5 ns (flow, extracted with vias); sign-off -291.2 ps; flat -292.1 ps | route-top-22, signoff-top-10, flat-top-8 | Open |
| Hold at FF, top, final layout | >= 0 with 8 ps uncertainty | -90.5 ps, TNS -93.0 ns (flow); sign-off -90.5 ps; flat -59.8 ps | route-top-22, signoff-top-10, flat-top-8 | Open |
| Transmit latency, host pins to MAC pins | <= 12 cycles | 11 cycles | bench workload | Met in RTL simulation |
| 64-byte frames, receive, at host pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| 64-byte frames, transmit, at MAC pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| All ports to all streams: beats a cycle that the hosts take, sustained | >= 3.4 beats a cycle | 4.607 | bench throughput at full length (`make pe_top-long-runs`, commit ee59eb7) | Met in RTL simulation |
| Line rate with 9,000-byte frames on all ports to all streams | 4.43 beats a cycle, no drop | every frame of 37,734 over arrival seeds 1 to 80 at 60,000 cycles, 4.34 to 4.46 beats a cycle taken | jumbo sweep, mend-3 | Met in RTL simulation |
| Slice utilization | 62% at RTL freeze | 62.04% after routing | route-slice-7 | Open |
| Channel between slices | <= 12 um | 10.368 um | layout check | Met |
| Outline | about four times as wide as tall | 2,053.728 x 516.24 um (3.98) | floorplan | Met |
| SLVT share | <= 28% at each level | slice 7.4%, top 6.7% | route-slice-7, route-top-22 | Met |
| Static IR drop | slice 0.3%, top 1.7%, 2% in sum | slice passes sign-off's ir check (before the slew repair); top not measured | signoff-slice-5 | Open at the top |
| Router violations | none | slice 0, top 6,204 (CI's top keeps its first call's) | route-slice-7, route-top-22 | Open at the top |
| Mutants | 26 of 30 and 14 of 20 | slice 28 and 17 on the earlier RTL; the mutant checks of both levels pass on this RTL | signoff-slice-4, signoff-slice-5, CI of commit 0e4b5d9 | Met |
| Coverage | 90% of lines and branches | the slice's coverage check passes | signoff-slice-5 | Met at the slice |
| Slice cells | 36,000 estimated | 66,992 at 24 channels | signoff-slice-5 | Over the estimate |

CHANNELS is 24, the bottom of its accepted range, because no value in
range brings the slice near its estimated 36,000 cells (run synth-first).
The slice outline grew to 242.352 x 190.08 um to hold its cells under the
utilization target (run place-slice-wide).

What is closed: the specification and its review table, with cases C6
to C9 settled in RTL simulation, the RTL of every unit at full size with
the defects of runs mend-1 to mend-3 mended and tested, the reference
model and both self-checking testbenches, the full-length runs in CI,
constraints for both modes at both levels, both levels laid out on the
present RTL, the slice routed clean and meeting timing in the flow,
extraction with each via's resistance at both levels, and the project's
own checks (scan shift, four-state runs of the final netlists, pin
tables, SLVT share, channels and the monitor keep-out, flat timing
judged against its pending rows, the hand-off SDC read back alone, the
top's bump feed points, the routing gate) with their bad-input cases.

What is open, each with its figure in `signoff/pending` (and, where CI
runs the check, in `.ci/open`): the top's route (6,204 router
violations, run route-top-22); the top's timing (setup -292.1 ps at SS,
hold -90.5 ps at FF, against -90.4 and -50.3 ps before the last mends);
slew at the top, 44 pins over the limit at SS (none before);
its repair stage, whose clock levelling loses hold and which is left
out; the slice registers' lead at FF, not levelled on this layout; flat
timing, which fails (run flat-top-8); the slice's utilization, 62.04%
against 62.0%; a whole sign-off run of the slice of record; the slice's
standalone hand-off SDC, 2.0 ps past the read-back check's tolerance at
TT; the top's DRC rule M4.W.3 inside the slices' memories, as judged at
the top only; a whole sign-off run of the top; and RTL freeze.

Weaknesses known and not mended: the crowded slices' mark of 212 free
cells was chosen with a cycle model of the bench's arrivals, and a load
that sends more 9,000-byte frames of one stream to one port than these
seeds do can still fill a slice; while crowded slices keep asking for an
overloaded stream, a slice that is not crowded waits as long as that
lasts; `xbar_rx_tlast` carries the crowded flag between beats, a second
meaning for a pin; the top of record was laid out on slice views that
differ from those of the slice of record by up to 1.1 ps; CI's top keeps
the router's first-call violations; the four-state netlist runs read the
synthesized netlists until commit 291887a, though earlier run records
call them runs of the final netlist; the top bench's runs take longer in
sign-off than the 40 s that it advises for its mutant and gate runs; the
sign-off bench runs the policer-write test with 8 writes each way, at
which it does not meet the race that it was written for, and only the
full-length run in CI does; the slice's move test catches the
scheduler's turn mutant at two of its 24 offsets; the moved lists hold
two entries a stream for a pending walk report, on an argument from the
pick spacing, and the RTL does not detect an overflow; the top bench's
errors test catches one mutant only while the buffer manager allocates
cells as it does now (run mutants-top-1); the slice's equivalence proof
takes an x of the RTL as any value, so a read past the end of one of its
33 short tables is assumed never to happen rather than proved; the
slice's mutant survivors (run signoff-slice-4) are not proved
equivalent; the host inputs whose paths carry logic have a setup and
hold window that the clock's OCV shuts; and the routing gate reads only
the router's count, not sign-off's routing check.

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
stages are stamped with their thread count. The runs of record used
twelve threads, as CI does; the slice's layout came out the same byte for
byte at 8 and 14 threads (run threads-1), and its repair-stage database
and views the same at 6 and 12 (trials of run route-slice-6).
Build results go to `build/`, which may be a link to a cache folder.

A clean clone of commit 13c4446 (with an empty HOME) ran `.ci/run` in
10,692 s, with 24 checks passed (run ci-1), on an earlier RTL, and CI of
commit 0e4b5d9 passed in 10,166 s. CI routes the top in one router call
(`TOP_ROUTE_CALLS=1`) and leaves out the repair stage's calls with new
router seeds (`TOP_ECO_REROUTE=none`); the layout of record makes both,
which the make call does by default. The top bench has twelve runs, the
most that sign-off takes; `make jumbo-sweep` runs the 9,000-byte load at
40 arrival seeds by hand.

Only SIGNOFF PASS from `signoff` at both levels signs the design off; the slice had it on the RTL before run mend-3, and the top does not.
