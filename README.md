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

The picture shows the placed top of run route-top-11 (commit 1d4e1ab):
the eight slices along the south edge, and the crossbar's register
groups in bands above them, with the launch rows under the stream band.

## Status

The design is **not signed off** as a whole, but the slice is: its whole
sign-off run of commit f31f61a ends in SIGNOFF PASS (run
signoff-slice-2), with its figures recorded in `runs/signoff.csv` (28
checks passed, the rest not applicable). The top is routed clean to GDS
(run route-top-14). Its repair after routing now takes three rounds,
each on the last round's extracted wires, since the repair prices the
wires that it changes by estimate and the crossbar's routed hops came
out far slower (run timing-top-1); it also makes the delay cells that
hold repair had sized into the host inputs' own buffers plain buffers
again before it pads the inputs, and repairs slew in its last round. The
top's worst setup went from -174.5 to -90.6 ps at SS (TNS -237.2 to
-192.3 ns), its hold from -62.5 to -54.8 ps at FF, and no pin is over a
slew or load limit: sign-off's electrical check now passes on this
layout, and its timing checks read -90.4 ps of setup at SS, met at TT
and FF, and -50.3 ps of hold at FF (run signoff-top-7). The setup misses
lie on the transmit mid-span hops and at the host inputs; the hold
misses at the host inputs whose paths carry logic, where the 5% OCV on
the clock's 923 ps of insertion leaves almost no window between setup
and hold (run timing-top-1). Sign-off's DRC of the top now runs to its
verdict alone (8,823 s, run signoff-top-6, on the layout of run
route-top-11): one rule, M4.W.3, is broken, only inside the slices'
memory macros, on the pads of the slice's memory-grid vias over the
memories' M4 supply pins; the slice's own run, which takes the memories
as black boxes, finds none on the same pads, so the item stays open as a
'tool:' row. Sign-off's LVS of the top grew to 41.1 GB and was killed by
the memory guard (run signoff-top-7). Its crossings check, run for the
first time with the crossings listed, passes 4 of 6 items: the register
bridge's answer level reaches its synchroniser through a decode of the
core side's state, a fault of the RTL, and the core reset's register
after its synchroniser is taken as a first stage; its placement and grid
checks pass. No whole sign-off run of the top has ended, so the checks
that none has reached stand open in `signoff/pending` with reasons that
start with `tool:`, each naming the flow's own figure that stands in;
LVS, power and IR have none. RTL freeze is not declared: closing the
host inputs needs a register at the pin or less insertion, and the
transmit mid-span hop may need a third register, which would take
transmit latency to its limit of 12 cycles. The figures below come from
commit 7cae9f6's flow and the runs named in `runs/runs.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), slice | 709 ps, setup slack >= 0 | +4.3 ps (sign-off) | signoff-slice-2, whole run of f31f61a | Met |
| Hold at FF, slice | >= 0 with 8 ps uncertainty | +10.1 ps (sign-off) | signoff-slice-2, whole run of f31f61a | Met |
| Core clock at SS, slice, placed | WNS within 5% (-35 ps) | +34.9 ps | signoff-slice-2 | Met |
| Core clock at SS, top, placed | WNS within 5% (-35 ps) | -9.2 ps, TNS -0.38 ns | route-top-11 | Met |
| Core clock at SS, top, final layout | setup slack >= 0 | -90.6 ps, TNS -192.3 ns (extracted with vias); sign-off -90.4 ps | route-top-14, signoff-top-7 | Open |
| Hold at FF, top, final layout | >= 0 with 8 ps uncertainty | -54.8 ps, TNS -55.3 ns (extracted with vias); -52.3 ps at SS; sign-off -50.3 ps | route-top-14, signoff-top-7 | Open |
| Transmit latency, host pins to MAC pins | <= 12 cycles | 11 cycles | bench workload | Met in RTL simulation |
| 64-byte frames, receive, at host pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| 64-byte frames, transmit, at MAC pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| All ports to all streams | >= 3.4 beats a cycle | 4.75 | bench fan_in | Met in RTL simulation |
| Slice utilization | 62% at RTL freeze | 60.2% after routing | signoff-slice-2 | Met |
| Channel between slices | <= 12 um | 10.368 um | layout check | Met |
| Outline | about four times as wide as tall | 2,053.728 x 516.24 um (3.98) | floorplan | Met |
| SLVT share | <= 28% at each level | slice 10.1%, top 7.5% | route-top-14 | Met |
| Static IR drop | slice 0.3%, top 1.7%, 2% in sum | slice 0.206% (worse net); top not measured | signoff-slice-2, signoff-top-5 | Open at the top |
| Router violations | none | slice 0, top 0 | route-top-14 | Met |
| Scan chains | <= 2,500 flops a chain | slice 10 chains of 1,862; top 100 chains of at most 2,318 | scan shift on the final netlists of route-top-14 | Met |
| Mutants | 26 of 30 and 14 of 20 | slice 28 and 17, top 28 and 17 | signoff-slice-2, CI | Met |
| Coverage | 90% of lines and branches | slice 100% and 99.65%, top 99.8% and 98.9% | sign-off coverage | Met |
| Top cells | at most 90,000 synthesized (1.5 x 60,000) | 87,501 | route-top-11 | Met |
| Slice cells | 36,000 estimated | 59,322 at 24 channels | synth-first | Over the estimate |

CHANNELS is 24, the bottom of its accepted range, because no value in
range brings the slice near its estimated 36,000 cells (run synth-first).
The slice outline grew to 242.352 x 190.08 um to hold its cells under the
utilization target (run place-slice-wide).

What is closed: the specification and its review table, the RTL of every
unit at full size, the reference model and both self-checking testbenches
with their mutant bars and coverage, constraints for both modes at both
levels, the slice from RTL to a routed, filled and merged GDS with views
for each corner and its static drop, signed off by a whole run, the
placed timing of both levels, the top's detailed route with no router
violation, extraction with each via's resistance at both levels, and the
project's own checks: scan shift through every chain of the final
netlists, four-state runs after reset, pin tables for the MAC and host
teams, SLVT share, utilization, channels and the monitor keep-out. The
top's final netlist is proved equal to its RTL with the slices as black
boxes, and the slice's final netlist equal to its RTL. In the top's
second and third whole sign-off runs, its size, design, bench, coverage,
structure, equivalence and RTL checks passed before the runs were lost
(runs signoff-top-2 and signoff-top-3), and its corners, parasitics,
sdc, constrained and exceptions checks passed in a run of the timing
checks alone (run signoff-top-4), and its electrical check passed on
the layout of run route-top-14 (run signoff-top-7).

What is open, each with its figure in `signoff/pending`: the top's
timing after routing (setup -90.6 ps at SS on the transmit mid-span hop
and at the host inputs, hold -54.8 ps at FF at the host inputs) and the
slice pins' lead at FF (130.1 to 154.6 ps against the slice's 173.1 ps);
the top's DRC rule M4.W.3 inside the slices' memories, as judged at the
top only; the top's two crossing faults, the register bridge's answer
level decoded ahead of its synchroniser (a fault of the RTL) and the
core reset's branch register taken as a first stage; a whole sign-off
run of the top that ends, which the machine has not held; in flat
timing, the MAC inputs that miss hold at FF by up to 18.5 ps, the MAC
pins that miss setup at SS by up to 3.9 ps, and the configuration
request's data, short of hold by 9.8 ps (run flat-top-5); and RTL
freeze. Weaknesses known and not mended: the slice's equivalence proof
takes an x of the RTL as any value, so a read past the end of one of its
33 short tables is assumed never to happen rather than proved; the
survivors of the mutant runs are not proved equivalent, since the prover
ran out of memory; the slice pins are levelled at SS, and the trunk,
bound by its wires, keeps more of its delay at FF than the registers'
trees do, so the slice registers are clocked up to 43 ps after the top's
at FF; the levelling assumed 25 ps a delay buffer and overshot its aim
by 17 ps before the repair; the host inputs whose paths carry logic have
a setup and hold window that the clock's OCV shuts, so their padding
balances the two misses rather than meeting both; the MAC inputs'
padding is judged against the slice's FF view, which flat timing does
not confirm; the repair's own hold steps inside its setup repair undid
its third round, and its buffering of the crossbar hops leaves chains of
small inverters.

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

    make place THREADS=8       # both levels from RTL to detailed placement
    make pe_top-final THREADS=8  # both levels to their final layout and GDS
    make signoff THREADS=8     # whole sign-off runs, flat timing, own checks, hand-off views
    make ci THREADS=8          # the test command

`make ci THREADS=8` runs, at both levels, the sign-off inputs and mutants
(`signoff run --only lock,design,bench,mutants`), the flow at full size
through the final layout and GDS, the routing gate, the early sign-off
and floorplan check on the placed DEF, the equivalence proof, the
four-state runs, the layout and pin checks, and the bad-input cases of
the routing gate and the proof. A check listed in `.ci/open` with its
reason is reported as open. It ends with a line `N passed, N failed`.
The layout runs are pinned at eight threads, because a run repeats
exactly only at the same thread count. Build results go to `build/`,
which may be a link to a cache folder.

A clean clone of commit 2184546 (with an empty HOME) ran `.ci/run` in
9,074 s: all 21 checks passed and none was listed open. Its top and
slice final DEFs equal those of runs route-top-11, flat-top-4 and
signoff-top-5 byte for byte. The run took 2,444 s longer than that of
commit 7fb2f87; each of the top's three extractions in OpenROAD takes
about 7 minutes on one thread. The later commits change the repair
after routing to three rounds (run route-top-14), which adds about 20
minutes to the top's flow; no clean clone of them has run `.ci/run`
here. On the build of run route-top-14 the checks that read the new
layout were run one by one and passed: the routing gate, the
equivalence proof, the four-state run on the final netlist, the layout
and pin checks, the scan shift through all 100 chains, and the routing
gate's bad-input case.

Only SIGNOFF PASS from `signoff` at both levels signs the design off; the slice has it, the top does not.
