Slice budget
============

The slice ``rate_slice`` meets the top at its clock pin and its port groups.
This budget gives, at SS and FF, how late and how evenly the slice clocks its
registers, which arrivals each input group accepts, and when each output group
changes. It holds for a range of conditions at the pins, which the top must
keep to. Every figure below is release 2.0's and was measured at the 800 ps
period in run ``rev2-budget-1``, on the routed slice of run ``rev2-slice-1``.
That slice was synthesized at 800 ps from the RTL with the trailing-zero logic
folded into the lanes and ``LEVEL_FIFO_DEPTH`` 87 (23,356 cells besides its
ten memories), and laid out with 16 spare islands and M5 supply straps every
2.7 um. The parasitics are those that sign-off extracts at each corner in the
slice's whole sign-off run (``rev2-slice-signoff-1``, SIGNOFF PASS), and flat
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

In flat timing of the release 2.0 layouts (flat-36 at SS, flat-37 at FF) the
top gives the four slices the conditions below, all inside the ranges above.
The slowest input edge at SS, 95.6 ps on ``u_slice_nw``, comes closest to its
limit.

==========================  ==============  ==============
Condition in flat timing    SS (flat-36)    FF (flat-37)
==========================  ==============  ==============
slew at ``clk`` (ps)        9.2 to 9.5      5.5 to 5.7
slew at other inputs (ps)   11.0 to 95.6    5.2 to 50.4
load on each output (fF)    0.87 to 10.86   0.94 to 10.94
==========================  ==============  ==============

An earlier budget was measured with the constraints' BUFx2 driving every
input and 12 fF on every output. The slower clock edge made the slice's
insertion read longer than in flat timing, and the heavier load made the
outputs change later than the top's real loads let them. The budget is
therefore measured without the driving cell and over the range of loads.

Clock
-----

One tree feeds all 5,966 flops (5,934 of the design and the 32 spare flops)
and the 16 clock pins of the ten memories. It starts at ``clk`` in the middle
of the east edge, and three BUFx16f buffers between the pin and the root of
the tree bring the mean to the planned insertion. The table counts from the
arrival at the ``clk`` pin over all 5,982 sinks, memory pins included, at the
fast and the slow end of the clock slew.

==========================  ===============  ===============
Figure (ps)                 SS               FF
==========================  ===============  ===============
mean, late                  250.0 to 254.7   152.9 to 155.8
least, late                 242.1 to 246.8   146.5 to 149.4
most, late                  257.2 to 261.9   159.4 to 162.3
spread, late                15.1             12.9
mean, early                 213.9 to 218.2   132.3 to 134.9
spread, early               14.9             11.9
==========================  ===============  ===============

The plan asks for about 250 ps at SS and a spread of at most 30 ps, memories
included. Flat timing holds each slice's late mean to the range in the table,
rounded outward (249 to 255 ps at SS and 152 to 156 ps at FF), and its spread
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
``lvl_valid``   -79       481       -29       622
``lvl_data``    -130      546       -49       654
``tbl_we``      -87       529       -28       650
``tbl_addr``    -104      532       -33       650
``tbl_data``    -140      549       -51       654
``lane_hold``   -79       530       -25       646
``rst_n``       -78       535       -26       651
``scan_in``     -112      589       -42       674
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
``lvl_ready``   143       275       72        127
``blk_valid``   157       265       76        120
``blk_data``    116       307       56        142
``idle``        144       242       68        110
``scan_out``    150       275       74        134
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

Flat timing of the release 2.0 layouts (the top of rev2-top-2 with four
slices of rev2-slice-1, on the extraction of their sign-off runs
rev2-top-signoff-1 and rev2-slice-signoff-1) ran in mission mode at SS
(flat-36) and FF (flat-37). Every slice's insertion lies inside the budget,
251.5 to 251.7 ps at SS and 153.9 to 154.0 ps at FF, with a spread of 15.1
and 12.9 ps. Every input and output group changes inside its window. The
table gives the least room that each slice keeps against its windows. For
inputs this is the latest side at SS and the earliest side at FF. For outputs
it is the earliest side at both corners, because the output windows start at
the slice's own fastest clock-to-output, which flat timing reproduces. The
least of all is 0.3 ps, at ``lvl_ready`` of ``u_slice_ne`` at FF. On their
latest side the outputs keep 36.3 to 48.9 ps at SS and 18.0 to 22.6 ps at FF.

==============  ===========  ===========  ===========  ===========
Room (ps)       Inputs, SS   Outputs, SS  Inputs, FF   Outputs, FF
==============  ===========  ===========  ===========  ===========
``u_slice_nw``  153.4        0.9          82.8         1.1
``u_slice_sw``  86.4         1.3          92.3         0.6
``u_slice_ne``  152.0        0.8          97.9         0.3
``u_slice_se``  81.2         3.2          100.2        1.0
==============  ===========  ===========  ===========  ===========

Both mission-mode runs and the shift-mode runs on the same layouts (flat-38
at SS, flat-39 at FF) end CHECK PASS.

None of these figures rests on the memories' typical-only timing, since no
port path passes a memory. Paths inside the slice that start or end at a
memory do, and their slack is an estimate.

Earlier releases
----------------

Release 1.1's budget was measured on the routed slice of rate_slice-route8,
and release 1.2's on its ECO slice (trim-budget-1). The table gives their
main figures beside release 2.0's (rev2-budget-1), insertion as the budget
files hold it.

=========================  ===========  ===========  ===========
Figure (ps)                Release 1.1  Release 1.2  Release 2.0
=========================  ===========  ===========  ===========
insertion at SS            262 to 267   263 to 269   249 to 255
insertion at FF            158 to 162   159 to 163   152 to 156
spread, late, at SS        14.3         17.1         15.1
spread, late, at FF        10.6         13.8         12.9
=========================  ===========  ===========  ===========

Release 2.0's tree is 12 to 13 ps shorter at SS than release 1.1's because it
was built again on the new placement, and this time it came out at the
figure that the tree's settings aim at, the plan's 250 ps at SS on the routed
tree.
