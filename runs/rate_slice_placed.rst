Placed slice
============

Run
---

The slice was synthesized at SS with RVT and LVT cells, floorplanned with its
memories, pins, M6 bands, taps and grid, given scan flops, placed once for the
scan order, stitched into eight chains and placed again, timing-driven, with
port buffering, electrical repair, setup repair and detailed placement. Slack
is at SS with ideal clocks, the SDC's 5% derates and 30 ps of setup
uncertainty. We ran the RTL's default depth of 64 and the planned depth of 96,
the latter by a parameter override. Each run takes about 20 seconds from RTL
to placed DEF on four threads, and repeats exactly.

Figures
-------

========================================  ===========  ===========
Figure                                    Depth 64     Depth 96
========================================  ===========  ===========
cells after placement, taps aside         21,809       26,455
flops, all scan                           5,062        6,028
placed cell area, memories aside          3,534 um2    4,176 um2
utilization, memories and taps included   48%          51%
SLVT share of cells                       3.5%         3.9%
worst setup slack, placed                 +44.0 ps     +43.5 ps
total negative slack                      0            0
worst hold slack, ideal clocks            +27.8 ps     +27.6 ps
worst setup slack after global route      +29.9 ps     +32.6 ps
global routing overflow                   0            0
scan chain length                         632 to 633   753 to 754
========================================  ===========  ===========

Worst endpoints by unit at depth 96
-----------------------------------

==========================  ========  ===================================================
Unit                        Slack ps  Endpoint
==========================  ========  ===================================================
lane 1 level buffer         43.5      ``u_lane1.u_level_buffer.g_flops.levels[25][3]``
lane 1                      45.9      ``u_lane1.previous_zero``
lane 0                      48.1      ``u_lane0.previous_zero``
lane 2 level buffer         55.9      ``u_lane2.u_level_buffer.count[9]``
lane 3 energy map           63.1      bank 0 register file pins
lane 2                      66.8      ``u_lane2.sum[18]``
==========================  ========  ===================================================

The worst path runs from the lane 1 input word through the FIFO's write
decode, whose enable fans out to 16 and 18 loads behind two rebuffers, into one
level register. It meets with 43.5 ps, so the RTL needs no change for
placement.

Checks
------

The placed netlist was proved equal to the RTL with ``scan_en`` held low in 7
seconds. The same check on a copy of the netlist with one AND input moved to
the gate's other input ended NOT-EQUIVALENT (exit 1).

The floorplan check passed on both placements. On a copy of the depth-64 DEF
with lane 0's cost table turned to N it failed::

    FAIL cost table u_lane0.u_cost_table.u_macro is N, not FN (pins to the east)
    0 passed, 1 failed

and on a chain list with two flops swapped it failed on the three links
around them. Early sign-off of the placed DEF passed lock, taps, sdc,
constrained and exceptions in both modes.

Not done
--------

Clock tree, hold repair and routing are not part of this run, so hold and the
utilization of the routed slice are still open. The views for the top come
from this placement, with an ideal clock, and are estimates.
