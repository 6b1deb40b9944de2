Hand-off views of the top (rate_est-views1)
===========================================

The encoder core places ``rate_est`` eight times as a hard block, so the top
now gets the same views as the slice: a LEF abstract and a Liberty timing view
at SS, TT and FF. ``make top-views`` writes them from the routed top, one
corner a session, on the parasitics that the top's sign-off run extracted at
that corner and with the four slices by their own timing views of the same
corner. The constraints are read with ``SDC_NO_DRIVER``, so that the view does
not count the clock port's driving cell into every arc, and with ``scan_en``
left free, so that the view keeps its scan enable arcs. ``make handoff``
collects these views with the rest of each level's files.

Run rate_est-views1 wrote the views with the flow of commit f61e6ac from the
routed top of rate_est-route12 (the stream pin register of b264a5c), with the
parasitics of its sign-off timing run rate_est-timing12 and the slice views of
rate_slice-route6. These are the layouts that flat runs flat-8 to flat-11
linked. Each corner took about 30 s on one thread.

Abstract
--------

The abstract has the top's outline of 287.712 by 362.88 um, its 736 signal
pins on M3, M5 and M7 along the spine's south edge and the two supply pins on
the M9 straps. The top uses every layer from M1 to M9 over most of the die, so
the abstract closes all of them, with one exception. The three bands of the
reconstruction bus in each slice row (see "Top floorplan", section Bands)
stay free of M6 across the whole die, and the core may route M6 through them
over the block. The view script takes the bands from the top's own M6
blockages and cuts them out of every M6 obstruction that the abstract writer
gives, including those that come from the slices' abstracts, which close M6
over each slice.

=====  ===========================================================
Layer  Open to the core over the block
=====  ===========================================================
M1-M5  none; the signal pins on M3 and M5 are reached from the south
M6     six bands, 19.92 um tall, centred at H/6, H/2 and 5H/6 of
       each slice row (y = 19.92 to 39.84, 79.68 to 99.60, 139.44
       to 159.36, 203.52 to 223.44, 263.28 to 283.20 and 323.04 to
       342.96 um)
M7-M9  none; the M7 pins are reached from the south, and M9 carries
       the supply pins
=====  ===========================================================

Before relying on the bands we read the routed DEF of each level once for M6
wires and vias on M6 inside them. The top's DEF has 31,161 M6 segments and the
slice's 2,151, and none of either lies in a band.

Timing view
-----------

Each view holds 614 setup and 612 hold checks, 238 clock-to-output arcs and
the clock tree paths at ``clk``. Its minimum period is 803.2 ps at SS, 584.2 ps
at TT and 504.8 ps at FF. At SS that leaves 38.6 ps of the 841.75 ps period,
within 1 ps of the setup slack that sign-off timing gave this top
(rate_est-timing12, +37.6 ps).

The view's clock-to-output arcs are written without the constraints' 5%
derates, and its setup and hold checks with them. A parent that times the
block under the same cell derates as the top's own constraints therefore
reproduces flat timing, as the comparison below shows. Without the derates
on the block, its output paths came out 28 to 48 ps more optimistic at SS and
16 to 25 ps at FF.

Comparison with flat timing
---------------------------

``make compare-views`` times the worst path of each port group twice at SS and
FF in mode ``func``: flat, with both netlists and their sign-off parasitics as
in flat-8 and flat-9, and through the view, which stands alone in a wrapper
with the top's ports and the same constraints. Flat timing counts a port's
budget from the reference register that the constraints pick near the mean
clock arrival, while the view counts it from the ``clk`` port, so the
comparison moves the view's slack by the latency that flat timing reads at
that register (463.3 ps late and 399.2 ps early at SS). Runs viewcmp-1 (SS)
and viewcmp-2 (FF) used the scripts of commit 983fd74. The flat figures equal
those of flat-8 and flat-9, for example +56.9 ps of setup at SS from
``lvl_data[435]`` and +10.6 ps of hold at FF from ``lvl_data[504]``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 11 11 11 11

   * - Check
     - Ports, worst port at SS
     - Corner
     - Flat (ps)
     - View (ps)
     - View less flat
     - Flat CRPR
   * - setup
     - ``lvl_data[435]`` into the pin register
     - SS / FF
     - +56.9 / +247.0
     - +57.9 / +248.0
     - +1.0 / +1.0
     - 0 / 0
   * - hold
     - ``lvl_data[423]``
     - SS / FF
     - +38.5 / +10.6
     - +37.9 / +9.0
     - -0.6 / -1.5
     - 0 / 0
   * - setup
     - ``lvl_valid[10]``
     - SS / FF
     - +78.7 / +261.6
     - +79.6 / +262.6
     - +1.0 / +0.9
     - 0 / 0
   * - setup
     - ``lvl_ready[8]`` out
     - SS / FF
     - +18.0 / +225.8
     - +0.1 / +215.0
     - -17.9 / -10.7
     - 15.4 / 8.7
   * - hold
     - ``lvl_ready[4]`` out
     - SS / FF
     - +97.0 / +36.6
     - +82.8 / +29.0
     - -14.2 / -7.6
     - 15.4 / 8.7
   * - setup
     - ``rate_ready`` in
     - SS / FF
     - +71.7 / +223.9
     - +72.8 / +225.2
     - +1.1 / +1.3
     - 0 / 0
   * - hold
     - ``rate_ready`` in
     - SS / FF
     - +57.9 / +33.7
     - +56.5 / +32.1
     - -1.4 / -1.6
     - 0 / 0
   * - setup
     - ``rate_data[1]`` out
     - SS / FF
     - +23.4 / +244.1
     - +5.5 / +233.5
     - -17.8 / -10.6
     - 15.4 / 8.7
   * - hold
     - ``rate_data[30]`` out
     - SS / FF
     - +127.4 / +51.2
     - +113.1 / +43.5
     - -14.4 / -7.7
     - 15.4 / 8.7
   * - setup
     - ``apb_pwdata[2]`` in, on ``pclk``
     - SS / FF
     - +3795.7 / +4389.6
     - +3794.4 / +4387.4
     - -1.4 / -2.2
     - 0 / 0
   * - hold
     - ``apb_prdata[13]`` out, on ``pclk``
     - SS / FF
     - +489.7 / +241.0
     - +466.9 / +226.9
     - -22.7 / -14.1
     - 21.9 / 13.8

The worst port at FF is sometimes another bit of the same group, for example
``lvl_data[504]`` for hold and ``rate_data[24]`` for setup. The full tables,
with ``lvl_valid`` hold, ``rate_valid`` and ``apb_pwdata`` hold, are in
``build/checks/views/{SS,FF}/compare.log``.

Input ports agree within 1.6 ps. The view reads input setup up to 1.3 ps more
optimistic than flat timing and input hold up to 1.6 ps more pessimistic. On
output ports the view is pessimistic by 8 to 23 ps, and most of that is the
reconvergence credit that flat timing takes between the launching register and
the reference register, which share the trunk. A view cannot carry that
credit, since the parent's reference is outside the block. What remains after
the credit is within 2.5 ps either way.

Clock insertion at ``clk``, from the view's clock tree paths at the slew that
flat timing gives the port, against the arrivals of all 30,892 clock sinks of
both levels in flat-8 and flat-9:

========================================  ==========  ==========
Figure                                    SS          FF
========================================  ==========  ==========
slew at the ``clk`` port, flat            50.9 ps     24.1 ps
view, ``min_clock_tree_path`` (rise)      398.9 ps    240.3 ps
flat, earliest early arrival              395.3 ps    235.1 ps
flat, mean early arrival                  402.2 ps    246.8 ps
view, ``max_clock_tree_path`` (rise)      444.8 ps    273.5 ps
flat, mean late arrival                   465.4 ps    283.1 ps
flat, latest late arrival                 486.2 ps    295.0 ps
========================================  ==========  ==========

The view's least insertion lies between flat timing's earliest and mean early
arrivals. Its greatest insertion is 41.4 ps short of flat timing's latest
arrival at SS and 21.5 ps short at FF, and at SS it is close to the mean late
arrival without the 5% late derate (443.2 ps). The core must therefore not
take the view's tree paths as the block's latest insertion. The figures of
flat timing (486.2 ps at SS, against the specification's 595 ps) are the ones
to budget with.

Hand-off
--------

Run handoff-1 was ``make handoff`` at commit a362c27 on the same layouts, with
``TOP_SIGNOFF`` pointing at the folder of rate_est-timing12 and the slice's
files from rate_slice-signoff7. Each level's folder received its GDS (the
top's with the slices merged in), netlist, abstract, timing views at SS, TT
and FF, the SPEF of each corner from its sign-off run, and the constraints of
each mode and corner. The slice's folder also holds the slice budget and its
files for flat timing.

The constraints are written by the timer after it reads each level's routed
database and sign-off parasitics, so the port budgets name the reference
register that the timer picks at that corner, and nothing in them needs the
sign-off helper that the source file sources. Timed with the resolved file of
mode ``func``, the top gave the same worst slacks as with the source file,
+37.5 ps of setup at SS and +8.6 ps of hold at FF. The registers picked differ
from those of sign-off's own timer at this layout, for example
``u_ingress.g_stream[0].u_stage.skid_first_q[21]`` against ``g_stream[4]``'s
``skid_first_q[26]`` at SS, but their clock arrivals lie within 0.15 ps of each
other at SS and FF.

Not checked
-----------

- The M6 bands were found empty by a single read of these two DEFs. No rule
  repeats that read on a new layout.

- Only mode ``func`` at SS and FF was compared. TT and mode ``shift``, and the
  scan ports, were not.
- The view leaves out path exceptions that name a ``-to``, as the timer warns
  when it writes the view. These are the crossing bounds between ``clk`` and
  ``pclk`` and, with ``scan_en`` free, the false path from ``scan_en`` into the
  ``pclk`` registers. Inside the block they only make the view tighter.
- The abstract was read back by the open timer and database, with its 738
  pins and 128 obstructions, but was not placed and routed in a parent. As in
  the slice's abstract, the writer's obstructions also cover the pins on M3,
  M5 and M7, which a parent reaches from outside the outline. The supply pins
  and some via ends of the grid reach 9 to 23 nm past the north and south
  edges, and the abstract carries them there.
- The view is one cell with the slices inside it, so paths that cross a slice
  boundary are in the view only as far as they reach a port of the top.

Clock tree paths against flat timing (viewcmp-3)
================================================

The comparison above found the views' latest insertion at ``clk`` 41.4 ps
short of flat timing at SS and 21.5 ps short at FF. We traced the gap on the
layouts of release 1.0, timed at the constraints' 800 ps period, and
extended the comparison to mode ``shift`` and to TT.

Cause
-----

The gap has two parts. The first lies in the comparison. Flat timing counts
every sink's arrival from the clock edge at the input of the BUFx4 that the
constraints put on ``clk``, while the view's tree paths start at the block's
pin with an ideal edge of the given slew. The parent times its own driver, so
the view is right to leave it out. Timed flat from an ideal edge of the same
50.9 ps at the pin, the latest sink at SS arrives at 467.2 ps, not 486.2 ps,
and 19.0 ps of the gap was the driving cell.

The second part lies in the view. The timer writes the clock tree paths
without the constraints' 5% derates. At SS, with the slices linked by their
views and by their netlists, with the constraints' derates and with all
derates unset, all four views gave the same rise tree paths at zero slew,
389.14 ps least and 435.19 ps most. In the same sessions the timer's own
clock latency report gave 369.69 and 456.95 ps with the derates and 389.14
and 435.19 ps without. Derates of 2.0 late and 0.5 early moved the view's
minimum period from 803 to 1887 ps but left the tree paths alone. Derates on the clock paths
alone, on instances or on library cells, another analysis type, the sign-off
aim and the timer's variables changed nothing either, and the help of
``write_timing_model`` names no setting for it. A parent that reads the view
does not derate the tree paths either. In a wrapper under the constraints'
derates, with a derate on the instance and with one on the library cell, the
insertion behind the block's pin stayed at 444.26 ps at SS. No documented
setting puts the derates into the view, so the view's notes now say what it
leaves out. Of the 41.4 ps at SS the derates make 22.4 ps, and of the 21.5 ps
at FF the driving cell makes 7.7 ps and the derates 13.8 ps.

The slices were in the tree paths before, through the tree paths of their
own views, which the timer adds at the slice pins. The earliest fall arrival
of the old view at SS, 417.20 ps, is that of ``u_slice_ne/clk`` with the
slice view's tree path behind it. At every corner the latest and earliest
rising sinks are the spine's, for example ``slice_idle_q[2]`` and the clock
pin of the pareto table's memory at SS, and ``u_table_ctrl.result[81]`` and
``tbl_data_q[72]`` at FF. Linking the slices by their netlists therefore
leaves the rising tree paths as they were.

Fix
---

``make top-views`` now writes each corner's view from the netlists of both
levels' sign-off runs, with each slice's parasitics of the same corner read
for its instance, still one corner a session. Every clock sink of both levels
is then in the tree paths, and every path through a slice is timed on its own
cells and wires, as in flat timing. The view keeps its supply pins, and the
abstract is written in a session of its own, to the same LEF as before.

``make compare-views`` runs both modes at SS, TT and FF, in three sessions for
each. The flat step times the port groups as before, and now the scan ports
too. The view step times them through the view. The clock step times both
levels flat without the driving cell, from an ideal edge at ``clk`` of the
slew that the flat step found there, with the derates and without them. The
comparison fails if any port path lies more than 3 ps from flat timing beyond
flat timing's reconvergence credit, or if a tree path lies more than 3 ps from
flat timing without derates. It also reports how much the derates add. The
flat step of this comparison is the only flat timing at TT. Flat timing's own
check still runs at SS and FF.

Results
-------

Run viewcmp-3 was ``make compare-views`` on the layouts and sign-off
parasitics of release 1.0, with the views of rate_est-views2 (the flow of this
change). Each corner took about a minute for both modes, on four threads, and
each view about 40 s. The views of release-3, written with the slices' own
views, were compared by the same scripts for the "before" column.

.. code-block:: text

   FIGURE view_max_tree_rise_ps 444.8
   FIGURE flat_insertion_max_no_derate_ps 445.0
   FIGURE flat_insertion_max_ps 467.2
   FIGURE flat_arrival_max_ps 486.2
   FIGURE derates_left_out_max_ps 22.4

Clock insertion at ``clk`` in ps, rising edge, at the slew that the BUFx4
gives the pin (50.9 ps at SS, 33.7 at TT, 24.1 at FF). The figures are the
same in ``func`` and ``shift``, which time the same tree.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 13 13 13 13

   * - Corner
     - Tree path
     - View, before and after
     - Flat from the driver, derated
     - Flat from the pin, no derates
     - Flat from the pin, derated
     - Left out by the view
   * - SS
     - min
     - 398.9
     - 395.3
     - 399.1
     - 379.1
     - 19.8
   * - SS
     - max
     - 444.8
     - 486.2
     - 445.0
     - 467.2
     - 22.4
   * - TT
     - min
     - 298.9
     - 293.9
     - 299.0
     - 284.1
     - 14.8
   * - TT
     - max
     - 335.6
     - 364.0
     - 335.7
     - 352.5
     - 16.9
   * - FF
     - min
     - 240.3
     - 235.1
     - 240.4
     - 228.4
     - 11.9
   * - FF
     - max
     - 273.5
     - 295.0
     - 273.6
     - 287.3
     - 13.8

The earlier comparison set the view against the column "flat from the
driver". Against flat timing from the pin without derates, the tree paths of
both views agree within 0.2 ps at every corner. The derates are all that they
leave out, and the view's most times 1.05 and least times 0.95 give flat
timing's derated figures within 0.2 ps.

The port paths through the new views are the same as through the old ones,
but for the scan ports, whose chains run through the slices. There the new
views come closer to flat timing. Beyond flat timing's reconvergence credit,
setup at the scan outputs (``scan_out[9]`` at SS, ``scan_out[6]`` at TT) lay
5.8 and 3.7 ps from flat timing through the old views, which therefore fail
the new comparison, and lies 2.7 and 2.0 ps from it through the new ones.

=======  ===============  ==================  ==================
Corner   Input ports      Output ports        Output ports beyond
         view less flat   view less flat      the credit
=======  ===============  ==================  ==================
SS       -1.4 to +1.1     -22.7 to -14.2      -2.7 to +1.2
TT       -1.4 to +1.1     -17.4 to -10.0      -2.0 to +1.1
FF       -2.2 to +1.3     -14.2 to -7.6       -2.0 to +1.1
=======  ===============  ==================  ==================

Both modes give the same differences. At the 800 ps period flat setup at SS
fails at the output ports, by 23.7 ps at ``lvl_ready[8]`` and 18.4 ps at
``rate_data[1]``, and the view reads them 17.9 and 17.8 ps worse. The full
tables are in ``build/checks/views/{func,shift}/{SS,TT,FF}/compare.log``.

``make compare-views-bad`` failed as it should, on the SS view without its
``max_clock_tree_path`` and on a view table with the setup slack of
``lvl_data`` moved by 10 ps.

Not checked
-----------

- The tree paths were compared on the rising edge at the slew of the BUFx4
  only. Their other entries, and the falling edge, were not.
- The views' setup and hold checks and their minimum periods were not
  compared with flat timing beyond the worst path of each port group.
- The new views were not read by a parent flow, and the hand-off folder of
  release 1.0 still holds the views of release-3, whose tree paths are the
  same.
- TT rests on the flat step of this comparison alone. Flat timing's own check,
  with its budgets and skew, has not run at TT.

Views of release 1.1 (viewcmp-4)
================================

Run viewcmp-4 was ``make compare-views`` on the build of release-5, the
repeat of the release 1.1 run described in "Release run 4, release 1.1", so
on the layouts of rate_slice-route8 and rate_est-route14 and on the views that
the release run wrote from them at 800 ps. Both modes at the three corners
took 69 s on four threads.

Port by port
------------

The first comparison failed at SS on ``scan_out`` setup, where the view lay
16.0 ps from flat timing beyond the credit. The script compared each group's
worst path in flat timing (``scan_out[9]``) with the worst through the view
(``scan_out[25]``), and charged the credit of the first to the second. Flat
timing's reconvergence credit depends on the register that launches or
captures at the port, and at ``scan_out[25]``, whose last flop sits in
``u_slice_ne``, it is 41.3 ps, not 15.6 ps. Timed flat, ``scan_out[25]``
arrives at 975.6 ps and through the view at 978.0 ps. The comparison now
times every port in both steps and judges each port against its own flat
path and credit, with the same 3 ps bound.

Results
-------

The clock tree paths agree with flat timing without derates within 0.2 ps at
every corner, in both modes, and the derates are again all that they leave
out. The section "Derates in the tree paths" below puts them in.

======  =======  ========  ==========  ========  ========  ==========  ========
Corner  Slew     View min  Flat least  Left out  View max  Flat most   Left out
======  =======  ========  ==========  ========  ========  ==========  ========
SS      51.3 ps  398.0     378.3       19.7      445.5     468.0       22.5
TT      33.9 ps  300.4     285.5       14.9      336.3     353.3       16.9
FF      24.2 ps  242.4     230.4       12.0      274.8     288.7       13.9
======  =======  ========  ==========  ========  ========  ==========  ========

Tree paths are in ps at the slew in the table. Flat figures are derated and
start from an ideal edge at the pin. With the port's driving cell, flat timing's latest and earliest
arrivals are 487.0 and 394.5 ps at SS, 364.8 and 295.4 ps at TT, and 296.4
and 237.1 ps at FF.

Beyond flat timing's credit, port by port, in ps (view less flat, so a
negative setup or a positive hold figure is the view on the safe side):

=======  ===========  ===========  ===========  ===========  ===============
Corner   Inputs,      Inputs,      Outputs,     Outputs,     ``apb_pwdata``
         setup        hold         setup        hold         setup, hold
=======  ===========  ===========  ===========  ===========  ===============
SS       -1.4, +1.2   -1.5, +1.5   -2.4, -0.7   -0.8, +1.2   -3.3, +3.1
TT       -1.9, +1.2   -1.4, +1.9   -2.0, -0.6   -0.2, +1.2   -3.7, +3.9
FF       -2.0, +1.3   -1.6, +1.7   -2.2, -0.5   -0.2, +1.1   -4.0, +3.5
=======  ===========  ===========  ===========  ===========  ===============

Every port lies within 3 ps of flat timing but a few bits of ``apb_pwdata``,
so the comparison ends CHECK FAIL in all six runs: ``apb_pwdata[18]`` at
every corner, ``apb_pwdata[8]`` at TT and FF, and ``apb_pwdata[5]`` and
``[26]`` in setup at FF. These bits have the longest wires from the pin to the
first buffer (10.3 fF on bits 18 and 8, against 2 to 9 fF on the others). The
view gives each input pin the whole capacitance of its net, while flat timing
drives the routed wire, whose resistance hides part of it from the driver.
The driving cell of the constraints then takes 36.8 ps into the view's pin of
``apb_pwdata[18]`` at SS and 32.1 ps into the wire. The view is on the safe
side for setup and 3.1 to 3.9 ps optimistic for hold, on ports with 160 to
406 ps of hold slack and 5 ns budgets. We leave the check failing on these
bits, and the integration notes give the figure.

``make compare-views-bad`` failed as it should, on the SS view without its
``max_clock_tree_path`` and on a view table whose ``lvl_data`` setup slacks
were moved by 10 ps (all 512 ports then fail).

Derates in the tree paths (viewcmp-5)
-------------------------------------

An integrator who balances eight copies from the view needs the block's
insertion under its own derates, and the view gave it 12 to 22.5 ps short.
No setting of the timer puts the derates into the tree paths, and a parent's
timer does not apply them there (viewcmp-3). The constraints derate cells and
nets alike, by 0.95 early and 1.05 late, and a derate changes no slew, so
every clock path of the block scales by exactly that factor. ``make
top-views`` therefore scales each view's ``min_clock_tree_path`` tables by
the early derate and its ``max_clock_tree_path`` tables by the late one, for
``clk`` and ``pclk``, once the timer has written the view
(``flow/top/view_tree_paths.py``). The factors are read from the
constraints, which must set them globally and equal for cells and nets. The
library's comment says that the tree paths carry the derates and must not be
derated again, and a view whose comment is already set is refused, so that
no view is scaled twice. The comparison now holds the tree paths to flat
timing under the derates.

Run viewcmp-5 was ``make compare-views`` at commit 7922e13 on the same
build, with the views written again by that commit. The port paths are those
of viewcmp-4, unchanged, and the tree paths are:

======  ========  ==========  ========  ========  ==========  ========
Corner  View min  Flat least  View      View max  Flat most   View
                              less                            less
                              flat                            flat
======  ========  ==========  ========  ========  ==========  ========
SS      378.1     378.3       -0.2      467.8     468.0       -0.2
TT      285.4     285.5       -0.1      353.1     353.3       -0.1
FF      230.3     230.4       -0.1      288.5     288.7       -0.1
======  ========  ==========  ========  ========  ==========  ========

The figures are in ps, from an ideal edge at the pin of the slew that the
driving cell gives it, the same in both modes. Every other line of the views
is unchanged. The scaling was seen to refuse the slice's constraints, which
set no separate cell and net derates, in the own checks on bad inputs.

Not checked
-----------

- The tree paths were again compared on the rising edge at the slew that the
  driving cell gives the pin, and not at their other entries or on the
  falling edge, which the same factor scales.
- The views' minimum periods were not compared with flat timing.
- No parent flow other than the open timer read the views. A timer that
  derates a model's tree paths itself would count the derates twice, as the
  library's comment warns.

APB inputs at their pins (viewcmp-6)
====================================

Cause
-----

The four bits of ``apb_pwdata`` that failed the comparison had their first
cell 31 to 55 um north of the pin, on M3 (``apb_pwdata[18]``: pin at x =
131.6 um, buffer at 129.9, 43.2 um). The timing-driven placement had bought
each APB input a buffer beside its loads, and the port buffering that
follows added none on these nets. Every APB data bit, ``apb_psel``, ``apb_penable`` and ``apb_pwrite``
looked like this, and only the address bits had their port buffer at the pin.
A view cannot hold such a wire except as pin capacitance.

Fix
---

Commit b136db5 puts each APB input's single buffer in the second row above
its pin after the port buffers are added, and keeps the port net and the
buffer from repair (``flow/top/place.tcl``). The placement stops with an
error if an APB input drives anything but one buffer. In the routed top the
buffers stand 0.8 to 1.1 um above their pins. The flow's timing of the routed
top gave +37.0 ps of setup and +9.6 ps of hold, against +28.1 and +9.6 ps on
the layout of the release 1.1 run, and the router ended with no violations.

Run viewcmp-6 was the sign-off command's timing and electrical groups on that
layout (both passed, +44.5 ps of setup and +9.2 ps of hold), the views written
from its netlist and parasitics, and ``make compare-views`` on them. All six
runs ended CHECK PASS.

Beyond flat timing's credit, the least and most over the port groups, in ps:

=======  ===========  ===========  ===========  ===========  ===============
Corner   Inputs,      Inputs,      Outputs,     Outputs,     ``apb_pwdata``
         setup        hold         setup        hold         setup, hold
=======  ===========  ===========  ===========  ===========  ===============
SS       -1.7, +1.3   -1.5, -1.4   -2.5, -0.4   -1.1, +1.3   -0.2, +0.1
TT       -1.6, +1.2   -1.5, +1.7   -2.0, -0.4   -0.5, +1.2   -0.1, +0.0
FF       -1.9, +1.3   -1.7, -1.6   -2.2, -0.2   -0.5, +1.2   -0.1, +0.0
=======  ===========  ===========  ===========  ===========  ===============

The tree paths, with the derates, in ps from an ideal edge at the pin:

======  ========  ==========  ========  ==========
Corner  View min  Flat least  View max  Flat most
======  ========  ==========  ========  ==========
SS      377.0     377.2       465.8     466.0
TT      284.4     284.5       351.0     351.1
FF      228.5     228.6       285.2     285.4
======  ========  ==========  ========  ==========

The clock tree was built again on the new placement, so its insertion moved
by up to 2 ps. With the port's driving cell, flat timing's latest arrival is
484.9 ps at SS, 362.6 ps at TT and 293.0 ps at FF.

The release run of b136db5 (release-7, record "Release run 4, release 1.1")
built the same layout, with byte-identical DEFs, and wrote the hand-off views
from its own sign-off runs. Run viewcmp-7 was ``make compare-views`` on that
build, and every figure above came out the same, with CHECK PASS in all six
runs.

Not checked
-----------

- The views were not read by a parent flow, as before.
- Only the APB inputs were given a buffer held at the pin. The stream and
  scan inputs also reach their first cell over 20 to 47 um of wire, but
  they lie within 1.9 ps of flat timing, so they were left as they are. Why
  their wires cost less than the APB bits' was not looked into.
