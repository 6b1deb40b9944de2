Slice budget
============

The slice ``rate_slice`` meets the top at its clock pin and its port groups.
This budget gives, at SS and FF, how late and how evenly the slice clocks its
registers, which arrivals each input group accepts, and when each output group
changes. It holds for a range of conditions at the pins, which the top must
keep to. Every figure was measured at the 800 ps period on the routed slice
of run ``rate_slice-route8``, which was synthesized at 800 ps with
``LEVEL_FIFO_DEPTH`` 96 (23,847 cells besides its ten memories) and laid out
with M5 supply straps every 2.7 um. The parasitics are those that sign-off
extracts at each corner, the same as in the slice's whole sign-off run
(``rate_slice-signoff10``), and flat timing reads them too.
``flow/slice/budget.tcl`` writes the same figures, in the form that flat
timing reads, to ``flow/budgets``, one file a corner.

Times count from the slice's mean register clock arrival, as the port budget
of the plan does, late arrivals against the late mean and early arrivals
against the early mean. The constraints carry 5% early and late derates, so
every clock arrival below has a late and an early value.

Conditions
----------

The slice's timing depends on how fast its clock pin and its inputs switch
and on the load that the top hangs on each output. The budget was measured at
both ends of the ranges below, with no driving cell on any input, and every
window covers both ends. On the routed top of rate_est-route14 (flat-24 and
flat-25), the slices see 9.3 to 9.6 ps at ``clk`` at SS and 5.6 to 5.7 ps at
FF, 10.9 to 86.7 ps at the other inputs at SS and 5.3 to 66.0 ps at FF, and
0.8 to 13.9 fF on the outputs, all inside the ranges below.

==========================  ==========  ==========
Condition                   SS          FF
==========================  ==========  ==========
slew at ``clk`` (ps)        5 to 20     3 to 15
slew at other inputs (ps)   5 to 100    3 to 80
load on each output (fF)    0.5 to 20   0.5 to 20
==========================  ==========  ==========

An earlier budget was measured with a BUFx2 driving every input and 12 fF on
every output. The slower clock edge made the slice's insertion read 14 ps
longer than in flat timing, and the heavier load made the outputs change up to
14 ps later than the top's real loads let them (run ``flat-1``, on the
layouts of rate_est-route6 and rate_slice-route5).

Clock
-----

One tree feeds all 6,028 flops and the 16 clock pins of the ten memories. It
starts at ``clk`` in the middle of the east edge, and five BUFx16f buffers
ahead of its root bring the mean to the planned insertion. The table counts
from the arrival at the ``clk`` pin over all 6,044 sinks, memory pins
included, at the fast and the slow end of the clock slew.

==========================  ===============  ===============
Figure (ps)                 SS               FF
==========================  ===============  ===============
mean, late                  262.3 to 267.0   158.6 to 161.5
least, late                 254.6 to 259.3   152.5 to 155.4
most, late                  268.9 to 273.6   163.1 to 166.0
spread, late                14.3             10.6
mean, early                 227.1 to 231.4   138.2 to 140.8
spread, early               14.7             9.7
==========================  ===============  ===============

The plan asks for about 250 ps at SS and a spread of at most 30 ps, memories
included. Flat timing holds each slice's late mean to the range in the table,
rounded outward, and its spread to the plan's 30 ps.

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
``lvl_valid``   -73       510       -24       635
``lvl_data``    -128      554       -48       656
``tbl_we``      -92       535       -30       652
``tbl_addr``    -78       543       -27       650
``tbl_data``    -122      548       -49       654
``lane_hold``   -75       539       -21       655
``rst_n``       -84       509       -29       642
``scan_in``     -122      529       -48       652
==============  ========  ========  ========  ========

Lane 3 takes 32x32 blocks, which have the default scan alone, so it never
reads ``lvl_data[125:124]``. Those two pins have no window. ``scan_en`` has no
window either, since each mode holds it by case analysis. The windows were
measured with ``scan_en`` free, so ``scan_in`` is timed at the mission period,
which is stricter than shift needs.

Outputs
-------

Each output group changes no earlier and settles no later than the table
gives, counted from the mean register clock arrival. The earliest change is
that into 0.5 fF with the fastest clock edge, and the latest that into 20 fF
with the slowest. The port budget asks the outputs to settle by 400 ps.

==============  ========  ========  ========  ========
Group           SS from   SS to     FF from   FF to
==============  ========  ========  ========  ========
``lvl_ready``   148       268       69        123
``blk_valid``   158       261       71        117
``blk_data``    116       239       54        106
``idle``        133       228       65        105
``scan_out``    145       278       71        129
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

Flat timing of the release 1.1 layouts (the top of rate_est-route15 with four
slices of rate_slice-route8, on the extraction of the release run, release-7)
ran in both modes at SS and FF (flat-28 to flat-31). Every slice's insertion
lies inside the budget, 263.8 to 264.0 ps at SS and 159.6 to 159.8 ps at FF,
with a spread of 14.3 and 10.6 ps. Every input and
output group changes inside its window in mission mode. The table gives the
least room that each slice keeps against its windows. For inputs this is the
latest side at SS and the earliest side at FF. For outputs it is the earliest
side at both corners, because the output windows start at the slice's own
fastest clock-to-output, which flat timing reproduces. On their latest side
the outputs keep 24.6 to 47.8 ps at SS and 15.1 to 22.4 ps at FF.

==============  ===========  ===========  ===========  ===========
Room (ps)       Inputs, SS   Outputs, SS  Inputs, FF   Outputs, FF
==============  ===========  ===========  ===========  ===========
``u_slice_nw``  104.1        0.7          85.7         0.1
``u_slice_sw``  74.5         1.4          93.1         1.0
``u_slice_ne``  117.2        1.2          94.4         2.4
``u_slice_se``  78.4         1.8          101.7        2.5
==============  ===========  ===========  ===========  ===========

At FF the top drives some inputs of ``u_slice_sw`` and ``u_slice_se`` with
edges of up to 66.0 and 65.3 ps. The FF windows were first measured up to
60 ps, and flat-25 and flat-27 failed on that condition alone. The budget is
now measured up to 80 ps at FF, about what a wire of 100 ps at SS gives there,
which moves the late side of each FF input window 3 to 5 ps earlier, and both
runs then passed. Every run of flat-24 to flat-27, and of flat-28 to
flat-31 on the released layouts, ends CHECK PASS.

None of these figures rests on the memories' typical-only timing, since no
port path passes a memory. Paths inside the slice that start or end at a
memory do, and their slack is an estimate.

Release 1.2
-----------

The trailing-zero ECO of release 1.2 adds 176 flops and 731 other cells to the
routed slice and moves none of its cells (record "Functional ECO, trailing
zero levels"). Its new flops hang on four leaf buffers of their own, sized so
that each lane's new flops arrive within 3 ps of the slice's mean, but the
four parent nets that feed them gained a branch, so the leaves below them now
arrive up to 7.7 ps later. The budget was measured again on the ECO slice, in
the same way and under the same conditions, on the extraction of its sign-off
run trim-signoff-1 (run trim-budget-1), and flat timing of release 1.2 reads
it from ``flow/budgets/rate_slice_eco_SS.budget`` and ``_FF``.

==============  ===============  ===============  ===============
Figure (ps)     Release 1.1 SS   Release 1.2 SS   Release 1.2 FF
==============  ===============  ===============  ===============
insertion       262 to 267       263 to 269       159 to 163
spread, late    14.3             17.1             13.8
==============  ===============  ===============  ===============

==============  ========  ========  ========  ========
Group           SS from   SS to     FF from   FF to
==============  ========  ========  ========  ========
``lvl_valid``   -74       505       -26       631
``lvl_data``    -143      556       -58       655
``tbl_we``      -100      534       -34       651
``tbl_addr``    -79       543       -27       650
``tbl_data``    -121      547       -49       653
``lane_hold``   -76       539       -22       654
``rst_n``       -85       509       -30       642
``scan_in``     -138      531       -56       652
``lvl_ready``   148       272       69        126
``blk_valid``   167       274       75        123
``blk_data``    117       247       56        111
``idle``        132       227       64        104
``scan_out``    145       288       71        134
==============  ========  ========  ========  ========

Every output's earliest change lies where release 1.1 had it or later, except
``idle``, 1 ps earlier at SS and FF, so no release 1.1 window is left on its
early side. The input windows reach earlier than in release 1.1, by up to 16
ps for ``lvl_data`` and ``scan_in`` at SS, because the capture flops under the
four parent nets now see their clock later. Flat timing with the ECO slices
(flat-32 to flat-35) finds every slice inside this budget.
