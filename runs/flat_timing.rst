Flat timing of both levels
==========================

Flat timing links the routed top with four copies of the routed slice and reads
the parasitics that each level's sign-off run extracted, the slice's once for
each copy. ``make check-flat-ss`` and ``make check-flat-ff`` run it one corner
a session, with the top's constraints and propagated clocks, and hold every
slice to its budget.

First run
---------

Run flat-1 linked the routed top of rate_est-route6 with the routed slice of
rate_slice-route5. The top's layout predates the egress turn fix in the RTL,
which changes only the choice logic in ``rate_sum``.

Results
~~~~~~~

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
~~~~~

The budget was measured on the slice alone, with a BUFx2 driving every input
and the clock, and 12 fF on every output. The top's tree drives the slice pin
with a sharper edge, which shortens the slice's insertion, and most outputs
see under 10 fF, which lets them change earlier. The
outputs changed earlier than the budget's earliest figure by up to 14 ps at SS
and 4 ps at FF. Hold across the boundary was still met in the flat run.

Fix
~~~

The budget is now measured at both ends of a stated range of pin conditions
(slew at ``clk``, slew at the other inputs, load on each output), with no
driving cell, and each window covers both ends. The check reads the
conditions that the top actually gives each slice and fails a slice that lies
outside the budget's range, since the windows say nothing there. The slice
budget document gives the ranges and the windows. With a budget that narrows
the ranges to 10 to 15 ps at ``clk`` and 0.5 to 5 fF on the outputs, the
check fails every slice on the routed top, as it must::

    FAIL u_slice_nw clk slew 9.4 ps, outside 10 to 15
    FAIL u_slice_nw output loads 0.72 to 9.32 fF, outside 0.5 to 5
    CHECK FAIL

Budget at both ends of the pin conditions
-----------------------------------------

Run flat-2 linked the top of rate_est-route9 with the slice of
rate_slice-route6, in its corrected outline, against the new budget, on the
parasitics of the --only runs of both levels. Run flat-3 repeated it on the
parasitics of the whole sign-off runs (rate_slice-signoff7 and the top's whole
run), and gave the same figures. Both corners pass::

    FIGURE setup_wns_ps 30.2
    FIGURE hold_wns_ps 16.5
    FIGURE clock_skew_ps 38.1
    FIGURE clock_insertion_ps 496.6
    CHECK PASS

==========================================  ==========  ==========  ===========
Figure (flat-3)                             SS          FF          Limit
==========================================  ==========  ==========  ===========
setup WNS                                   +30.2 ps    +222.1 ps   0
hold WNS                                    +16.5 ps    +1.5 ps     0
clock sinks of both levels                  30,364      30,364
insertion from the ``clk`` port, latest     496.6 ps    297.8 ps    595 ps
skew over every sink, late arrivals         38.1 ps     19.1 ps     100 ps
skew over every sink, early arrivals        35.2 ps     18.5 ps
spine sinks against the slices' mean        +5.7 to     -6.5 to     plan +-15
                                            +29.9 ps    +11.7 ps
slice ``clk`` pins                          198.8 to    120.8 to
                                            202.9 ps    124.7 ps
slice insertion from its pin                265.1 to    162.5 to    budget
                                            265.2 ps    162.6 ps
slice spread                                11.2 ps     10.4 ps     plan 30
slew at the slice ``clk`` pins              9.2 to      5.5 to      budget
                                            9.5 ps      5.8 ps
==========================================  ==========  ==========  ===========

The top gives the slices 14 to 94 ps of slew at their other inputs at SS and 8
to 56 ps at FF, and hangs 0.68 to 9.85 fF on their outputs, all inside the
budget's ranges. Every input and output window of every slice is met.

Setup's worst path runs from the egress register to ``rate_data[15]``, and
hold's from ``lvl_data[245]`` to the skid register of stream 7 at FF, with
1.5 ps to spare. The port inputs carry both the tightest hold and a tight
setup (see the record of rate_est-route10), so their hold margin stays small.

Skew with the constraints' 5% derates applied to both ends, the latest late
arrival against the earliest early one, reads 98.7 ps at SS and 54.9 ps at FF.
The specification's skew is that of the propagated arrivals, which the table
gives.

Not checked
~~~~~~~~~~~

Flat timing ran in mode ``func`` alone. Scan shift across the boundary is
timed by each level's own sign-off run, in mode ``shift``, against the slice's
views. ``lvl_data[125:124]`` of each slice have no budget window, since lane 3
never reads them.
