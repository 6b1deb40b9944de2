Speed grade at 800 ps (1.25 GHz)
================================

Release 1.1 signs the block off with ``clk`` at 800 ps instead of 841.75 ps.
Uncertainty, derates and the port budgets stay fixed in picoseconds, so every
single-cycle ``clk`` path loses 41.75 ps. Both levels' constraints now take the
mission-mode period from one variable (``func_period``), the ``clk``/``pclk``
crossing bounds and the slice's port budgets (half the period) follow it, and
both designs target 0.8 ns. Sign-off's power workload runs the bench at 800 ps
(``+period_ns=0.8``), while the other runs keep the specification's clock.

Re-timing release 1.0
---------------------

We first timed the release-3 layouts, unchanged, under the 800 ps
constraints: the slice and the top with sign-off's timing, power and IR groups
(rate_slice-retime1, rate_est-retime1) and both levels flat in both modes at
SS and FF (flat-20 to flat-23), with the slice budget re-derived on the same
slice at 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Path or figure
     - Run
     - At 800 ps
     - Class
   * - ``ready_q`` of stream 8 to ``lvl_ready[8]``
     - flat-20, func SS
     - -23.7 ps
     - top output port
   * - ``main_q[1]`` of egress to ``rate_data[1]``
     - flat-20, func SS
     - -18.4 ps
     - top output port
   * - ``rate_sum`` slice 0 and 3, ``hit_q`` and ``rate_q`` to ``acc_q`` and ``over_q``
     - flat-20, func SS
     - -3.2 to -0.1 ps (4 paths)
     - spine logic
   * - ``scan_in[22]`` to ``u_slice_ne/scan_in[2]``, 0.1 ns budget in ``func``
     - rate_est-retime1
     - -4.1 ps
     - top input port to slice
   * - slice output ``lvl_ready`` to ingress ``ready_q``
     - flat-20, func SS
     - +6.0 ps
     - slice to spine
   * - stream input into its pin register
     - flat-20, func SS
     - +15.1 ps
     - top input port
   * - slice sign-off, setup and hold
     - rate_slice-retime1
     - +47.0 and +11.5 ps
     - slice
   * - slice power and IR drop (estimates)
     - rate_slice-retime1
     - 92.0 mW, 1.49% VSS
     - slice

Everything else passed: flat setup in ``shift`` (+242.3 ps at SS) and flat
hold in both modes (+9.5 ps at FF), skew 35.6 and 26.8 ps, and every top
check but the one ``scan_in`` path. The top's power and IR groups did not run
in rate_est-retime1, because its workload still ran at 841.75 ps.

Causes
------

The two output paths start at registers that the placer had put beside the
logic that feeds them. The ``ready_q`` registers of the north slices' streams
sat 200 to 290 um north of their pins, and the egress registers about 125 um,
so the port wire of ``lvl_ready[8]`` took 273 ps through an inverter, three
buffers and a port buffer. Two of those buffers, and the port buffer, were
the kit's HB1 delay cells, which the routing stage and the ECO let slew and
setup repair use as plain buffers once hold repair had them unlocked. In
release 1.0, 1,384 of the top's 5,897 HB cells were such buffers.

The slice-to-spine path of ``lvl_ready`` into ``ready_q`` carried 150 ps of
hold cells. The slice views that the top's layout reads cap a slice output's
earliest change at 10 ps after the least slice insertion (240 ps at SS and
135 ps at FF from the ``clk`` pin), while the routed slice's budget gives its
outputs' earliest change 115 ps (SS) and 53 ps (FF) after the mean register
clock, that is about 378 and 214 ps from the pin. Hold repair against the
capped view padded every slice output.

The ``rate_sum`` and ``scan_in`` paths had met 841.75 ps with margin, so the
layout had never repaired them. Laid out at 800 ps they need no other change.

Changes
-------

=================================  ==============================================================
Change                             Where
=================================  ==============================================================
Output registers at their pins     ``flow/top/port_registers.tcl``: the register behind each
                                   ``lvl_ready`` and rate port, with the inverter between it and
                                   the pin, stands in the rows just north of its pin and is held
                                   there through timing-driven placement (98 cells)
Delay cells for hold alone         ``flow/top/route.tcl``, ``flow/top/eco.tcl``: HB cells are
                                   barred from slew and setup repair and allowed only in hold
                                   repair
Slice outputs in the top's views   ``flow/top/rules.mk``: earliest output change from the routed
                                   slice's budget less 30 ps (347 ps at SS, 182 ps at FF from the
                                   pin)
Hold margin at routing             ``flow/top/settings.tcl``: 10 ps instead of 8 ps, to keep the
                                   scan steps' hold of release 1.0
Slice synthesized at 800 ps        the slice is built from the same RTL and scripts at the new
                                   period; the budget is re-derived on it
=================================  ==============================================================

No RTL changed. The egress register and each ``ready_q`` keep their cycle, and
the cycle before each of them was judged with its port path in flat timing
below.
