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
