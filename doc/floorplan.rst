Slice floorplan
===============

The slice ``rate_slice`` is a rectangle of 119.556 by 179.28 um whose ports
all lie on its east edge, the edge that faces the spine. Its four cost tables
stand in two columns against the south edge with their pins to the east. Lanes
2 and 3 sit between the columns with their level buffers and energy maps, and
lanes 0 and 1 sit between the second column and the port edge, beside the port
registers. Three horizontal bands of M6 stay free of slice metal for the core's
reconstruction bus.

The scripts under ``flow/slice`` build this from the synthesized netlist. They
find every memory by its master and take its lane from its instance path, so a
renamed instance or a new memory stops the floorplan instead of landing in the
wrong place.

Outline
-------

We size the core for 53% utilization of the routed slice, counted as cells,
taps and memories over the core. The routed cell area is not known before
routing, so we take the synthesized area and add 20 to 35% for scan, the clock
tree and repair, and aim at the middle of that range. The sizes are for a level
FIFO depth of 96, the depth that comes nearest to the planned 25,000 cells (see
Cell count below).

=====================================  ==============
Item                                   Area (um2)
=====================================  ==============
Four fakeram_256x128, 16.72 by 84 um   5,617.9
Three fakeregfile_128x64               842.7
Three fakeregfile_32x46                306.4
Cells after synthesis (LEF outlines)   3,438.1
Growth to the routed slice, 27.5%      945.5
Taps and end caps, 3,062 of them       89.3
Expected routed slice                  11,240
=====================================  ==============

At 53% that asked for a core of 21,208 um2. With the height 1.5 times the width
and a margin of 1.08 um (four rows) between die and core, the first outline
was a die of 121.338 by 181.98 um around a core of 119.178 by 179.82 um
(21,431 um2).

The first routed slice corrected the estimate. It filled 11,026 um2 of that
core, 51.45%, because scan, the tree and repair added 21% to the cell area,
less than the 27.5% we had assumed. At 53% the same contents need a core of
20,804 um2. The outline is now a die of 119.556 by 179.28 um (2,214 sites and
664 rows) around a core of 117.396 by 177.12 um (20,793 um2), whose aspect is
1.4996. Routed in this outline, the slice fills 53.05% of its core
(``make check-layout-slice``). The outline is frozen with the RTL.

The slice is taller than 175 um, so the cost tables take the two-column
arrangement. ``flow/slice/macros.tcl`` also holds the arrangement for a shorter
slice, with all four in one row along the north edge, but that case is not
built.

Memories
--------

Column A stands at the west edge of the core and column B 35 um east of it.
Each column holds two cost tables stacked from the south edge, the even lane
below and the odd lane on top, and leaves about 10 um of rows above it. Every
memory stands on whole rows and sites, and memories stacked in a column are
spaced by their heights rounded up to whole rows. The tables are placed MY,
which turns their M4 pins from the west edge to the east edge.

The router reaches a memory pin only where the pin lies on an M4 track. Rows
of 0.27 um step through the M4 pitch of 0.048 um once in eight rows, so each
memory then moves by whole rows until its pins are on track, up for those
standing on the south edge and down for those hanging from the north edge.
That moves a memory by 1.89 um at most, less than its keep-out.

=========================  ====================  =================  =======
Memory                     Lane                  Lower left (um)    Orient
=========================  ====================  =================  =======
cost table                 0 (column B, south)   52.812, 2.16       MY
cost table                 1 (column B, north)   52.812, 86.40      MY
cost table                 2 (column A, south)   1.08, 2.16         MY
cost table                 3 (column A, north)   1.08, 86.40        MY
level buffer 128x64        2                     42.282, 2.16       R0
energy map 32x46           3                     44.55, 162.00      R0
level buffer 128x64        3                     42.282, 125.28     R0
level buffer 128x64        3                     42.282, 88.56      R0
energy map 32x46           3                     44.55, 62.64       R0
energy map 32x46           3                     44.55, 43.20       R0
=========================  ====================  =================  =======

The register files stand against the west face of column B with their pins to
the west, toward the lane logic in the channel. Lane 2's level buffer sits at
the south edge, next to lane 2's cost table in column A, and lane 3's five
register files stack from the north edge down. The grid has no M6 over a band
(see Supply grid), so a memory there draws its current along M5 alone. An
energy map half inside band 2 dropped 2.95% of the supply there, while the
level buffers, with more rails and straps, stay under 0.7% inside a band. No
energy map may therefore reach into a band. The first takes the 19 um of rows
above band 3, the two level buffers follow across bands 3 and 2, and the
other two stand between bands 1 and 2. Between column A's pins and the
register files the channel keeps 20.2 um of rows for lanes 2 and 3. East of
column B, 48.6 um of rows hold lanes 0 and 1, whose level FIFOs are flops,
and the port registers.

Every memory has a keep-out of 2.16 um (eight rows) on all sides, made by
cutting the rows back around it. That keeps cells off the M4 pins, so that the
router reaches every pin from the east, and leaves room for the memory's grid
vias. Between two register files the gap is one keep-out wide, so the rows
there are cut away.

Pins
----

All 429 signal pins are on M4 on the east edge, 0.384 um apart (eight M4
tracks), so that each pin wire has room to step aside before its port register.
``clk`` sits at the middle of the edge, at y = 90.972 um. From the south the
groups are:

=====  =================================================================  ========
Order  Pins                                                               Lowest y
=====  =================================================================  ========
1      lane 0: valid, ready, table write, level word, block rate          8.412
2      lane 2: the same                                                   34.524
3      ``tbl_data[63:0]``, ``tbl_addr[3:0]``                              60.636
4      ``rst_n``, ``lane_hold``, ``scan_en``, ``scan_in``                 86.748
5      ``clk``                                                            90.972
6      ``idle``, ``scan_out``, ``tbl_addr[7:4]``, ``tbl_data[127:64]``    91.356
7      lane 3: as lane 0                                                  120.924
8      lane 1: as lane 0                                                  147.036
=====  =================================================================  ========

The table bus straddles the middle because it feeds all four cost tables, two
north and two south of ``clk``. Each lane's group faces the half of the slice
that holds its cost table.

M6 bands
--------

The bands are routing blockages on M6 across the whole width. Each is H/9 =
20.22 um tall, so together they take a third of the M6 tracks.

====  ===========  =====================
Band  Centre       Extent (um)
====  ===========  =====================
1     H/6          20.22 to 40.44
2     H/2          80.88 to 101.10
3     5H/6         141.54 to 161.76
====  ===========  =====================

Signals route on M2 to M6, with M1 left to the cells' own pins and rails.
Inside a band a signal crosses on M5 or runs east-west on M4 and M2.

Supply grid
-----------

The grid has rails on M1 and M2 along every row, VDD and VSS straps on M5 every
5.4 um (0.12 um wide), and straps on M6 every 5.4 um (0.288 um wide). The M6
straps are the slice's supply pins, where the top lands its own grid from
above. pdngen cuts the M6 straps at the bands, so the rows under a band draw
their current along M5 to the nearest M6 strap outside it, at most 10.1 um
away. Over each memory a grid of its own puts M5 straps every 2.16 um across
the memory's east-west M4 rails and joins them to M4 and M6.

The budget is 1.5% of the supply for the slice, about 10 mV at 0.7 V. We take
21 mW for the memories (3 mW for each cost table and 1.5 mW for each register
file) and about as much again for the logic and clock, some 60 mA in all. A
5.4 um wide column of a band draws about 0.3 mA, fed from both ends of its M5
strap, which has 3.9 ohm/um at 0.12 um. Half the band's height then costs about
3 mV, and the rails and the M6 straps, which the top feeds along their length,
add less than that. The sign-off IR check, with the workload's power of
86.4 mW at TT, most of it the memories' own figures, measured a worst drop of
1.06% on VDD and 1.26% on VSS in run ``rate_slice-route5``. Both figures rest
on the memories' typical views and are estimates.

Port budget
-----------

Every slice input is launched by a register in the spine and every output is
captured by one. The wire between them crosses the spine and the channel, at
most about 60 um, with a repeater. Budgets count from the mean clock arrival at
the slice's registers.

=====================  ========  ========  ===============================================
Port group             Max (ps)  Min (ps)  What the other side needs
=====================  ========  ========  ===============================================
inputs, except clk     400       0         spine register clk to Q 80, repeater 25, 60 um 35
outputs                400       0         60 um 35, repeater 25, spine register setup 40
=====================  ========  ========  ===============================================

The spine's side of an input needs about 140 ps at SS, 175 ps with the 5%
derate and the 25 ps by which the spine's sinks may lead the slice mean. The
slice's own side needs a port buffer, up to 60 um to its input register and the
setup, about 125 ps. Of the 811.75 ps left after the setup uncertainty, a
maximum input delay of 400 ps leaves the top 225 ps of spare and the slice
about 290 ps. The output side is the same path turned round, and takes the
same figure. The minimum delays of 0 say that no input changes before the mean
clock arrival, so the slice repairs hold on its inputs against that, and the
top repairs hold on the slice's outputs. The load is 12 fF (60 um at 0.17 fF/um
and the spine register's pin) and the driver a BUFx2, the weakest repeater the
top uses.

Scan
----

After the floorplan every DFFHQN becomes the SDFH of the same drive and
threshold, under its own name, with SE on ``scan_en``. After a first,
wirelength-only global placement the scan flops are ordered in a serpentine
over stripes 5.4 um tall and cut into eight chains of equal length (743 or
744 flops at a depth of 82, the 32 spare flops among them). SDFH stores the inverse of SI and has only QN, so
every flop inverts. A chain of odd length ends in an inverter before its
``scan_out``, so that every ``scan_out`` shows its ``scan_in`` after as many
shifts as the chain is long. The chains are listed in order in the build's
``scan_chains.txt``. Port buffering and electrical repair give ``scan_en`` a
buffer tree.

Spare cells
-----------

The floorplan places 16 spare islands after the taps and the grid and before
any placement, and fixes them there. The plan gives their cells and wiring
(section Spare cells). Their grid has eight rows over the core's height,
centred at y = 12.15 + 22.14k um, and its columns stand in the two fields of
rows that run the whole height between the memories. The channel of lanes 2
and 3 takes an island in every row. The east field of lanes 0 and 1, taken
to 5 um short of the core's east edge to keep clear of the pins, has two
columns at a quarter and three quarters of its width, which take alternate
rows, so that the outer column stands beside the port registers. The south
half of the grid is lane 0's and lane 2's, the north half lane 1's and lane
3's.

==================  ==========  =========  ===========  ====
Column              x (um)      Grid rows  Islands      Lane
==================  ==========  =========  ===========  ====
channel             30.041      0 to 3     s00 to s03   2
channel             30.041      4 to 7     s04 to s07   3
east field, inner   82.138      0, 2       s08, s09     0
east field, inner   82.138      4, 6       s10, s11     1
east field, outer   103.030     1, 3       s12, s13     0
east field, outer   103.030     5, 7       s14, s15     1
==================  ==========  =========  ===========  ====

Every lane region thus holds four islands, 8 in the channel and 4 in each
column of the east field. The columns follow from the memory places and the
outline, so a moved memory moves them too. An island is centred on its grid
point. Where a tap, a memory's keep-out or the end of a row is in the way, it
takes the nearest two free rows within 5 um, and a point with no such place
stops the floorplan. The islands are
fixed, and their gates and tie cells are also kept from repair, while the
flops stay open to the stitcher and the tree builder. The floorplan writes
the grid points to ``spare_grid.tsv`` and the spare map (island, instance,
cell and lower left corner of every spare) to ``spare_map_floorplan.tsv`` in
the build folder.

The islands hold 33.6 um2 of cells, 0.16% of the core. The outline stays as
it is, and the level FIFO depth makes room for them and for the folded
trailing-zero logic (plan, section Sizes). Their 32 flops join the eight
chains with the others, about four to a chain.

A metal-only change
~~~~~~~~~~~~~~~~~~~

Say a fix in lane 0 must register the AND of two one-bit status terms ``a``
and ``b`` and feed it to one input pin of an existing gate ``g``, in place of
the net that the pin reads now. One gate and one flop will do, both from the
island nearest ``g``, for instance ``s08`` at the south end of lane 0's inner
column. The cells and nets change as follows.

=======================  ====================================================
Cell                     Change
=======================  ====================================================
``spare_s08_5_NAND2x1``  A and B are cut from ``spare_s08_tie`` and joined to
                         ``a`` and ``b``. Y, open until now, drives a new
                         net.
``spare_s08_0_SDFHx1``   D is cut from ``spare_s08_tie`` and joined to the
                         new net. CLK, SE and SI keep their nets.
``g``                    The input pin is cut from its old net and joined to
                         the flop's QN net, which still feeds the next SI of
                         its chain.
=======================  ====================================================

SDFH has only QN, which gives the inverse of D, so the NAND2 gives ``a & b``
at QN one cycle later without an inverter. The other polarity takes the
island's AND2x2 in place of the NAND2. The flop has no reset pin, as no scan
flop of the kit has, and a registered copy of a combinational term needs
none, because it follows its inputs one cycle later. Of the flop's pins only D moves
off the tie net, so the chain keeps its length and order and the clock tree
its sinks. No cell is added, moved or resized, and the router changes only
the metal and vias of ``a``, ``b``, the new net, the QN net, the pin's old net
and the tie net. The changed slice must then be timed on extracted wires and
signed off again, and the island's HB1xp67 are at hand if the new path needs
hold delay.

Cell count
----------

Synthesis at SS, with RVT and LVT cells, barred DFFHQx4 and registers kept as
written, gives these counts for the level FIFO depths that the plan accepts.

=====  ======  =====  ==========  ======================
Depth  Cells   Flops  Area (um2)  SLVT
=====  ======  =====  ==========  ======================
32     16,640  4,096  8,959.3     none after synthesis
64     20,221  5,062  9,476.2     none after synthesis
96     23,738  6,028  10,014.7    none after synthesis
=====  ======  =====  ==========  ======================

The area is the Liberty area with the memories (6,767 um2). Each level of depth
costs about 111 cells, so 25,000 would need a depth of 107. The nearest
accepted depth is 96, and the outline above is sized for it.

Release 2.0 folds the trailing-zero logic into the lanes and adds 16 spare
islands, and the outline stays frozen, so the depth became the sizing
parameter that makes room for both. With the lanes' rule for caught words and
the level buffers' patch flops the slice routes nearest 53% at a depth of 82
(52.98%, placed 52.45%), of the depths from 78 to 89 that were laid out.
Synthesis gives 23,307 cells at 82, without the spares (record "Repairs of
release 2.0", run rep-depth).

Placement
---------

Placement runs global placement for the scan order, then timing-driven global
placement, port buffering and electrical repair, setup repair and detailed
placement, all with ideal clocks at SS and the constraints of mode func with
``scan_en`` left free. Every stage saves a database and a DEF in the build
folder. Four threads and fixed seeds make each run repeat exactly.

=====  ======  ======  =======  =========  ==========  =====================
Depth  WNS     TNS     Hold     Overflow   SLVT cells  Utilization
=====  ======  ======  =======  =========  ==========  =====================
64     +53.1   0       +27.4    0          3.2%        48%
96     +33.7   0       +26.1    0          4.1%        51%
=====  ======  ======  =======  =========  ==========  =====================

Slacks are in ps with ideal clocks and estimated wires, and overflow is that of
a global route of the placement. A run repeats exactly, but small changes to
the netlist or the grid move the worst slack by up to 25 ps: over the runs
recorded under runs it lay between +33.7 and +57.6 ps at depth 96. With the
memories on the M4 tracks and the energy maps out of the bands, the placement
of the routed slice meets setup by 42.8 ps and hold by 24.6 ps, with 5.5% SLVT
cells.
``scripts/check_floorplan.py`` holds the placed slice to the outline,
utilization, keep-outs, bands, pin sides, memory orientation, routing layers
and scan chains.

Clock tree
----------

One tree feeds the flops and the memories' clock pins together. The tree
builder takes each memory clock pin as a sink of the same tree, on a leaf of
its own, and balances it against the flops, so the memories stay on the clock
net through the build. We tried taking them off for the build and hanging
each on a buffer of its own beside the nearest leaf afterwards, and the
arrivals then spread over 27 ps at SS and 34 ps at FF, against 9 and 15 ps
for the builder's own tree. Clock wires are estimated on M5, where the tree's
long wires go, and the tree uses LVT buffers up to BUFx16f.

Buffers ahead of the root then bring the mean arrival to the plan's 250 ps at
SS. The placement's estimate reads the tree about 15 ps slower than the routed
and extracted tree, so the flow aims the estimate at 265 ps. Once the tree is
built the constraints are read again, so that the port budgets count from the
register nearest the mean arrival, and setup and hold are repaired with the
slow and fast corners loaded together. Hold repair may use the HB delay cells
and aims 20 ps past need on estimated wires, because extraction reads hold
about 10 ps tighter. The first pass added these hold buffers.

=====================  =====  ==========
Protects               Cells  Area (um2)
=====================  =====  ==========
memory inputs          110    6.7
slice inputs           309    26.4
scan shift paths       696    40.8
other paths            19     1.2
all                    1,134  75.1
=====================  =====  ==========

Later repairs added 321 more, so the routed slice has 1,455 hold buffers of
93.9 um2, 2.3% of its 4,170 um2 of cells, against a limit of 10%.

Routing
-------

Signals and the clock route on M2 to M6, and the three M6 bands stay free.
Global routing with a 25% reserve on every layer must end without overflow,
then the slice is repaired once more on the global routes before detailed
routing. Detailed routing must end with no violation, and filler cells of
each threshold close every gap in the rows. The routed slice is recorded in
the run records under ``rate_slice-route5``.

An ECO stage then works on the routed slice. It extracts the wires and times
setup and hold at SS and FF together, with the slew, load and fanout limits.
Hold must keep 8 ps there, because sign-off reads hold about 2.5 ps tighter
than the flow's extraction and flat timing 4 to 6 ps tighter again. Setup
must keep 0 ps. Where something misses, the stage repairs it, legalizes the
new and resized cells with every other cell locked, reroutes only the nets
whose pins were changed or moved, and extracts again, for up to three
rounds. A slice that meets every margin is written out as routed, so the
stage changed nothing on the slice in its final outline (``rate_slice-eco1``).

The views that the top reads, ``rate_slice.lef`` and one Liberty file each for
SS, TT and FF, come from the routed slice on its extracted wires, each corner
in a session of its own and from the constraints without the driving cell.
A file ``ROUTED`` beside them gives the date and the commit they were made
from. The abstract closes M1 to M6 over the whole slice but for the strip
where the top reaches the M4 pins, as the placed slice's abstract did. The
slice budget that the top's timing relies on is derived in the document
"Slice budget".
