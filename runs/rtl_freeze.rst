RTL freeze
==========

The RTL was first frozen at commit 76bba6d, the egress turn fix in
``rate_sum``, on which both levels passed a whole sign-off run and flat timing
met its limits and the slice budget. The freeze was reopened once, for the
stream pin register of commit b264a5c, and the RTL is frozen again at that
commit.

Hold at the stream inputs was the design's thinnest margin on the first
freeze (+4.1 ps in sign-off, +1.5 ps flat at FF), and a larger hold repair
margin broke setup there, because ``lvl_valid`` drove the load enables and
the enable mux of the registers that ``lvl_data`` reached. This was a fault
of the ingress stage's structure, and no repair setting could fix it, so the
RTL was changed in place rather than patched by an ECO. The stream pin
register record gives the figures before and after, and the design review
lists the findings of its read. Only ``rtl/ingress_stage.sv`` changed. The
slice's RTL is the same at both freezes.

===============================  =====================================  ======================
Item                             Frozen value                           Run
===============================  =====================================  ======================
RTL, first freeze                commit 76bba6d                         rate_slice-signoff7,
                                                                        rate_est-signoff2
RTL, second freeze               commit b264a5c                         rate_est-route12,
                                                                        rate_est-timing12
``LEVEL_FIFO_DEPTH``             96                                     synthesis
slice outline                    119.556 by 179.28 um, aspect 1.4995    rate_slice-route6
slice core                       117.396 by 177.12 um, 20,793.2 um2     rate_slice-route6
slice routed utilization         53.05%                                 rate_slice-route6
top die                          287.712 by 362.88 um                   rate_est-route9
channel between the slice rows   4.32 um                                rate_est-route9
===============================  =====================================  ======================

The outline follows from the first routed slice in the previous outline,
which filled 51.45% of its core (see the slice outline record). The die areas
of both outlines are goals in the sign-off limits. Coverage in CI is held to
90% of lines and branches from the first freeze on, and a later change to the
RTL goes through an ECO on the frozen design.

Change for release 2.0
----------------------

The RTL changed after the second freeze for release 2.0, which lays out
both levels again on every layer. Release 1.2 had made the trailing-zero rule
(the interface specification, "Rate of a block") by an ECO on the routed
slice of release 1.1, and kept the RTL change as a patch beside the frozen
sources. Release 2.0 folds that change into the sources as release 1.2's
patched copy has it. ``rtl/lane_trim.sv`` is new, and ``rtl/rate_lane.sv``
uses it in stage S to keep the sum before each MORE step together with its
EOB cost. The only other change is the default of ``LEVEL_FIFO_DEPTH`` in
``rtl/rate_slice.sv``, set to the depth at which the slice with the folded
logic and its spare cells fits the frozen outline (see the run record
"Full-layer revision with spare cells"). No other function, port, slice pin,
APB register or table changed.

Repairs of release 2.0
----------------------

The RTL changed again to mend faults found after release 2.0 (record "Repairs
of release 2.0"): ``BAND4_END`` in ``rtl/rate_lane.sv`` for 8x8 and larger
blocks, the lanes' ready rule for words caught under a hold and the
register-file level buffer in ``rtl/lane_level_buffer.sv``, the order of the
STATUS bits in ``rtl/table_ctrl.sv`` with ``cost_expand`` taking its frame
from the command in ``rtl/table_unit.sv``, the slice's table-write assertion
in ``rtl/rate_slice.sv``, and ``LEVEL_FIFO_DEPTH``, now 82. No port, slice
pin, APB register or table changed.
