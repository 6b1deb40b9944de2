Flat timing of both levels
==========================

Flat timing links the routed top with four copies of the routed slice and reads
the parasitics that each level's sign-off run extracted, the slice's once for
each copy. ``make check-flat-ss`` and ``make check-flat-ff`` run it one corner
a session, with the top's constraints and propagated clocks, and hold every
slice to its budget. From run flat-4 on, ``check-flat-ss-shift`` and
``check-flat-ff-shift`` run it in mode ``shift`` too, and every run reports
setup and hold by class of path.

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

Both modes, and slack by class
------------------------------

Runs flat-4 to flat-7 took flat timing into mode ``shift`` and split setup
and hold by class of path, as the own checks document describes. They linked
the routed top of rate_est-signoff2 with the routed slice of
rate_slice-signoff7, on the netlists and parasitics that those sign-off runs
exported, as the flow of commit d8ebbdd builds them, and ran the check script
of commit a0a7e99, which gave the same figures as that of 99a9675 before it.
These layouts will change with the coming RTL change of the stream pin stage,
so every figure below holds for them alone.

======  ======  ======  ===========
Run     Mode    Corner  Verdict
======  ======  ======  ===========
flat-4  func    SS      CHECK PASS
flat-5  func    FF      CHECK PASS
flat-6  shift   SS      CHECK PASS
flat-7  shift   FF      CHECK PASS
======  ======  ======  ===========

Mode ``func``
~~~~~~~~~~~~~

==========================================  ==========  ==========  ===========
Figure                                      SS, flat-4  FF, flat-5  Limit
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
==========================================  ==========  ==========  ===========

These match the figures of flat-3 to the tenth of a picosecond.

Mode ``shift``
~~~~~~~~~~~~~~

==========================================  ==========  ==========  ===========
Figure                                      SS, flat-6  FF, flat-7  Limit
==========================================  ==========  ==========  ===========
setup WNS                                   +216.2 ps   +516.1 ps   0
hold WNS                                    +16.5 ps    +1.5 ps     0
clock sinks of both levels                  30,364      30,364
insertion from the ``clk`` port, latest     496.6 ps    297.8 ps    595 ps
skew over every sink, late arrivals         38.1 ps     19.1 ps     100 ps
skew over every sink, early arrivals        35.2 ps     18.5 ps
spine sinks against the slices' mean        +5.7 to     -6.5 to     plan +-15
                                            +29.9 ps    +11.7 ps
slice insertion from its pin                265.1 to    162.5 to    budget
                                            265.2 ps    162.6 ps
slice spread                                11.2 ps     10.4 ps     plan 30
==========================================  ==========  ==========  ===========

The clock tree is the same in both modes, and so are the clock figures. At
100 MHz the worst setup path is no longer a port path but the crossing from
``u_table_unit.u_table_ctrl.error`` to ``u_table_unit.u_apb_regs.stage[127]``,
which the constraints bound to one ``clk`` period in either mode. Hold is the
same as in ``func``. The scan flop's Liberty gives D and ``SI`` each a setup
and a hold check without a condition, beside the conditioned ones, so the
mission paths stay timed in ``shift`` and the scan paths in ``func``.

Of all the slice budget figures, only the latest change at ``scan_in`` moves
with the mode, by the 4900 ps that the top's scan port budget grows in
``shift``. At SS it reads 275.7 to 442.4 ps in ``func`` against a window that
ends at 597, and 5175.7 to 5342.4 ps in ``shift``::

    FIGURE u_slice_nw_input_scan_in_latest_ps 5340.8
    NOTE mode shift: the latest side of the slice input windows is reported, not judged
    CHECK PASS

The budget was measured in ``func``, so in ``shift`` it covers the clock
figures, the pin conditions, the earliest side of every window and both sides
of the output windows, and these were judged and met. The latest side of the
input windows is reported only. The same paths are timed flat through the
slice for setup at 10 ns, with 9269.2 ps to spare at SS from spine to slice.

Hold by class at FF
~~~~~~~~~~~~~~~~~~~

The classes of ``func`` read the same in ``shift`` (flat-5 and flat-7), and
``scan_shift`` exists in ``shift`` alone.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 33 33

   * - Class
     - Endpoints
     - Worst slack
     - Start of the worst path
     - End of the worst path
   * - ``top_ports``
     - 1,285
     - +1.5 ps
     - ``lvl_data[245]``
     - ``u_ingress.g_stream[7].u_stage.skid_q[21]$_DFFE_PP_/D``
   * - ``spine_to_slice``
     - 1,092
     - +56.6 ps
     - ``u_ingress.g_stream[14].u_stage.spine_q[4]$_DFFE_PP_/QN``
     - ``u_slice_se/u_lane2.input_word[4]$_DFF_P_/D``
   * - ``slice_to_spine``
     - 1,645
     - +101.6 ps
     - ``u_slice_ne/u_lane2.blk_data[22]$_DFFE_PP_/QN``
     - ``u_rate_sum.g_slice[2].u_sum.in_rate_q[2][22]$_DFF_P_/D``
   * - ``sram_inputs``
     - 4,796
     - +11.5 ps
     - ``u_slice_ne/tbl_data_q[117]$_DFF_P_/QN``
     - ``u_slice_ne/u_lane2.u_cost_table.u_macro/wd_in[117]``
   * - ``scan_shift`` (flat-7)
     - 30,512
     - +6.8 ps
     - ``u_ingress.g_stream[12].u_stage.ready_q$_SDFF_PP0_/QN``
     - ``u_ingress.g_stream[12].u_stage.main_q[13]$_DFFE_PP_/SI``

The top's stream ports remain the thinnest class, as the record of
rate_est-route10 explains. The tightest SRAM input is a slice's own table
register into its cost table, inside the slice. The tightest scan step joins
two neighbouring flops of one ingress stage, where the launch clock arrives
36 ps before the capture clock and 31.5 ps of it comes back as pessimism
removal::

                          248.3  248.3   clock network delay (propagated)
     2    1.2   13.7   29.2  277.6 v u_ingress.g_stream[12].u_stage.ready_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                          284.5  284.5   clock network delay (propagated)
                          -31.5  263.1   clock reconvergence pessimism
                                 6.8   slack (MET)

At SS the same classes hold with +16.5 ps (``top_ports``), +162.2 ps,
+210.1 ps, +69.6 ps and, in ``shift``, +27.4 ps of ``scan_shift``.

Setup by class at SS
~~~~~~~~~~~~~~~~~~~~

======================  ==========  ==============  ===============
Class                   Endpoints   func, flat-4    shift, flat-6
======================  ==========  ==============  ===============
``top_ports``           1,291       +78.7 ps        +3615.1 ps
``spine_to_slice``      1,092       +110.9 ps       +9269.2 ps
``slice_to_spine``      1,645       +53.9 ps        +9212.2 ps
``sram_inputs``         4,988       +54.2 ps        +458.9 ps
``scan_shift``          30,512                      +4351.5 ps
======================  ==========  ==============  ===============

In ``func`` the worst setup path of all, +30.2 ps from
``u_egress.main_q[15]`` to ``rate_data[15]``, ends at an output port and so
lies in no class. The worst
SRAM input at SS in ``func`` is the address of the pareto table, from
``u_table_unit.u_cost_expand.valid[2]``.

Not checked
~~~~~~~~~~~

Skew and insertion cover ``clk`` alone in both modes. ``pclk``, which shifts
chain 3, is timed for setup and hold but not for skew or insertion. The latest
side of the slice input windows is not judged in ``shift``. Paths that stay
inside one level lie in no class, and their slack counts only in the overall
WNS. Paths into D pins stay timed in ``shift`` and the ``SI`` paths in
``func``, which adds pessimism and hides nothing. TT was not run.

The class report was seen to fail once on a bad input. In
``make check-bad-inputs`` a small hand-made top with four one-flop slices and
no memory, timed in ``shift`` at FF, fails on its SRAM class and on nothing
else::

    FAIL hold class sram_inputs matches no endpoint
    FAIL setup class sram_inputs matches no endpoint
    CHECK FAIL

Stream pin register and release-2 (flat-8 to flat-15)
------------------------------------------------------

Runs flat-8 to flat-11 timed the top of rate_est-route12, the first layout
with the stream pin register of commit b264a5c and hold margins of 10 and
8 ps, with the four slices of rate_slice-signoff7. Runs flat-12 to flat-15 are
the same four checks in release-2, on the same DEF of both levels, and gave
the same figures. All eight passed.

=======================  ===========  ===========  ===========  ===========
Figure                   func SS      func FF      shift SS     shift FF
=======================  ===========  ===========  ===========  ===========
setup WNS                +18.0 ps     +223.9 ps    +284.0 ps    +558.4 ps
hold WNS                 +30.1 ps     +9.5 ps      +30.1 ps     +9.5 ps
skew                     35.6 ps      26.8 ps      35.6 ps      26.8 ps
insertion                486.2 ps     295.0 ps     486.2 ps     295.0 ps
=======================  ===========  ===========  ===========  ===========

Hold by class at FF, with the worst path of each:

======================  =======  =================================================================
Class                   Slack    Worst path
======================  =======  =================================================================
``top_ports``           +10.6    ``lvl_data[504]`` to ``u_ingress.g_stream[15].u_stage.pin_q[24]``
``spine_to_slice``      +58.6    ``u_ingress.g_stream[2].u_stage.spine_q[4]`` to
                                 ``u_slice_nw/u_lane2.input_word[4]``
``slice_to_spine``      +89.9    ``u_slice_ne/u_lane2.blk_data[26]`` to
                                 ``u_rate_sum.g_slice[2].u_sum.in_mask_q[2][2]``
``sram_inputs``         +11.5    ``u_slice_se/tbl_data_q[117]`` to the ``wd_in[117]`` pin of
                                 ``u_slice_se/u_lane2.u_cost_table.u_macro``
``scan_shift``          +9.5     ``u_rate_sum.g_slice[1].u_sum.g_lead[2].mask_q[3]`` to the ``SI``
                                 pin of ``u_rate_sum.g_slice[1].u_sum.g_lead[2].mask_q[2]``
======================  =======  =================================================================

Hold at the top's input ports rose from +1.5 ps (flat-5) to +10.6 ps, and
the worst port path now ends on a pin register with nothing in front of it.
Setup at SS fell from +30.2 to +18.0 ps, on the path from the ready flop of
stream 8 to its ``lvl_ready`` pin, which ends at an output port and lies in
no class. The worst setup into a pin register is +56.9 ps.
