Static IR drop of the top
=========================

Cause
-----

Sign-off's IR check fed each net over its M9 pins and drew each slice's power
at the middle of every one of the slice's M6 supply straps. On rate_est-route6
the worst point was the middle of ``u_slice_nw``, and the spine's cells
dropped at most 8.2 mV::

    Total power      : 3.69e-01 W
    Worstcase IR drop: 3.38e-02 V
    Percentage drop  : 4.82 %

A slice draws 123 mA from each net, about 5.6 mA through each of its 22 full
straps. The top's M7 straps every 10.8 um were the only way down onto those
straps, and over the west slices the nearest ones ran 3.8 um (VDD) and 4.7 um
(VSS) from the middle. That length of a 0.288 um M6 strap is about 5 ohm. The
current file puts 4.7 mA on the last 3.8 um of the strap at y = 265.497 um,
23.5 mV of the 33.8. Over the east slices the nearest M7 strap ran 0.9 um from
the middle, and the drop there was 26.2 mV. The rest, about 10 mV, was the way
from the M9 straps, 10.8 um from the west slices' middle, along the M8 straps
every 21.6 um and down the M7 straps to the slices' M6.

Fix
---

The slices' macro grid now has straps of its own, set from the slice's outline
and pins. Pairs of M7 straps every 1.728 um, one pair on the slice's middle,
land on every M6 strap outside the bands, so that the middle of each strap is
0.43 um from a via of each net. M8 straps follow the slice's 5.4 um strap
pitch, one of each net beside each pair of M6 straps, so that the M7 between
an M8 strap and an M6 strap is at most about 1 um long. M9 runs every 10.8 um
instead of 21.6, which puts a strap of one net over each slice's middle and
one of the other net within 2.8 um. The spine keeps its grid.

Figures
-------

rate_est-route6 is the layout that sign-off judged before the change, and
rate_est-ir1 the same netlist routed with the new grid. The worst point of
rate_est-ir1 is a clock buffer in the spine at (134.514, 251.37), which the
change did not touch; the slices' middles now drop 4.8 to 5.0 mV::

    1.2044 % (at most 1.5), 8.43 mV at clkbuf_2_1_0_clk_spine (134.514, 251.37)
    1.189 % (at most 1.5), 8.32 mV at clkbuf_2_1_0_clk_spine (134.514, 251.64)

Setup and hold are the final stage's own figures, the worst over SS and FF on
extracted wires.

==============================  ===============  ===============
Figure                          rate_est-route6  rate_est-ir1
==============================  ===============  ===============
IR drop, VDD                    4.83%, 33.8 mV   1.20%, 8.43 mV
IR drop, VSS                    5.02%, 35.1 mV   1.19%, 8.32 mV
worst slice middle, VDD         33.8 mV          4.83 mV
worst slice middle, VSS         35.1 mV          5.03 mV
worst spine cell, VDD           8.2 mV           8.43 mV
detailed routing markers        0                0
M6 shapes in the bands          0                0
worst setup slack               +35.5 ps         +37.1 ps
worst hold slack                +6.9 ps          +9.1 ps
==============================  ===============  ===============

Not checked
-----------

Sign-off's grid and routing groups passed on rate_est-ir1, and its ir group
ran on the same final database and DEF, byte for byte, once the slice's own
run had written its report again. Without that report an earlier ir run
counted the slices at 0 mW and read only the spine's drop, 8.43 mV (1.20%)
at a clock buffer in the spine's middle.

The layout was built from the netlist of rate_est-route6, without the egress
turn change that reached the RTL after it. The kit's DRC deck did not run on
the new GDS, so the denser M8 and M9 and the narrow M7 to M8 vias where the
channel's M7 straps meet the north slices' M8 are checked only by the router's
checker. Sign-off's timing group did not run. The drop rests on the slice's
power from its own run, 86.4 mW of which 73.4 mW is in the memories, whose
models are typical only, so it is an estimate.
