Top clock tree
==============

Run
---

The clock stage builds the trunk and branches by script, then the trees of
the spine, of the expansion clock gate and of ``pclk``, and repairs setup and
hold at SS and FF on placement estimates. The slice's views were still those
of the placed slice, so the layout read the slice through a copy of its views
that carries the budget's 250 ps of insertion at SS and 145 ps at FF.

Cause
-----

In the first run, rate_est-cts1, the clock gate was one more sink of the
spine's tree, and the tree builder did not balance the 693 registers behind
it. They came 200 ps after the spine's other registers at SS. The memories
hung on the nearest leaf of the tree, and the probability table's clock pin
lies 52 um from it, so it came 50 ps late. The spine's tree itself was 80 ps
short of the slices' registers. Setup seemed to miss by 199 ps, but only on
paths from ``scan_en`` into ``pclk``'s registers, which the flow times because
it leaves ``scan_en`` free and which both sign-off modes stop by case analysis::

    clock ss slices       4 sinks    511.9   512.3   512.8 ps
    clock ss memories     2 sinks    468.2   475.5   482.9 ps
    clock ss gated      693 sinks    632.3   633.6   637.1 ps
    clock ss spine     5495 sinks    430.1   432.4   482.9 ps
    clock ss skew over both levels 207.0 ps, insertion 637.1 ps

Fix
---

The clock gate has its own root at the centre, and the script adds delay
cells before each root until its registers meet the slices'. Each memory gets
a buffer beside its clock pin, fed from the tree level whose arrival it meets
best. The trunk lost its buffer at the port, whose driver now takes the
first 62 um, and so one stage of delay. The SDC drops the paths from ``scan_en`` into ``pclk`` when the flow leaves
``scan_en`` free, with its reason beside it.

Figures
-------

Run rate_est-cts2 is commit 10b7bdc, on the same estimates.

==============================  =============  =============
Figure                          rate_est-cts1  rate_est-cts2
==============================  =============  =============
skew over the top's sinks, SS   207.0 ps       46.6 ps
skew over the top's sinks, FF   120.0 ps       30.0 ps
insertion, SS                   637.1 ps       545.6 ps
worst setup slack               -199.3 ps      +0.2 ps
total negative slack            -35,245 ps     0
worst hold slack                +5.9 ps        +6.6 ps
hold cells                      2,097          1,759
hold cell area                  2.8%           2.6%
==============================  =============  =============

Both runs rest on the budget, not on a routed slice, and are estimates.

Clock cells in LVT
------------------

On the routed slice's views, rate_est-route5 met the slices' mean with the
spine's registers at SS but ran 14 ps ahead at FF, the gated registers 22 ps
and the memories 26 ps. Its clock cells were RVT, which gain more from SS to
FF than the slice's LVT tree. In rate_est-route6 the trunk, the trees, the
delay cells and the expansion gate are LVT. Both runs are on extracted wires.

=================================  ===============  ===============
Figure                             rate_est-route5  rate_est-route6
=================================  ===============  ===============
slice pins' arrival, SS            216.2 ps         181.2 ps
spine from the slices' mean, SS    +12.9 ps         +8.6 ps
spine from the slices' mean, FF    -14.2 ps         -4.9 ps
gated from the slices' mean, FF    -22.5 ps         -15.8 ps
memories from the slices' mean, F  F -26.1 ps       -10.2 ps
skew over the top's sinks, SS      42.2 ps          38.9 ps
skew over the top's sinks, FF      27.4 ps          24.7 ps
insertion, SS                      486.3 ps         442.4 ps
worst setup slack                  +32.2 ps         +35.5 ps
worst hold slack                   +7.7 ps          +6.9 ps
hold cells                         4,339            4,162
=================================  ===============  ===============
