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

The first pair of runs used the lane as first committed. The second pair
followed the lane's later fixes (memory selects kept in range, the table write
assertion) and put every memory on whole sites and rows.

========================================  ==========  ==========  ==========  ==========
Figure                                    64, first   96, first   64, second  96, second
========================================  ==========  ==========  ==========  ==========
cells after synthesis                     20,242      24,677      20,221      23,738
cells after placement, taps aside         21,809      26,455      21,816      25,494
placed cell area, memories aside (um2)    3,534       4,176       3,529       4,146
utilization, memories and taps included   48%         51%         48%         51%
SLVT share of cells                       3.5%        3.9%        3.1%        4.3%
worst setup slack, placed (ps)            +44.0       +43.5       +41.8       +57.6
total negative slack                      0           0           0           0
worst hold slack, ideal clocks (ps)       +27.8       +27.6       +27.7       +27.7
setup slack after global route (ps)       +29.9       +32.6       +40.3       +43.5
global routing overflow                   0           0           0           0
scan chain length                         632 to 633  753 to 754  632 to 633  753 to 754
========================================  ==========  ==========  ==========  ==========

Worst endpoints by unit, second run at depth 96
-----------------------------------------------

==========================  ========  ===================================================
Unit                        Slack ps  Endpoint
==========================  ========  ===================================================
lane 1                      57.6      ``u_lane1.previous_zero``
lane 1 scan walker          70.8      ``u_lane1.u_scan.row[1]``
lane 2                      71.0      ``u_lane2.block_eob[1]``
lane 3                      75.0      ``u_lane3.previous_zero``
lane 0                      76.0      ``u_lane0.previous_zero``
lane 2 level buffer         88.1      ``u_lane2.u_level_buffer.count[6]``
==========================  ========  ===================================================

The worst path starts at lane 1's level buffer read pointer, whose decode
drives 67 loads through an OR2x6 and two rebuffers into the FIFO's read
multiplexer, and ends at ``previous_zero``. It meets with 57.6 ps, so the RTL
needs no change for placement. The read-pointer decode is the first place to
look if the lane grows.

Repeats
-------

A run repeats exactly from the same inputs. Computing the band edges exactly
instead of from rounded fractions moved one band edge by 1 nm, and that alone
moved the worst slack from +41.8 to +53.1 ps at depth 64 and from +57.6 to
+33.7 ps at depth 96, with lane 0's ``previous_zero`` the worst endpoint in
the latter. Global routing stayed without overflow. The spread of about 25 ps
is the noise of placement and repair, and all runs keep well clear of the
bar of -42 ps.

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
