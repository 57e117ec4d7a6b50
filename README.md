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

The picture shows the placed top (run place-top-4): the eight slices along
the south edge, the monitor keep-out above slice 5, and the crossbar's
register groups in bands above them.

## Status

The design is **not signed off**. Both levels are built at full size from
RTL through detailed placement. No level has a clock tree, routing or GDS
yet, so most sign-off checks cannot run and are listed in
`signoff/pending`. The figures below come from commit c3b3269 and
the runs named in `runs/runs.rst`; the mutant counts from commit 11582a2.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), slice | 709 ps, setup slack >= 0 | +16.0 ps | place-slice-24 | Placed, ideal clocks |
| Core clock at SS, top | 709 ps, setup slack >= 0 | -349.7 ps (TNS -176 ns) | place-top-4 | Open |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | slice +26.1 ps, top +31.4 ps at SS with ideal clocks; FF not run | place-slice-24, place-top-4 | Open |
| Transmit latency, host pins to MAC pins | <= 12 cycles | 10 cycles | bench workload | Met in RTL simulation |
| 64-byte frames, receive, at host pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| 64-byte frames, transmit, at MAC pins | <= 4.0 cycles a frame | 4.000 | bench workload | Met in RTL simulation |
| All ports to all streams | >= 3.4 beats a cycle | 4.75 | bench fan_in | Met in RTL simulation |
| Slice utilization | 62% at RTL freeze | 68.8% | place-slice-24 | Open |
| Channel between slices | <= 12 um | 10.368 um | floorplan check | Met |
| SLVT share | <= 28% at each level | slice 9.6%, top 3.4% | place-slice-24, place-top-4 | Met at placement |
| Static IR drop | <= 2% a rail (0.3% slice, 1.7% top) | not measured on a final layout | none | Open |
| Scan chains | <= 2,500 flops a chain | slice 10 chains of 1,862; top 19 chains of about 2,210 and one of 128 | place-slice-24, place-top-3 | Met at placement |
| Slice cells | 36,000 estimated | 59,322 at 24 channels | synth-first | Over the estimate |

CHANNELS is 24, the bottom of its accepted range, because no value in
range brings the slice near its estimated 36,000 cells (run synth-first).

What is closed: the specification and its review table, the RTL of every
unit at full size, the reference model and both self-checking testbenches
(every run passes, and the slice's mutants are caught 28 of 30 and 17 of
20), constraints for both modes at both levels, and the flow through
detailed placement at both levels with scan stitched. What
is open: setup at the top after placement, slice utilization, the clock
trees, routing, GDS and every sign-off check that needs them, flat timing
across both levels, coverage, the mutant bars at the top (17 of 30 and 9
of 20 caught, against 26 and 14), and the hand-off views. `signoff/pending` lists each open sign-off item with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `pe_top.sv` is written by `scripts/gen_pe_top.py` |
| `models/` | Behavioral models of the SRAM macros and of the kit's clock gate for simulation |
| `model/`, `tb/` | Reference model and the top and slice testbenches |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | Layout scripts by stage, and each level's settings |
| `tools/` | Tool include, synthesis script and stage driver, with the tool versions (see `tools/README.rst`) |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | Floorplan check and the top-level generator |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and run records |

## Building and testing

The flow needs the installed tools named in `tools/README.rst`, the ASAP7
platform of the installed flow scripts, and the sign-off command
`signoff`, which judges the design and is needed for the tests.

    make place      # both levels from RTL to detailed placement
    make ci         # the test command

`make ci` runs, at both levels, the sign-off inputs and mutants
(`signoff run --only lock,design,bench,mutants`), the flow at full size
through placement, the early sign-off on the placed DEF and the floorplan
check. It ends with a
line `N passed, N failed`. Build results go to `build/`, which may be a
link to a cache folder.

Only SIGNOFF PASS from `signoff` at both levels signs the design off.
