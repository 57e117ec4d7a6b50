=====================================================================
Run signoff-top-6: the top's DRC alone, to its verdict
=====================================================================

Sign-off's DRC of the top, run alone with ``signoff run
signoff/pe_top.toml --only drc -j 7 --out FOLDER``, its process first in
line for the kernel's memory guard, on the final layout of run
route-top-11. Sign-off 1.6d.

1 Run
=====

A first try at ``-j 1`` read the layout's shapes and then checked about
two of its 2,143 windows a minute, so it was stopped after 35 minutes
and started again at ``-j 7``. That run read the shapes at up to 32.9
GB, wrote 2,143 windows of the die's 10,712 (a fifth) and checked them
in 7 KLayout processes of under 0.5 GB each, beside the sign-off
process at 17 to 18 GB. It ended after 8,823 s:

::

    OPEN  drc          3 of 4 items passed, 8823 s
            fail rule/M4.W.3: 6851 of 'M4 vertical width may not be an even integer
                 multiple of its minimum width' at (809.20, 133.97) in pe_top,
                 (809.41, 133.97) in pe_top, (814.81, 133.97) in pe_top and 6848 more;
                 stock blocks have none
            note: the deck ran on 2143 of the die's 10712 windows; --seed draws others
            note: 1906135 markers lie in 15 rules that stock blocks break too, and are not judged

The GDS holds every wire, via and pin of the database (``gds/wires``)
and the same cells (``gds/cells``), and the deck ran all 258 rules.

2 Diagnosis
===========

Every one of the 6,851 markers lies inside a slice (624 to 1,329 a
slice), and inside one of its memory macros: in each macro they repeat
at the same x offsets, 5.4 um apart, the pitch of the M5 straps of the
slice's memory grids. The kit's memories have no layout, and their cells
are empty in the slice's GDS. Read in the checked window, the marker at
(809.198, 133.92) is the M4 pad under a V4 via pair of one such strap,
0.216 um wide and 0.096 um tall: the height of the memory's M4 supply
pin in its LEF, which the pad covers, and four times M4's least width.
The slice's own run takes these memories as black boxes with their LEF
pins, and its DRC on 100 of its 500 windows found no M4.W.3 marker on
the same pads (run signoff-slice-2); the top's run, reading the same
slice GDS nested in its own, flags them. No marker lies in the top's
own shapes.

The same shapes pass at one level and fail at the other, so the item
stays open with a reason that starts with 'tool:'. No own check stands
in for DRC.
