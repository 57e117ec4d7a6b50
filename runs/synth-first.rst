===========================================
Run synth-first: first synthesis of a slice
===========================================

The slice was synthesized at full size at the slow corner (SS, RVT first,
LVT and SLVT allowed), with the slice's functional constraints, once at 80
channels and once at 24. Both runs used the committed synthesis script and
four threads.

1 Results
=========

The two runs are compared below.

========== ========= ========= ============ ============================
CHANNELS   Cells     Registers Area (um2)   Estimated setup at 709 ps
========== ========= ========= ============ ============================
80         81,037    26,087    28,086       -55 ps
24         58,064    18,779    24,024       -84 ps
========== ========= ========= ============ ============================

In the 24-channel run the estimated worst path runs from the transmit
lookup's pending flags (``u_tx_ctrl.lookup_pending``) through the record
multiplexer to the address pins of the transmit policer memory
(``u_policer_tx.u_state.u_macro``). In the 80-channel run it runs from the
policer's cycle counter to that memory's write data.

2 Decision
==========

The slice costs about 410 cells a channel above a fixed 48,000. No value
in the accepted range reaches 36,000 cells, so CHANNELS is set to 24, the
nearest. At 24 channels the cells take about 9,200 um2 beside 14,827 um2
of macros, which is 69% of the 216 x 162 um outline before placement,
against 62% planned. The fixed part is reduced in the RTL before freeze.
The transmit lookup address path through the record multiplexer is the
first timing fix.

3 Not checked
=============

The path report of these runs times nets without their layout buffers and
is far more pessimistic than the estimate; only the estimate is quoted.
