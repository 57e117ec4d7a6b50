=====================================================================
Run timing-top-1: where the top's setup and hold misses come from
=====================================================================

The final layout of run route-top-11 was read again in the flow's own
timer, at SS alone, with its extracted SPEF and the functional SDC read
after it, as the final stage reads them. Sessions of this kind only read
the layout; their scripts are not part of the flow. The counts differ a
little from the final stage's (9,998 ends in sign-off, 10,403 here),
which times SS and FF in one session.

1 Setup misses by group
=======================

Every end that misses setup at SS, with its worst start point, grouped
by start and end.

=============================================== ====== ======== =======
Group                                           Ends   Worst ps TNS ns
=============================================== ====== ======== =======
Host transmit inputs to transmit FIFO entries    4,292   -164.2   -81.4
Receive beat to receive FIFO entries             3,055    -64.9   -64.5
Host rx_tready to receive output registers       1,169   -134.1   -56.9
Transmit mid-span hops                             971   -174.5   -33.8
Receive mid-span hops                              460    -86.1    -8.4
Slice to MAC outputs                               197     -8.8    -0.8
Host tvalid to transmit control                     79    -99.9    -4.4
Transmit launch to first mid-span                   36    -50.5    -0.6
MAC inputs to slices                                67    -19.7    -0.3
Other (grant return, receive select)                77   -152.6    -1.4
=============================================== ====== ======== =======

2 The clock tree's insertion and the 5% OCV
===========================================

The registers' mean clock latency is 923.2 ps at SS. Along the worst
path's launch clock: the root and the two levelling buffers of the ECO
(164 ps), the register trunk to its tap (447 ps, about 0.4 ps/um), seven
delay buffers of the tree's levelling (182 ps), and the tap group's
tree (146 ps). With the required 5% OCV on both sides, the late and the
early arrival of one register differ by about 116 ps at SS (886.5 ps
against 770.8 ps for a transmit FIFO entry). Only the path that two
registers share is credited back: 21 ps for the worst hop, whose ends
sit on different taps.

The host inputs' budgets refer to a register clock pin near the mean,
whose arrival is derated the same way. For a host data input into a
FIFO entry, setup and hold slack at SS add up to the period, less the
external delay (340 ps), the uncertainties (29 ps), the flop's setup and
hold (65 ps), the OCV on both clock arrivals (about 235 ps) and the
path's own max-min spread, which leaves about 40 ps before the path
spreads at all. The window cannot be moved by skew, since a later
capture clock helps setup as much as it costs hold.

Within a unit the registers come out of routing close together: each
clock gate's registers within 7.2 ps of one another, each tap group's
within 13.2 ps. The unit means span 877.9 to 977.5 ps at SS. The worst
hop's capture unit is 10.6 ps later than its launch unit, so its 112 ps
of clock pessimism is the OCV, not skew.

3 Delay cells in the host inputs' buffers
=========================================

The worst host data input, ``host0_tx_tdata[48]``, reaches its eight
FIFO entries through two HB1xp67 delay cells, its input buffer and one
rebuffer, 295 ps at SS (222 ps early). It misses setup by 164.2 ps and
meets hold at SS by 143.8 ps. The repair after routing had run hold
steps inside its setup repair, which sized buffers into delay cells.
The input step of the ECO then takes out only the buffers named as hold
buffers, so these two stayed. Host ``rx_tready`` enters through an
HB1xp67 input buffer too (95.5 ps).

4 Estimate against extraction on the crossbar hops
==================================================

The same final netlist was timed with its extracted wires and with the
placement estimate that the ECO's repair uses for the wires it changes
(M4 and M5, the platform's values).

=========================================== ========= ========== ======
Path                                        Extracted Estimated  Diff.
=========================================== ========= ========== ======
Mid-span hop, 20 inverters, 587 um, slack   -174.5    +106.3     280.8
Receive beat to FIFO entry, slack           -64.9     +30.4      95.3
Launch to first mid-span, slack             -50.5     +155.9     206.4
=========================================== ========= ========== ======

On the mid-span hop the stage loads were 1.1 to 2.1 times their
estimate and the data path took 660 ps against 394 ps. Over 1,500
two-pin nets of 40 to 200 um across the die, the extracted wire
capacitance was 1.03 times the estimate in sum, so the difference lies
in the crossbar band, where the wires detour between M4 and M7 and run
beside others. Scaled estimates were also tried on the same paths:

=============================== ========= ========== ========== ========
Resistance, capacitance factor  Mid-span  Receive    Launch     WNS
=============================== ========= ========== ========== ========
1.0, 1.0                        +120.8    +48.9      +155.9     -234.1
1.0, 1.5                        +36.8     -32.1      +12.7      -380.0
1.3, 1.7                        +2.0      -64.1      -43.2      -446.0
1.3, 2.0                        -48.4     -113.0     -123.0     -782.4
Extracted                       -174.5    -64.9      -50.5      -174.5
=============================== ========= ========== ========== ========

No single factor fits: the factor that matches the receive path leaves
the mid-span hop 176 ps optimistic and makes the worst end 270 ps worse
than extracted. The ECO's log agrees: its setup repair reached -25.6 ps
on its estimates before its hold steps, and the routed result was
-174.5 ps.

5 Next
======

- A second round of repair on the first round's extracted wires, for the
  hops whose routed wires come out slower than estimated.
- Delay cells in an input's own buffers made plain buffers again before
  the input padding, so that each input takes only the padding it needs.
- Less insertion: every 100 ps of unshared insertion costs about 10 ps
  on each side of a path at SS. The slice trunk and the register trunk
  run about 1,200 um at 0.4 to 0.5 ps/um, and the slice registers sit
  285.5 ps below the slice pin, so the top's registers are levelled up
  to about 920 ps.
