Routed slice
============

Runs
----

From the committed RTL at a level FIFO depth of 96, the slice was
synthesized, placed, given its clock tree, routed globally and in detail,
filled and streamed to GDS, then signed off whole in both modes at SS, TT and
FF. Each layout run from RTL to GDS takes about two minutes on four threads
and repeats exactly. A whole sign-off took 14 to 16 minutes on four cores.

Clock tree
~~~~~~~~~~

The first tree (``rate_slice-cts1``) took the memories' clock pins off the
net for the build and hung each memory on a buffer of its own beside the
nearest leaf afterwards, with its size and feed chosen to meet the flops'
mean. The memories still arrived up to 29 ps off the mean, because their
buffers' feeds are shared upper nets of the tree, and the arrivals spread
over 27 ps at SS and 34 ps at FF. This tree builder takes memory clock pins
as sinks of the register tree, though other builders are known to give them
a tree of their own. Left on the net, each memory pin got a leaf of its own and the spread
fell to 9 ps at SS and 15 ps at FF (``rate_slice-cts2``), so the flow keeps
them there.

Pins off track
~~~~~~~~~~~~~~

The first detailed route (``rate_slice-route1``) stopped at once::

    [ERROR DRT-0073] No access point for u_lane0.u_cost_table.u_macro/rd_out[0] (fakeram_256x128).
    2059 pins have none ... 2059 pins of blocks lie on no track of their layer

The memories stood on whole rows and sites, but their M4 pins lay half a
track pitch off the M4 tracks. Each memory now moves by whole rows, at most
seven, until its pins are on track, and the route then closed with no
violation in the fourth pass.

Insertion and hold
~~~~~~~~~~~~~~~~~~

The first clean route (``rate_slice-route2``) passed every timing check of
the sign-off, but its clock arrived 209 ps after the pin at SS, counted as
the sign-off does, midway between early and late. The flow had aimed the late
arrival on estimated wires at 250 ps, and the estimate reads the tree slower
than the extracted wires do. The flow now aims the midpoint, and aims it at
265 ps to allow for the estimate, which brought the routed tree to 247 ps
(``rate_slice-route3``).

That run met hold at FF by only 4.1 ps on extracted wires, against 10.7 ps
on the global routes, at inputs whose hold buffers were sized on the estimate::

    Startpoint: lvl_data[110] (input port clocked by clk)
    Endpoint: u_lane3.input_word[14]$_DFF_P_
         1    4.8   42.8   35.8  173.5 v input1561/Y (HB2xp67_ASAP7_75t_R)
                                   4.1   slack (MET)

Flat timing reads hold inside a block 4 to 6 ps tighter still, so hold
repair now aims 20 ps past need. The routed slice (``rate_slice-route4``)
then meets hold at FF by 10.0 ps for 1,488 hold buffers, 2.3% of the cell
area.

Figures
-------

Slack is in ps on extracted wires at the corner named, from the flow's own
timing of the routed slice. Insertion is the mean arrival midway between
early and late, and spread is that of the late arrivals, both counted from
the ``clk`` pin over every flop and memory clock pin. Blank cells were not
recorded.

==============================  ===========  ===========  ===========  ===========
Figure                          route2       route3       route4       sign-off, 4
==============================  ===========  ===========  ===========  ===========
setup slack, SS                 +53.3        +45.0        +52.3        +56.8
hold slack, FF                  +10.3        +4.1         +10.0        +10.7
hold slack, SS                  +13.7        +20.3        +38.8        +43.7
total negative slack            0            0            0            0
clock insertion, SS             209.1        246.6        247.2        247.3
clock spread, SS                15.5         13.6         14.4
clock insertion, FF             125.3        148.0        148.4        148.9
clock spread, FF                11.3         11.1         10.5
global routing overflow         0            1            0
router violations               0            0            0            0
hold buffers, first pass        276                       1,251
hold buffers in all                                       1,488
cells, taps and fill aside      26,193                    27,214
cell area (um2)                 4,130                     4,198        4,198
SLVT share of cells             2.2%                      2.3%
utilization                     51%                       52%          51.6%
==============================  ===========  ===========  ===========  ===========

Run ``rate_slice-route3`` left one gcell edge of global routing one track
over its reserved capacity, with free tracks left, near the south-east corner
of lane 1's cost table; ``rate_slice-route4`` had none.

Sign-off
--------

The whole sign-off of ``rate_slice-route4`` (``signoff run`` with
``--record``) ended in SIGNOFF FAIL with 20 checks passed. Every layout,
timing, logic and deck check passed in both modes at SS, TT and FF::

    PASS  slack        36 of 36 items passed, 362 s
    PASS  clocks       10 of 10 items passed, 679 s
    PASS  routing      6 of 6 items passed, 339 s
    PASS  drc          3 of 3 items passed, 959 s
    SIGNOFF FAIL rate_slice (not signed off): 20 passed; failed: design, bench,
    coverage, mutants, gatesim, power, ir

The seven that failed all wait for the bench, which the slice takes from the
top's testbench, and stand as pending rows with that reason. Setup has 56.8
ps at SS, 214.3 at TT and 271.2 at FF, and hold 10.7 ps at FF, 23.4 at TT and
43.7 at SS, the same in both modes. The clock arrives 247.3 ps after the pin
at SS, 184.5 at TT and 148.9 at FF, with 11.5 ps of skew, 5.9 ps of port skew
and a clock slew of 27.5 ps. The run before it, on ``rate_slice-route2``,
also failed ``structure`` on the two unread stream bits of lane 3, which the
configuration now allows with their reason.

Not checked
-----------

The slice has no bench until the top's testbench is wired in, so the design's
bench entry, bench, coverage, mutants, gate-level simulation, power and IR drop
could not run and are listed as pending. The memories have typical timing
only, so paths that start or end at a memory are estimates. The floorplan
check holds a placed DEF to the outline and reads the fill of a routed one as
cells, so it was run on the global-routed DEF, where it passed at 51.3%.
