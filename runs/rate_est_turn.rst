Egress turns
============

The interface specification now states how the slices take turns at egress,
so that the order of waiting rates has a bound that a test can see. The
testbench's ``backpressure`` run got a check of that bound, with a new case,
``turns``, in which slices 1 to 3 keep short candidates waiting while slice 0
sends one candidate at a time.

Cause
-----

On the RTL of the routed top rate_est-route6 the check failed::

    BENCH ERROR 37151.899 ns, clk cycle 44137: case backpressure: 4 rates of
    other slices left while slice 3 had candidate 272 complete

``rate_sum`` loads its next grant in the cycle that takes the current one, but
its turn pointer then still named the slice taken before. Each choice lagged
one rate, so with several slices waiting and ``rate_ready`` high the rates left
in pairs (2, 2, 3, 3, 0, 1, 1, 2, ...) and a candidate was passed by up to six
rates of other slices.

Fix
---

The choice is now made from both turn masks, the one held and the one that
follows the grant being taken, and the take picks between them, so
``rate_ready`` still drives only the last select. The top was rebuilt from
synthesis as rate_est-route7.

Figures
-------

===================================  ================  ================
Figure                               rate_est-route6   rate_est-route7
===================================  ================  ================
``test=backpressure``                FAIL              PASS
mutants, all (bar 26 of 30)          25 of 30          26 of 30
mutants, control (bar 14 of 20)      18 of 20          18 of 20
sign-off setup slack, SS             +42.6 ps          +42.9 ps
sign-off hold slack, FF              +4.0 ps           +6.0 ps
skew over the top's sinks, sign-off  --                26.9 ps
hold cells                           4,162, 4.7%       4,137, 4.7%
===================================  ================  ================

The route7 figures come from a sign-off run of the timing and logic groups
alone (``--only timing,logic``), which passed all thirteen checks. The layout,
deck and project groups have not been run on route7.
