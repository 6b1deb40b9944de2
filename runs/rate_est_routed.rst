Routed top
==========

Run
---

The routing stage routes the clocked top globally on M2 to M7, repairs
design, setup and hold on the global routes, routes in detail and fills the
rows. The final stage times the routed top on extracted wires at SS and FF,
and the GDS takes in the routed slice's own. From rate_est-route2 on, the
slice's views are those of the routed slice.

Cause
-----

The first detailed route, rate_est-route1, left 46 markers. Forty-five were
M6 spacing between the spine's VDD straps and the west and east slices: the
grid generator ended each M6 strap 54 nm from a slice, and the slice's M6
fills its whole outline::

    violation type: Metal Spacing
        srcs: net:VDD inst:u_slice_sw
        bbox = (121.3380, 0.7530) - (121.3920, 1.0410) on Layer M6

The last was a short of ``scan_in[20]`` with ``u_slice_se``. Port placement
had put its M7 pin on the last track inside the spine, at x = 169.936 um, and
the via down to M6 reached 25 nm into the slice.

Fix
---

The slices' macro grid has a halo of 0.2 um, which keeps the spine's M6
straps clear of them, and port placement leaves 0.3 um of the spine's edge
free beside each slice. With 736 ports the edge still has spare places.
In rate_est-route3 the trunk's rule asks for double spacing alone, because
the router wrote the double width at the least width anyway.

Figures
-------

Slack of rate_est-route1 is at the budget's insertion, before the routed
slice views. Setup and hold are the worst over SS and FF on extracted wires.

==============================  ===============  ===============  ===============
Figure                          rate_est-route1  rate_est-route2  rate_est-route3
==============================  ===============  ===============  ===============
global routing overflow         0                0                0
detailed routing markers        46               0                0
worst setup slack               +37.5 ps         +25.0 ps         +40.7 ps
worst hold slack                +7.7 ps          +7.2 ps          +7.9 ps
skew over the top's sinks, SS   36.5 ps          29.0 ps          31.3 ps
skew over the top's sinks, FF   25.8 ps          25.2 ps          22.8 ps
insertion, SS                   514.1 ps         484.1 ps         493.9 ps
hold cells                      --               4,573            4,259
hold cell area                  --               5.0%             4.6%
==============================  ===============  ===============  ===============

Sign-off's timing group passed in both modes at SS, TT and FF on
rate_est-route2, with 28.1 ps of setup and 7.2 ps of hold slack over all of
them. The slice enters by its Liberty views, and the memories by their
typical view under a 10% derate, so these figures are estimates.

The worst setup path on rate_est-route2 runs in ``rate_sum`` of slice 2, from
a lane's tag-match flag through the match logic and five full adders of the
accumulator's carry::

    hit_q[11]/QN                 fanout 6, then a buffer to 21 loads
    match logic                  9 gates, 316 ps
    FAx1 carry chain             5 stages, 196 ps
    acc_q[11][25]/D              slack +25.0 ps

Rows of rate_est-route3 hold 46,850 cells besides taps and fill, 6,238 um2 of
them, with 7.9% SLVT. Global routing took 1.4 s and detailed routing 14 s on
four threads.

Sign-off of rate_est-route3
---------------------------

The whole run on rate_est-route3 took 76 minutes on four cores, 65 of them in
the DRC deck, which ran on 222 of the die's 1,110 windows. It passed drc, lvs,
routing, placement, macros, grid, equiv, rtl, crossings, size and every timing
check, with 47.8 ps of setup and 7.9 ps of hold slack. It failed these:

==========  ===========================================================
Check       Cause
==========  ===========================================================
bench and   the design description had no bench when the run began, so
the rest    design, bench, coverage, mutants, gatesim, power, ir and
            goals had nothing to run
structure   ``apb_paddr[1:0]`` are unread, since the APB block decodes
            word addresses, and were not yet listed
levels      the slice's own whole run said FAIL
record      no figures of the top were recorded yet
==========  ===========================================================

The RTL of the APB block changed during the run, so the layout was built
again from synthesis as rate_est-route4. There the gate's tree took three
delay cells and came 31 ps past the slices on estimates. The aligning step
now takes back a cell that steps too far and sizes the one before it, which
gave rate_est-route5.

===============================  ===============  ===============
Figure                           rate_est-route4  rate_est-route5
===============================  ===============  ===============
worst setup slack, extracted     +25.8 ps         +32.2 ps
worst hold slack, extracted      +7.0 ps          +7.7 ps
skew over the top's sinks, SS    42.5 ps          42.2 ps
skew over the top's sinks, FF    26.9 ps          27.4 ps
gated registers from slices, SS  +20.0 ps         +2.1 ps
gated registers from slices, FF  -14.5 ps         -22.5 ps
hold cells                       4,497, 4.9%      4,339, 4.8%
cells, taps and fill aside       46,804           46,587
detailed routing markers         0                0
===============================  ===============  ===============

The gate's registers now sit on the slices at SS and 22 ps ahead at FF, the
wider of the two misses being the one that the extracted wires moved.

Sign-off of rate_est-route6
---------------------------

Rate_est-route6 has LVT clock cells (see "Top clock tree") and is the layout
that the rules build now. Sign-off ran on it with every check but drc, since a
whole run did not fit before the hand-over. It passed the bench, coverage,
equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs,
power and every timing check in both modes at SS, TT and FF, and the levels
check passed on its own once the slice's whole run said PASS::

    PASS  slack        42 of 42 items passed, 709 s
    PASS  clocks       16 of 16 items passed, 1560 s
    PASS  lvs          7 of 7 items passed, 654 s
    PASS  levels       1 of 1 items passed, 14 s
    FAIL  ir           0 of 2 items passed, 1200 s
            fail drop/VDD: 4.8253 % (at most 1.5), 33.8 mV at u_slice_nw (60.091, 276.813)

Three checks fail. The static drop reaches 4.8% on VDD and 5.0% on VSS at the
middle of each slice, where sign-off draws the slice's 86.4 mW of its own run
at one point, while the spine's own cells stay within 1%. The earlier runs
passed ir only because the slices then drew no power. Gate-level simulation
stops at time 0 from random and all-ones starts, in the slice's assertion
that no table write comes while a lane is busy, whose disable term has no
reset. The mutant score belongs to the testbench. The rows in the pending list
give the figures.

================================  ====================
Figure                            rate_est-route6
================================  ====================
worst setup slack, extracted      +35.5 ps
worst hold slack, extracted       +6.9 ps
worst setup slack, sign-off       +42.6 ps at SS
worst hold slack, sign-off        +4.0 ps at FF
skew over the top's sinks, SS     38.9 ps
skew over the top's sinks, FF     24.7 ps
insertion, SS                     442.4 ps
insertion, FF                     264.8 ps
hold cells                        4,162, 4.7% of area
cells, taps and fill aside        46,509
cell area                         6,209 um2
SLVT share of cells               7.3%
detailed routing markers          0
================================  ====================
