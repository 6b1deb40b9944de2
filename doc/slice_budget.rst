Slice budget
============

The slice ``rate_slice`` meets the top at its clock pin and its port groups.
This budget gives, at SS and FF, how late and how evenly the slice clocks its
registers, which arrivals each input group accepts, and when each output group
changes. It holds for a range of conditions at the pins, which the top must
keep to. Every figure was measured on the routed slice of run
``rate_slice-route6``, on the parasitics that its sign-off run
(``rate_slice-signoff7``) extracted at each corner, which are the ones that
flat timing reads. ``flow/slice/budget.tcl`` writes the same figures, in the
form that flat timing reads, to ``flow/budgets``, one file a corner.

Times count from the slice's mean register clock arrival, as the port budget
of the plan does, late arrivals against the late mean and early arrivals
against the early mean. The constraints carry 5% early and late derates, so
every clock arrival below has a late and an early value.

Conditions
----------

The slice's timing depends on how fast its clock pin and its inputs switch
and on the load that the top hangs on each output. The budget was measured at
both ends of the ranges below, with no driving cell on any input, and every
window covers both ends. In run flat-3 the routed top gives about 9 ps at
``clk`` at SS and 6 ps at FF, 8 to 94 ps at the other inputs, and 0.7 to
10 fF on the outputs.

==========================  ==========  ==========
Condition                   SS          FF
==========================  ==========  ==========
slew at ``clk`` (ps)        5 to 20     3 to 15
slew at other inputs (ps)   5 to 100    3 to 60
load on each output (fF)    0.5 to 20   0.5 to 20
==========================  ==========  ==========

An earlier budget was measured with a BUFx2 driving every input and 12 fF on
every output. The slower clock edge made the slice's insertion read 14 ps
longer than in flat timing, and the heavier load made the outputs change up to
14 ps later than the top's real loads let them (run ``flat-1``).

Clock
-----

One tree feeds all 6,028 flops and the 16 clock pins of the ten memories. It
starts at ``clk`` in the middle of the east edge, and four BUFx16f buffers
ahead of its root bring the mean to the planned insertion. The table counts
from the arrival at the ``clk`` pin over all 6,044 sinks, memory pins
included, at the fast and the slow end of the clock slew.

==========================  ===============  ===============
Figure (ps)                 SS               FF
==========================  ===============  ===============
mean, late                  263.6 to 268.3   161.5 to 164.4
least, late                 258.2 to 262.9   156.8 to 159.7
most, late                  269.4 to 274.1   167.2 to 170.1
spread, late                11.2             10.4
mean, early                 226.4 to 230.7   140.1 to 142.7
spread, early               11.7             9.9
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
port budget asks for arrivals from 0 to 400 ps, which every group accepts with
room on both sides.

==============  ========  ========  ========  ========
Group           SS from   SS to     FF from   FF to
==============  ========  ========  ========  ========
``lvl_valid``   -94       556       -31       678
``lvl_data``    -139      606       -57       704
``tbl_we``      -80       578       -23       698
``tbl_addr``    -76       574       -23       697
``tbl_data``    -113      581       -41       697
``lane_hold``   -68       584       -20       700
``rst_n``       -66       572       -22       695
``scan_in``     -95       597       -31       700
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
``lvl_ready``   138       261       65        119
``blk_valid``   143       257       66        115
``blk_data``    115       228       53        104
``idle``        128       224       60        100
``scan_out``    134       273       71        127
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

None of these figures rests on the memories' typical-only timing, since no
port path passes a memory. Paths inside the slice that start or end at a
memory do, and their slack is an estimate.
