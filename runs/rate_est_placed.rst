Placed top
==========

Run
---

The top was synthesized with the slices as black boxes, timed by the slow
view of the placed slice, then floorplanned, scan-stitched and placed with
timing-driven global placement, design repair, timing repair and detailed
placement. Slack is at SS with ideal clocks, the SDC's 5% derates and 30 ps of
setup uncertainty. The slice outline was 121.338 by 181.98 um, which gave a
die of 291.276 by 369.9 um.

Figures
-------

=====================================  ===============
Figure                                 Value
=====================================  ===============
top's own cells after synthesis        32,997
of which flops                         6,386
cells after placement, taps aside      37,667
placed cell area                       5,581 um2
spine rows filled                      41%
worst setup slack, placed              +41.5 ps
total negative slack, placed           0
worst setup slack after global route   +26.1 ps
global routing overflow                0
=====================================  ===============

Early sign-off on the placed DEF, with a full set of slice views at SS, TT and
FF, passed lock, taps, sdc, constrained and exceptions in both modes. The
crossing search on the placed netlist passed its 8 entries.

Worst endpoints by unit
-----------------------

=========================  ========  ================================================
Unit                       Slack ps  Endpoint
=========================  ========  ================================================
rate_sum, slice 0          41.5      ``u_rate_sum.g_slice[0].u_sum.acc_q[5][19]``
rate_sum, slice 1          51.5      ``u_rate_sum.g_slice[1].u_sum.acc_q[2][24]``
rate_sum, slice 2          54.2      ``u_rate_sum.g_slice[2].u_sum.acc_q[7][25]``
rate_sum, shared           55.5      ``u_rate_sum.sum_open``
rate_sum, slice 3          63.8      ``u_rate_sum.g_slice[3].u_sum.acc_q[15][24]``
egress                     79.2      ``u_egress.main_q[4]``
ingress                    80.5      ``u_ingress.g_stream[0].u_stage.main_q[28]``
cost_expand                82.5      ``u_table_unit.u_cost_expand.above_cat2[7]``
slice inputs               95.6      ``u_slice_se``
apb_regs                   276.6     ``u_table_unit.u_apb_regs.stage[127]``
=========================  ========  ================================================

The worst paths run from a lane's registered block rate through the
equal-tag sums into a 26-bit accumulator, a ripple of full adders after the
tag match. They meet the clock with about 40 ps at placement and 26 ps after
global routing, before the clock tree and the slice's own insertion are in.

Run with the slice's full set of views
--------------------------------------

Once the slice's rules wrote views at SS, TT and FF, the top was rebuilt from
them and from the RTL of that time. The early sign-off then passed on the
placed DEF and on the synthesized netlist alike, with no stand-in view.

=====================================  ===============
Figure                                 Value
=====================================  ===============
top's own cells after synthesis        33,403
cells after placement, taps aside      37,621
placed cell area                       5,531 um2
worst setup slack, placed              +52.5 ps
total negative slack, placed           0
worst setup slack after global route   +13.1 ps
global routing overflow                0
=====================================  ===============

Global routing left 0.4% of the die above what detailed routing can fill,
all of it in the spine's rows next to the slices' port edges. The path that
lost most on the way is in ``rate_sum`` of slice 1. It runs from the flag
``same03_q``, which marks lanes 0 and 3 as carrying the same tag and fans out
to 16 gates, through the full adders that sum the matching lanes' rates, into
the lead lane's rate register ``g_lead[0].rate_q[23]``::

    same03_q/QN     fanout 16    112.9 ps
    three full-adder stages      384 ps of the 751 ps arrival
    slack                        +13.1 ps
