Top floorplan
=============

The top ``rate_est`` places the four slices in the corners of the die and its
own logic and memories in a north-south spine between them. Streams enter at
the south end of the spine and run north to the slices' port edges, which all
face the spine. Block rates come back into ``rate_sum`` in the middle, and
finished rates leave again at the south end. The table store sits at the north
end, from where ``cost_expand`` drives the table bus to all four slices.

The outline follows from the slice's abstract, so the floorplan script reads
the slice's width W and height H from its view and derives the rest. The
figures below are for the slice outline of 119.556 by 179.28 um.

Outline
-------

=================  ====================  ========================
Size               Rule                  Value
=================  ====================  ========================
Slice              W by H                119.556 by 179.28 um
Spine width S      ports, spine logic    48.6 um
Channel c          rows, tracks, straps  4.32 um
Die                (2W + S) by (2H + c)  287.712 by 362.88 um
Core               the die               104,406 um2
Macro halo         rows kept clear       2.16 um
=================  ====================  ========================

The spine width is set by the ports. All 736 ports leave at the south end of
the spine on M3, M5 and M7, and we keep one pin to every fourth track of its
layer, so that each pin's wire can step aside onto a free track before it
reaches its register. That gives 1/0.144 + 1/0.192 + 1/0.256 = 16.1 pins per
micron of edge, or 45.8 um for 736 pins. The spine's M5 and M7 straps reach the
edge and take another 19 places. At 48.6 um (900 sites) the edge has 760
places, 3% more than the ports need.

The same width suits the logic. With the first slice outline (121.338 by
181.98 um) the spine had 13,400 um2 of rows once the memories and halos were
cut out, and the placed top fills 41% of it with
5,500 um2 of cells. Scan is already in that figure. The clock tree, hold
repair and the routed pass typically add 20 to 35%, which leaves the spine
near 55%.

The channel between the north and south slices is the least gap of at least
4 um that keeps the die height on whole rows of 0.27 um, the north slices'
M4 ports on the top's M4 tracks, whose pitch is 0.048 um, and the north slices'
supply straps on the 5.4 um pitch of the south slices' straps, so that one set
of M8 straps serves both rows. That gives 4.32 um, and the north slices stand
at y = 183.6 um, 34 strap pitches up. The floorplan stops if the channel would
pass 12 um. The channel carries no logic. Rows
keep the macro halo from every macro, and half the channel from the slices'
north and south edges, so no row is left in it, and a placement blockage
covers it beside the spine as well.

Slices
------

The floorplan finds the slices by their master and takes each one's corner
from its instance name. West slices stand unmirrored and east slices are
mirrored about the vertical axis, so that every slice's port edge, with
``clk`` at its middle, faces the spine. Placing the mirrored copies through
the macro placer keeps their M4 ports on the top's tracks.

==============  ===========  ===============  ==========
Slice           Orientation  Lower left (um)  Ports face
==============  ===========  ===============  ==========
``u_slice_sw``  R0           0, 0             east
``u_slice_nw``  R0           0, 183.6         east
``u_slice_se``  MY           168.156, 0       west
``u_slice_ne``  MY           168.156, 183.6   west
==============  ===========  ===============  ==========

The four ``clk`` ports lie symmetric about the point (143.856, 181.428) in the
channel, 12 nm from the die's centre. The clock trunk from the south pin
reaches that point before it splits into four equal branches.

Spine
-----

From the south, the spine holds the ports and the ingress pin registers and
skid entries, then
``rate_sum``, the ingress spine stages and the table bus registers opposite the
slices' ports, and in the north half the table store, ``cost_expand``, the
table control and the APB registers. Placement finds this order from the
connections, so the spine needs no regions or guides, and only the memories
are placed by the script. The placed top of run rate_est-route9 put each
unit's flops at these heights, with the die 362.88 um tall.

=====================  ======  =================  ==========
Unit                   Flops   Middle 80% (um)    Median (um)
=====================  ======  =================  ==========
``ingress``            1,601   13 to 253          179
``rate_sum``           3,488   58 to 214          131
``egress``             66      109 to 164         125
table bus registers    140     223 to 293         262
``cost_expand``        693     239 to 297         273
table control          173     285 to 318         300
APB registers          198     296 to 323         310
=====================  ======  =================  ==========

The stream pin registers of commit b264a5c came later and add 32 flops to
each stream, 2,129 ingress flops in all. They are not in the table above.

The egress registers and the ``ready_q`` register of each ingress stage are
not in the table either, because they are placed at their pins (see Ports).
The APB registers stay with the table control in the north, where their 5 ns
budget allows the long way to the pins.

The two table memories stand in one column in the middle of the spine's north
end, the probability table on top, with their pins to the west. The column
leaves 11.3 um of rows on each side for the logic that drives the north
slices' ports. Both memories are found by master.

==================  =================  ===================  ===========
Memory              Master             Lower left           Pins face
==================  =================  ===================  ===========
probability table   fakeram_256x128    135.496, 276.48      west
Pareto table        fakeram_256x64     135.496, 230.064     west
==================  =================  ===================  ===========

Ports
-----

Release 1.0 placed the ports after a first global placement without them, so
that each pin landed near the logic it serves, and only on the spine's south
edge. The other edges and the slices' stretches of the south edge were closed
to pins, and so was 0.3 um of the spine's edge beside each slice, where the
via of a pin on the last track reached into the slice's M6. Pins avoid the
tracks of the supply straps. Chip integration routes to those pins, so from
release 2.0 the top takes every pin's layer, place and shapes from the list
of release 1.2's pins in ``flow/top/pin_order.tsv``, which
``scripts/pin_order.py`` wrote from release 1.2's routed top. Placed after a
first placement, 415 of the 738 pins moved once synthesis read the 2.0 slice's
view. The layout check compares the routed top's pins with the same list.

Two kinds of cells are then placed against their pins and held there. The
register behind each ``lvl_ready`` and rate output stands in the third row
above its pin, with the buffers between them below it, because left to the
placer it sat up to 290 um north, beside its logic, and the wire took most of
the 380 ps output budget at 800 ps. Each APB input's first buffer is put in
the second row above its pin, which legalization leaves within about 1 um of
the pin, and is kept from repair, so the input's wire
behind it lies inside the top's timing views instead of being lumped into the
pin's capacitance (record "Hand-off views of the top").

Spare cells
-----------

The top carries 24 spare islands, with the cells and wiring that the plan
gives (section Spare cells), on a grid of 12 rows by 2 columns along the
spine. The columns stand at a quarter and three quarters of the spine's width
(x = 131.706 and 156.006 um), and the rows are spread evenly over the die's
height, centred at y = 15.12 + 30.24k um. Each third of the grid takes 8
islands, numbered from the south with the west island of a row first.

======  =========  ===========  ==============================================
Region  Grid rows  Islands      Beside
======  =========  ===========  ==============================================
south   0 to 3     t00 to t07   the ingress and egress registers
middle  4 to 7     t08 to t15   ``rate_sum`` and the table bus drivers
north   8 to 11    t16 to t23   the table store and ``cost_expand``
======  =========  ===========  ==============================================

The islands go in during placement, after the pins and the port registers
and before the chains are stitched and timing-driven placement runs, so that
neither the pins nor the port registers move for them. The lowest 8 rows (2.16 um),
which hold the port registers and the buffers below them, take no island, and
placement stops if one would land there. An island whose grid point falls on
a table memory or its halo takes the nearest two free rows within 12 um. The
islands are fixed as in the slice, their 48 flops join the ``clk`` chains 0
to 2, and placement writes the spare map to ``spare_map_placement.tsv`` in
the build folder. The islands hold 50.4 um2 of cells.

Bands for the reconstruction bus
--------------------------------

Three horizontal bands in each slice row, each H/9 tall and centred at H/6,
H/2 and 5H/6 of the row, stay free of M6 across the whole width of the die.
The top blocks M6 in them for its signals and its grid alike.

=====  ======================  ======================
Band   South row (um)          North row (um)
=====  ======================  ======================
1      19.92 to 39.84          203.52 to 223.44
2      79.68 to 99.60          263.28 to 283.20
3      139.44 to 159.36        323.04 to 342.96
=====  ======================  ======================

Supply grid
-----------

The top's supply runs from M1 to M9, with its pins on the M9 straps. Signals
route on M2 to M7.

=====  ================  ================  ===============================
Layer  Width (um)        Pitch (um)        Where
=====  ================  ================  ===============================
M1     0.018             every row         spine rows
M2     0.018             every row         spine rows
M5     0.12, in pairs    5.4               spine, full height
M6     0.288, in pairs   5.4               spine, outside the bands
M7     0.544, in pairs   10.8              spine and channel
M7     0.544, in pairs   1.728             slices
M8     1.6, in pairs     5.4               whole die
M9     1.6, in pairs     10.8              whole die, pins
=====  ================  ================  ===============================

About a third of the spine's rows lie inside the bands, where there is no M6.
Their rails reach the upper grid through the M5 straps, which run the full
height of the spine and join M6 only above and below each band.

The slices' supply pins are their M6 straps. Sign-off draws each slice's
current at the middle of every one of them, so the top's grid over a slice has
its own pattern, set from the slice's outline and pins. Pairs of M7 straps
every 1.728 um, one pair on the slice's middle, land on every M6 strap outside
the bands. The M8 straps follow the slice's 5.4 um strap pitch, one of each net
beside each pair of M6 straps, and run unbroken across the slices and the
spine, which is what joins the slices' part of the grid to the spine's. An
earlier grid had M8 of its own over each slice and every 21.6 um over the
spine, and was joined only where straps happened to fall in line. With the
corrected slice outline they no longer did, and the grid check of placement
found the slices' part of VSS cut off from the rest. With M9 every 10.8 um, a strap of one net runs
over each slice's middle and one of the other net within 2.8 um. The mirrored
slices see the same grid, since its M7 pattern is symmetric about the middle.
The table memories have their supply rails on M4, so M5 straps every 2.16 um
cross them.

The vias between M6 and M7 are placed with a cut pitch of 0.078 um, because
the kit's rule keeps 0.045 um between the 0.032 um cuts and the grid
generator's default packs them closer. Between M8 and M9 the cut pitch is
0.114 um for the same reason. M8 and M9 have no resistance in the kit's
technology file, so an IR analysis of our own needs them set to the
extraction rules' values first.

The slices' macro grid has a halo of 0.2 um. Without it the spine's M6 straps
ended 54 nm from the slices' M6, closer than the layer's spacing, and detailed
routing found 45 markers there.

Clock
-----

``clk`` enters at the spine's south edge, 2.4 um east of its middle (x =
146.268 um on rate_est-route12). A trunk of LVT BUFx12f buffers runs up the
middle of the spine to the point (143.856, 181.428) that the four slice ``clk``
pins surround, and splits there into four branches of one shape. Each branch
has a head buffer at the centre, a relay halfway and a driver against the
spine's rows beside its pin, so that every pin sees the same cells and lengths
of wire. The script finds the slices, the pins and the rows by query, places
these cells and keeps them out of repair. Trunk and branches route at twice the
spacing. A wider rule gains nothing here, since the router draws wide clock
wires at the least width where the kit's cuts would have to be as wide as the
metal.

The spine's registers hang on a tree of their own, rooted beside the centre,
and the 693 registers behind the expansion clock gate on another, below the
gate, whose clock pin has its own root at the centre. The tree builder works
on these nets alone. Delay cells then go between the centre and each root, one
at a time, until the tree's mean arrival reaches the slice pins' arrival plus
the slice's insertion, and the last cell is sized for the least miss at SS and
FF together. The slice's insertion comes from the tree paths of its timing
view at the slew of its pin, 250.4 ps at SS and 154.2 ps at FF for the routed
slice of run rate_slice-route6. The two table memories are off the clock
while the trees are built. Each then gets a buffer beside its clock pin, fed
from the level of the register tree whose arrival it meets best. ``pclk`` has a small tree of its
own from its pin. Once built, the whole clock network stays as it is, so no
path between spine and slice gets useful skew.

Every cell of the clock, the expansion gate included, is LVT, as in the
slice's tree. At FF the kit's RVT buffers take 0.54 to 0.56 of their delay at
SS, and its LVT buffers 0.58 to 0.59. With RVT cells the spine's registers met
the slices' at SS but came 14 ps ahead of them at FF.

The figures are the mean arrival of each group of sinks on extracted wires in
run rate_est-route9, with a slice counted at its pin's arrival plus its
insertion. They rest on the slice's timing views and are estimates. Flat
timing across both levels gives the measured figures, in the flat timing
record.

=====================  =================  =================
Sinks                  SS (ps)            FF (ps)
=====================  =================  =================
slice pins             184.0              112.8
slices' registers      434.4              267.0
spine registers        443.7, 439 to 459  262.7, 258 to 275
gated registers        430.9              255.8
memories               448.6              267.5
skew, top's sinks      31.1               21.7
insertion              459.2              275.1
=====================  =================  =================

The slice's own registers spread over 10 ps at SS and 8 ps at FF around its
mean, so the skew over both levels stays near the top's own. The spine's mean
lies within 10 ps of the slices' at both corners. Its latest registers, in
the table control at the north end of the spine, come 25 ps after the slices'
mean at SS, outside the plan's window of 15 ps but well inside the skew limit
of 100 ps.

Hold repair
-----------

For hold, the layout reads the slice's outputs as changing 10 ps after the
slice's earliest insertion in its budget, 240 ps at SS and 135 ps at FF after
the pin, and its inputs as holding until the slice's planned mean insertion.
The slice's own views promise later changes, so the slice boundary is repaired
against the budget and not against one layout of the slice. The kit's HB delay
cells are allowed. Run rate_est-route9 added these hold cells, 4.3% of the
6,212 um2 of cells. A cell counts for the slice boundary or the top's ports
when a slice output or an input port starts the paths that it pads.

=================  ======  ==========
Class              Cells   Area (um2)
=================  ======  ==========
memory inputs      68      4.3
slice boundary     2,427   184.2
top ports          267     22.0
scan shift         587     37.6
other              343     21.7
all                3,692   269.7
=================  ======  ==========

The layout check counts more, 5,264 cells and 5.82%, because it takes every
HB delay cell for a hold cell, and the resizer also uses them as input and
slew buffers (1,572 of them here). It classes a cell by its chain's nearest
ends only, so a cell behind logic counts as other. Both counts stay under the
specification's 10%.

Routing
-------

Signals and clocks route on M2 to M7, outside the M6 bands. Global routing
ends without overflow, and detailed routing with no marker. Filler cells of
all three thresholds close the rows after routing.

The top then goes through the same ECO stage as the slice (see "Slice
floorplan", section Routing), with its own hold margin of 6 ps on extracted
wires. Sign-off reads the top's hold about 2.5 ps tighter than the flow, and
flat timing about 5 ps tighter. The final top met every margin and passed
through unchanged (``rate_est-eco1``). On the layout built with the larger
hold margins of ``rate_est-route10``, the stage took setup at SS from
-56.4 ps to +0.2 ps in three rounds (``rate_est-eco2``).

Taps and scan
-------------

Tap cells stand in a checkerboard at a distance of 25 um, which keeps every
cell within the 30 um of a tap that sign-off asks for on this kit.

The top's own flops are scan flops, except the synchroniser stages and the
reset synchronisers, which stay plain and off the chains. They are stitched
by place after the first global placement. The ``clk`` flops are split by x
into three columns of equal count, and each chain runs north on its column's
west half and back south on its east half, so that both ends lie at the
south pins. The ``pclk`` flops form chain 3, nearest first from the south
edge. The slices' 32 chains pass straight from ``scan_in`` and to
``scan_out``.

=======  =====  ==========================================
Chain    Clock  Registers
=======  =====  ==========================================
0 to 2   clk    the top's clk flops, about 2,060 a chain
3        pclk   the top's pclk flops, 188
4 to 35  clk    slice s on chains 4 + 8s to 11 + 8s
=======  =====  ==========================================
