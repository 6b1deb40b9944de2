Slice budget
============

The slice ``rate_slice`` meets the top at its clock pin and its port groups.
This budget gives, at SS and FF, how late and how evenly the slice clocks its
registers, which arrivals each input group accepts, and when each output group
changes. Every figure was measured on the routed slice with extracted wires,
in run ``rate_slice-route5``, the routed layout that the sign-off run of the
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
mean, late                  263.9     158.3
least, late                 255.9     153.4
most, late                  272.4     166.6
spread, late                16.5      13.2
mean, early                 223.4     136.0
spread, early               16.1      11.0
mean, midpoint              243.7     147.2
==========================  ========  ========

The plan asks for about 250 ps at SS and a spread of at most 30 ps, memories
included. The memories' pins arrive between 259.9 and 272.4 ps late at SS,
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
``lvl_valid``   -82.6     544.3     -29.5     677.4
``lvl_data``    -119.4    616.0     -44.4     716.4
``tbl_we``      -82.6     595.4     -25.8     708.2
``tbl_addr``    -91.4     601.1     -31.1     710.9
``tbl_data``    -111.6    618.0     -41.3     716.8
``lane_hold``   -72.7     595.3     -24.2     709.3
``rst_n``       -83.6     577.8     -27.4     700.6
``scan_in``     -106.8    626.0     -39.0     714.4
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
``lvl_ready``   165.8     245.7     79.1      115.7
``blk_valid``   151.4     222.0     73.4      102.9
``blk_data``    145.0     197.5     69.5      92.4
``idle``        193.3     221.0     89.4      102.2
``scan_out``    187.7     270.8     88.7      135.0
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
