Flat timing of both levels
==========================

Run flat-1 linked the routed top (rate_est-route6) with the four copies of the
routed slice (rate_slice-route5) and read the parasitics that each level's
sign-off run extracted, the slice's once for each copy. It ran ``make
check-flat-ss`` and ``make check-flat-ff``, one corner a session, with the
top's constraints and propagated clocks. The top's layout predates the egress
turn fix in the RTL, which changes only the choice logic in ``rate_sum``.

Results
-------

==========================================  ==========  ==========  ===========
Figure                                      SS          FF          Limit
==========================================  ==========  ==========  ===========
setup WNS                                   +41.1 ps    +221.9 ps   0
hold WNS                                    +14.2 ps    +4.4 ps     0
clock sinks of both levels                  30,364      30,364
insertion from the ``clk`` port, latest     484.5 ps    291.9 ps    595 ps
skew over every sink, late arrivals         42.9 ps     30.2 ps     100 ps
skew over every sink, early arrivals        35.6 ps     27.1 ps
spine sinks against the slices' mean        -12.8 to    -15.7 to    plan +-15
                                            +30.1 ps    +14.5 ps
slice insertion from its pin (u_slice_nw)   249.4 ps    152.3 ps
slice spread (u_slice_nw)                   16.8 ps     13.4 ps     plan 30
==========================================  ==========  ==========  ===========

Setup, hold, skew and insertion meet the specification's limits at both
corners. The check still fails, on the slice budget:

::

    FAIL u_slice_nw insertion 249.4 ps, outside 253 to 274
    FAIL u_slice_nw output blk_data* changes 126.1 ps after the mean clock, before 140
    FAIL u_slice_nw output lvl_ready* changes 72.7 ps after the mean clock, before 74

Cause
-----

The budget was measured on the slice alone, with a 12 fF load on every output
and the pin slew of an ideal driver. The flat run differs in both: the top's
tree drives the slice pin, and the outputs see the top's real loads. We have
not yet traced which of the two moves the figures, so both are suspects. The
outputs change earlier than the budget's earliest figure by up to 14 ps at SS
and 4 ps at FF. Hold across the boundary is still met in the flat run.

The fix is a budget whose output windows come from the slice's views under the
pin slew and loads that the routed top gives, and a new flat run against it.
It stays open in the pending list.
