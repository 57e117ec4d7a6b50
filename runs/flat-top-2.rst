==================================================
Run flat-top-2: flat timing on the routed top
==================================================

The flat timing script (``make flat-timing``) timed the final top of run
route-top-8 with each slice copy's final netlist and its extracted
parasitics, read under the copy's instance, in both modes at SS and FF.
Both levels now carry extracted parasitics, so the slice pin budgets are
measured against a finished layout for the first time. Each corner took
under a minute with eight threads.

1 Result
========

The table below gives the worst slack of each run, with run flat-top-1
for comparison.

========== ================ ================
Run        flat-top-1       flat-top-2
========== ================ ================
func SS    -254.5 / +2.2    -189.2 / -57.6
func FF    +20.6 / -1.3     +48.7 / -35.5
shift SS   +1,272.7 / +2.2  +1,517.4 / -57.6
shift FF   +2,494.9 / -1.3  +2,672.8 / -35.5
========== ================ ================

Each cell gives setup / hold in ps. The slack of each slice pin group is
in the integration notes, section 4. Every group meets setup at SS but
the transmit data into the slices (-55.1 ps, into slice 5), and the MAC
inputs miss hold at FF by 3.7 to 26.2 ps.

2 Diagnosis
===========

The worst slack of the design lies in the top's host ports, as in run
route-top-8. The transmit data miss runs from a column register of the
top, clocked about 120 ps after the slice's input register, through
about 300 ps of hold and slew buffers that the top's earlier repairs put
on the hop. The MAC input misses come from the top's clock: its slice
pins lead the register mean by 251 to 270 ps where the slice's registers
average 288.5 ps, and the repair on the routed layout leaves hold out.

3 Next
======

No slice budget is changed. The top's trunk must be levelled on
extracted wires, and its hold repaired there without the router
failing again.
