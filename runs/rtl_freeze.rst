RTL freeze
==========

The RTL is frozen at commit 76bba6d, the egress turn fix in ``rate_sum``. No
run since then has called for an RTL change: both levels pass a whole sign-off
run on it, and flat timing across both levels meets its limits and the slice
budget.

===============================  =====================================  ======================
Item                             Frozen value                           Run
===============================  =====================================  ======================
RTL                              commit 76bba6d                         rate_slice-signoff7,
                                                                        rate_est-signoff2
``LEVEL_FIFO_DEPTH``             96                                     synthesis
slice outline                    119.556 by 179.28 um, aspect 1.4995    rate_slice-route6
slice core                       117.396 by 177.12 um, 20,793.2 um2     rate_slice-route6
slice routed utilization         53.05%                                 rate_slice-route6
top die                          287.712 by 362.88 um                   rate_est-route9
channel between the slice rows   4.32 um                                rate_est-route9
===============================  =====================================  ======================

The outline follows from the first routed slice in the previous outline,
which filled 51.45% of its core (see the slice outline record). Coverage in
CI is held to 90% of lines and branches from this point on, and a later
change to the RTL or to the scripts that build these layouts goes through an
ECO on the frozen design.
