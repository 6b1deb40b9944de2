Slice budget
============

The slice ``rate_slice`` meets the top at its clock pin and its port groups.
This budget gives, at SS and FF, how late and how evenly the slice clocks its
registers, which arrivals each input group accepts, and when each output group
changes. It holds for a range of conditions at the pins, which the top must
keep to. Every figure below was measured at the 800 ps period in run
``rep-budget-1``, on the routed slice of run ``rep-slice-1``. That slice was
synthesized at 800 ps from the repaired RTL of release 2.0 with
``LEVEL_FIFO_DEPTH`` 82 (23,307 cells besides its ten memories), and laid out
with 16 spare islands and M5 supply straps every 2.7 um. The parasitics are
those that sign-off extracts at each corner in the slice's whole sign-off run
(``rep-slice-signoff-1``, SIGNOFF PASS), and flat
timing reads the same extraction. ``flow/slice/budget.tcl`` also writes the
figures in the form that flat timing reads, one file a corner, and these are
installed as ``flow/budgets/rate_slice_SS.budget`` and
``flow/budgets/rate_slice_FF.budget``.

Times count from the slice's mean register clock arrival, as the port budget
of the plan does, late arrivals against the late mean and early arrivals
against the early mean. The constraints carry 5% early and late derates, so
every clock arrival below has a late and an early value.

Conditions
----------

The slice's timing depends on how fast its clock pin and its inputs switch
and on the load that the top hangs on each output. The budget was measured at
both ends of the ranges below, with no driving cell on any input, and every
window covers both ends. The FF range of the input slew reaches 80 ps, which
is about what a wire of 100 ps at SS gives at FF.

==========================  ==========  ==========
Condition                   SS          FF
==========================  ==========  ==========
slew at ``clk`` (ps)        5 to 20     3 to 15
slew at other inputs (ps)   5 to 100    3 to 80
load on each output (fF)    0.5 to 20   0.5 to 20
==========================  ==========  ==========

In flat timing of the repaired layouts (flat-40 at SS, flat-41 at FF) the top
gives the four slices the conditions below, all inside the ranges above. The
slowest input edge at SS, 96.1 ps on ``u_slice_sw``, comes closest to its
limit.

==========================  ==============  ==============
Condition in flat timing    SS (flat-40)    FF (flat-41)
==========================  ==============  ==============
slew at ``clk`` (ps)        9.2 to 9.5      5.5 to 5.7
slew at other inputs (ps)   11.4 to 96.1    5.4 to 63.1
load on each output (fF)    0.82 to 12.51   0.85 to 12.55
==========================  ==============  ==============

An earlier budget was measured with the constraints' BUFx2 driving every
input and 12 fF on every output. The slower clock edge made the slice's
insertion read longer than in flat timing, and the heavier load made the
outputs change later than the top's real loads let them. The budget is
therefore measured without the driving cell and over the range of loads.

Clock
-----

One tree feeds all 5,948 flops (5,916 of the design and the 32 spare flops)
and the 16 clock pins of the ten memories. It starts at ``clk`` in the middle
of the east edge, and three BUFx16f buffers between the pin and the root of
the tree bring the mean to the planned insertion. The table counts from the
arrival at the ``clk`` pin over all 5,964 sinks, memory pins included, at the
fast and the slow end of the clock slew.

==========================  ===============  ===============
Figure (ps)                 SS               FF
==========================  ===============  ===============
mean, late                  239.9 to 244.6   147.9 to 150.7
least, late                 230.8 to 235.5   142.6 to 145.5
most, late                  245.0 to 249.7   150.8 to 153.7
spread, late                14.2             8.2
mean, early                 206.4 to 210.6   128.0 to 130.6
spread, early               11.6             6.4
==========================  ===============  ===============

The plan asks for about 250 ps at SS and a spread of at most 30 ps, memories
included. Flat timing holds each slice's late mean to the range in the table,
rounded outward (239 to 245 ps at SS and 147 to 151 ps at FF), and its spread
to the plan's 30 ps.

Inputs
------

Each input group accepts an arrival at its pins from the earliest to the
latest time in the table, counted from the mean register clock arrival. Every
path from the group still meets setup or hold there, with the constraints'
30 ps setup and 10 ps hold uncertainty, at both ends of the conditions. The
windows were measured at the 800 ps period, so each latest arrival lies about
42 ps earlier than the same paths allow at 841.75 ps. The port budget
(half the period) asks for arrivals from 0 to 400 ps, which every group
accepts with room on both sides.

==============  ========  ========  ========  ========
Group           SS from   SS to     FF from   FF to
==============  ========  ========  ========  ========
``lvl_valid``   -82       495       -33       624
``lvl_data``    -127      564       -48       656
``tbl_we``      -81       535       -26       654
``tbl_addr``    -96       546       -36       654
``tbl_data``    -118      551       -44       656
``lane_hold``   -73       554       -23       656
``rst_n``       -75       530       -30       646
``scan_in``     -116      537       -44       647
==============  ========  ========  ========  ========

Lane 3 takes 32x32 blocks, which have the default scan alone, so it never
reads ``lvl_data[125:124]``. Those two pins have no load in the routed
netlist and no window. ``scan_en`` has no window either, since each mode
holds it by case analysis. The windows were measured with ``scan_en`` free,
so ``scan_in`` is timed at the mission period, which is stricter than shift
needs.

Outputs
-------

Each output group changes no earlier and settles no later than the table
gives, counted from the mean register clock arrival. The earliest change is
that into 0.5 fF with the fastest clock edge, and the latest that into 20 fF
with the slowest. The port budget asks the outputs to settle by 400 ps.

==============  ========  ========  ========  ========
Group           SS from   SS to     FF from   FF to
==============  ========  ========  ========  ========
``lvl_ready``   153       277       73        125
``blk_valid``   119       245       57        111
``blk_data``    104       289       56        133
``idle``        143       237       67        107
``scan_out``    116       270       58        135
==============  ========  ========  ========  ========

Every output comes from a register through its port buffer, so the top can
read the earliest change as the slice's clock-to-output and the latest as its
settling time.

For flat timing
---------------

The budget files hold these windows in whole picoseconds, an input window
rounded inward and an output window outward, and the conditions above. Flat
timing checks that the routed top keeps to the conditions at every slice pin,
and that each slice's insertion, spread and pin changes lie inside the
budget.

In flat timing
--------------

Flat timing of the repaired layouts (the top of rep-top-2 with four slices of
rep-slice-1, on the extraction of their sign-off runs rep-top-signoff-1 and
rep-slice-signoff-1) ran in mission mode at SS (flat-40) and FF (flat-41).
Every slice's insertion lies inside the budget, 241.4 to 241.5 ps at SS and
148.8 to 149.0 ps at FF, with a spread of 14.2 and 8.2 ps. Every input and
output group changes inside its window. The table gives the least room that
each slice keeps against its windows. For inputs this is the latest side at
SS and the earliest side at FF. For outputs it is the earliest side at both
corners, because the output windows start at the slice's own fastest
clock-to-output, which flat timing reproduces. The least of all is 0.4 ps, at
``blk_data`` of ``u_slice_se`` at FF. On their latest side the outputs keep
38.4 to 49.8 ps at SS and 20.1 to 22.3 ps at FF.

==============  ===========  ===========  ===========  ===========
Room (ps)       Inputs, SS   Outputs, SS  Inputs, FF   Outputs, FF
==============  ===========  ===========  ===========  ===========
``u_slice_nw``  151.8        2.6          100.5        1.1
``u_slice_sw``  94.4         2.3          100.4        0.5
``u_slice_ne``  81.0         1.8          114.2        0.9
``u_slice_se``  85.9         7.2          101.7        0.4
==============  ===========  ===========  ===========  ===========

Both mission-mode runs and the shift-mode runs on the same layouts (flat-42
at SS, flat-43 at FF) end CHECK PASS.

None of these figures rests on the memories' typical-only timing, since no
port path passes a memory. Paths inside the slice that start or end at a
memory do, and their slack is an estimate.

Earlier releases
----------------

Release 1.1's budget was measured on the routed slice of rate_slice-route8,
release 1.2's on its ECO slice (trim-budget-1) and release 2.0's on its slice
(rev2-budget-1). The table gives their main figures beside the repaired
slice's (rep-budget-1), insertion as the budget files hold it.

=========================  ===========  ===========  ===========  ===========
Figure (ps)                Release 1.1  Release 1.2  Release 2.0  Repaired
=========================  ===========  ===========  ===========  ===========
insertion at SS            262 to 267   263 to 269   249 to 255   239 to 245
insertion at FF            158 to 162   159 to 163   152 to 156   147 to 151
spread, late, at SS        14.3         17.1         15.1         14.2
spread, late, at FF        10.6         13.8         12.9         8.2
=========================  ===========  ===========  ===========  ===========

The tree's settings aim at the plan's 250 ps at SS on the layout's own
wires. Each full layout builds the tree again on a new placement, and on the
sign-off extraction the repaired slice's tree came out 10 ps shorter than
release 2.0's, so the top's slice views follow the new means (240, 194 and
148 ps at SS, TT and FF).
