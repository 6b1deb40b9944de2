Slice budget
============

The slice ``rate_slice`` meets the top at its clock pin and its port groups.
This budget gives, at SS and FF, how late and how evenly the slice clocks its
registers, which arrivals each input group accepts, and when each output group
changes. Every figure was measured on the routed slice with extracted wires,
in run ``rate_slice-route4``, the routed layout that the sign-off run of the
same name judged. The same figures, in a form that flat timing reads, are in
``flow/budgets``, one file a corner.

Times count from the slice's mean register clock arrival, as the port budget
of the plan does, late arrivals against the late mean and early arrivals
against the early mean. The constraints carry 5% early and late derates, so
every clock arrival below has a late and an early value. Their midpoint is
what the sign-off's clock arrival and the constraints' reference register
use.

Clock
-----

One tree feeds all 6,028 flops and the 16 clock pins of the ten memories. It
starts at ``clk`` in the middle of the east edge, and three BUFx16f buffers
ahead of its root bring the mean to the planned insertion. The table counts
from the arrival at the ``clk`` pin over all 6,044 sinks, memory pins
included.

==========================  ========  ========
Figure (ps)                 SS        FF
==========================  ========  ========
mean, late                  267.1     159.4
least, late                 259.4     152.1
most, late                  273.8     162.6
spread, late                14.4      10.5
mean, early                 227.2     137.4
spread, early               13.4      8.7
mean, midpoint              247.2     148.4
==========================  ========  ========

The plan asks for about 250 ps at SS and a spread of at most 30 ps, memories
included. The memories' pins arrive between 263.7 and 273.3 ps late at SS,
inside the flops' range.

Inputs
------

Each input group accepts an arrival at its pins from the earliest to the
latest time in the table, counted from the mean register clock arrival. Every
path from the group still meets setup or hold there, with the constraints'
30 ps setup and 10 ps hold uncertainty. The port budget asks for arrivals
from 0 to 400 ps, which every group accepts with room on both sides.

==============  ========  ========  ========  ========
Group           SS from   SS to     FF from   FF to
==============  ========  ========  ========  ========
``lvl_valid``   -77.3     572.9     -29.3     690.8
``lvl_data``    -121.0    628.4     -46.5     719.8
``tbl_we``      -84.6     608.0     -27.3     710.5
``tbl_addr``    -77.8     598.7     -27.5     710.8
``tbl_data``    -134.5    620.8     -53.0     717.0
``lane_hold``   -85.2     586.1     -28.4     702.6
``rst_n``       -69.4     600.1     -25.3     709.9
``scan_in``     -95.2     617.5     -35.3     716.6
==============  ========  ========  ========  ========

Lane 3 takes 32x32 blocks, which have the default scan alone, so it never
reads ``lvl_data[125:124]``. Those two pins have no window. ``scan_en`` has no
window either, since each mode holds it by case analysis. The windows were
measured with ``scan_en`` free, so ``scan_in`` is timed at the mission period,
which is stricter than shift needs.

Outputs
-------

Each output group changes no earlier and settles no later than the table
gives, into the budget's 12 fF, counted from the mean register clock arrival.
The port budget asks the outputs to settle by 400 ps.

==============  ========  ========  ========  ========
Group           SS from   SS to     FF from   FF to
==============  ========  ========  ========  ========
``lvl_ready``   175.0     241.4     84.4      119.2
``blk_valid``   176.3     235.3     82.7      107.4
``blk_data``    148.6     253.2     71.3      113.5
``idle``        163.5     201.4     78.2      91.1
``scan_out``    192.4     271.3     90.8      134.0
==============  ========  ========  ========  ========

Every output comes from a register through its port buffer, so the top can
read the earliest change as the slice's clock-to-output and the latest as its
settling time.

For flat timing
---------------

The budget files hold the same windows in whole picoseconds. An input window
is rounded inward. An output window is rounded outward and widened by 5 ps,
because the top's own loads on the pins differ from 12 fF. The insertion is
the routed late mean and 10 ps either way, for the slew that the top's tree
gives the ``clk`` pin, and the spread is the plan's 30 ps limit.

None of these figures rests on the memories' typical-only timing, since no
port path passes a memory. Paths inside the slice that start or end at a
memory do, and their slack is an estimate.
