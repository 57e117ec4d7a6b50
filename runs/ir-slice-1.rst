=====================================================
Run ir-slice-1: slice grid with straps twice as dense
=====================================================

The whole sign-off run of route-slice-1 read a static drop of 0.758% on
VDD and 0.536% on VSS against the slice's 0.3%, at 120.5 mW. The drop
is spread over the whole cell area at 1 to 5 mV, and is largest in and
beside the buffer row, so the grid between the M6 supply pins and the
rails is too thin everywhere rather than cut in one place. The memories
draw 97 mW of the total through their M4 pins, which join the grid only
where an M5 strap crosses them.

1 Trial
=======

The M5 and M6 straps were put at a pitch of 2.7 um in place of 5.4 um,
in a separate build of the same commit, and the slice was taken again to
its final layout, with sign-off's power and drop checks alone. The table
below compares the trials.

================ ============ ============ ========== ========== =========
Run              Drop VDD     Drop VSS     WNS SS     Router     Util (%)
================ ============ ============ ========== ========== =========
route-slice-1    0.758%       0.536%       +9.7 ps    0          59.8
Straps at 2.7 um 0.411%       0.372%       -14.6 ps   0          60.3
M5 0.216 um wide 0.629%       0.520%       +10.8 ps   n/a        n/a
================ ============ ============ ========== ========== =========

A second trial kept the pitch and widened the M5 straps from 0.12 to
0.216 um, which gives each rail crossing two cuts, and read 0.629% and
0.520%, with its worst points at the memories' clock buffers. With the
denser straps the worst drop moved to the clock tree's first buffers in
the middle of the slice (2.87 mV at 102.5 x 96.9 um). The denser grid took tracks from
the signals, and one path then missed setup by 14.6 ps, so the change was
not taken into the flow.

2 Next
======

The drop left is local: the root buffers of the clock tree and the
memory pins. Wider M5 straps over the buffer row, a strap under the
clock root and more M4 to M5 cuts at the memories come next, with the
setup path repaired. Sign-off counts the memories' Liberty clock energy
and the specification's 26 mW of macro power together, and the drop
target is held against that total.
