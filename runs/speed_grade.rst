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

The slice
---------

Synthesized and laid out at 800 ps with the M5 straps of release 1.0
(5.4 um), the slice met timing with +55.6 ps of setup, but its VSS rail
dropped 1.98% at a clock buffer under the middle M6 band of the reconstruction
bus (rate_slice-route7). Under the bands the rails reach M6 over M5 alone, and
the clock buffers in the middle band draw the most. We halved the M5 strap
pitch to 2.7 um (``flow/slice/pdn.tcl``) rather than touch the limit, and the
next layout (rate_slice-route8) drops 1.11% on VDD and 1.24% on VSS at
91.8 mW. Its whole sign-off run, rate_slice-signoff10, ends SIGNOFF PASS.

The budget was then measured again on this slice at 800 ps. At FF the top
drives the ``tbl_data`` inputs of both south slices at up to 66 ps, past the
60 ps to which the FF windows had been measured, so the FF budget now covers
input edges up to 80 ps.

Results
-------

The top of rate_est-route14 was laid out at 800 ps on the slice of
rate_slice-route8. Each ``lvl_ready`` and rate register now stands within
4.6 um of its pin (median 2.6 um).

==========================================  ================  ================
Figure                                      Release 1.0       800 ps layouts
                                            at 800 ps
==========================================  ================  ================
flat setup, func SS, worst                  -23.7 (flat-20)   +39.5 (flat-24)
flat setup, top ports                       -23.7             +39.5
flat setup, slice to spine                  +6.0              +52.1
flat setup, spine to slice                  not listed        +79.1
flat setup, memories                        not listed        +45.8
top sign-off setup, SS                      -4.1 (retime1)    +31.1 (rate_est-rec)
top sign-off hold, FF                       not run           +9.7
slice sign-off setup and hold               +47.0, +11.5      +45.4, +15.1
flat insertion and skew, SS                 not listed, 35.6  487.0, 31.6
flat insertion and skew, FF                 not listed, 26.8  296.4, 24.6
flat setup, shift SS and FF                 +242.3, pass      +286.0, +555.4
slice IR drop, worse rail (estimate)        1.49%             1.24%
slice power (estimate)                      92.0 mW           91.8 mW
top HB cells, share of cell area            5.98%             3.97%
==========================================  ================  ================

Hold at FF by class, against release 1.0 at 841.75 ps:

=====================  ===================  ===================  ===================
Class                  flat-17 and flat-19  flat-25 and flat-27  flat-29 and flat-31
=====================  ===================  ===================  ===================
top ports              +10.6                +20.0                +12.6
spine to slice         +58.6                +80.9                +78.8
slice to spine         +89.9                +54.9                +49.3
memory inputs          +11.5                +15.1                +15.1
scan shift             +9.5                 +9.7                 +9.2
=====================  ===================  ===================  ===================

On the layout of rate_est-route14 (flat-25 and flat-27) every class keeps at
least its margin of release 1.0 except slice to spine, which gives up 35 ps.
That margin was the hold padding behind the capped slice views, which the top
no longer adds, and 54.9 ps is left.

The last column is release 1.1 as released (release-7), whose top holds its
APB input buffers at their pins and was placed, clock-tree built and hold
repaired afresh. There slice to spine keeps +49.3 ps, and scan shift ends
0.3 ps under release 1.0, at +9.2 ps, on a step between two neighbouring
egress registers that hold repair leaves because it meets the repair margins
(record "Release run 4, release 1.1", section Release run 7).

In the top's layout check the HB cells now fall in named classes (cells):
memories 46, slice boundary 1,662, top ports 945, scan shift 741, registers
inside the top 562, and 3 kit delay cells that repair used as buffers, down
from 1,384 in release 1.0.

Sign-off
--------

Before the release run the top of rate_est-route14 had no whole sign-off run.
rate_est-rec ran the size, placement, routing, power, IR, timing and goals
groups, and all passed but goals, which ended ERROR because the bench's
figures are not part of such a run. The release run (record "Release run 4,
release 1.1") then ran every check of both levels on these layouts, with the
scan shift simulation, the four-state reset simulation of the netlist and the
summed IR check (2.11% VDD, 2.20% VSS), and all passed.

Not checked
-----------

- Flat timing with its budgets and skew ran at SS and FF only. At TT only the
  clock arrivals and the port paths were timed flat (viewcmp-4).
- DRC ran on a sample of the windows, as sign-off draws them.
