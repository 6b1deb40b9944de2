Routed slice
============

Runs
----

From the committed RTL at a level FIFO depth of 96, the slice was
synthesized, placed, given its clock tree, routed globally and in detail,
filled and streamed to GDS, then signed off whole in both modes at SS, TT and
FF. Each layout run from RTL to GDS takes about two minutes on four threads
and repeats exactly. A whole sign-off took 14 to 16 minutes on four cores
before the slice had a bench, and 32 to 34 minutes with it.

Clock tree
~~~~~~~~~~

The first tree (``rate_slice-cts1``) took the memories' clock pins off the
net for the build and hung each memory on a buffer of its own beside the
nearest leaf afterwards, with its size and feed chosen to meet the flops'
mean. The memories still arrived up to 29 ps off the mean, because their
buffers draw on upper nets of the tree that feed other leaves too, and the
arrivals spread over 27 ps at SS and 34 ps at FF. This tree builder takes
memory clock pins as sinks of the register tree, though other builders are
known to give them a tree of their own. Left on the net, each memory pin got
a leaf of its own and the spread fell to 9 ps at SS and 15 ps at FF
(``rate_slice-cts2``), so the flow keeps them there.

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

Drop in the bands
~~~~~~~~~~~~~~~~~

Once the top's testbench gave the slice its workload, the sign-off of
``rate_slice-route4`` measured its power and drop::

    fail drop/VDD: 2.9519 % (at most 1.5), 20.7 mV at u_lane3.u_energy_map.g_banks.g_bank[0].u_bank.u_macro (47.59, 99.264)
    fail drop/VSS: 3.2381 % (at most 1.5), 22.7 mV at u_lane3.u_energy_map.g_banks.g_bank[0].u_bank.u_macro (47.59, 98.496)

The standard cells dropped 6.7 mV at most, also inside the bands, and the
level buffers and cost tables 5 mV at most. The three small energy maps were
the worst, at 20.7, 11.8 and 7.1 mV: the first stood half inside band 2 and
the second reached into it, where the grid has no M6 and a memory's current
runs along the few M5 straps of its own small grid. The energy maps now keep
out of the bands, the first above band 3 and the other two between bands 1
and 2, with the level buffers across bands 3 and 2. In ``rate_slice-route5``
the worst drop is 1.06% on VDD, at the top energy map, and 1.26% on VSS, at a
clock buffer in band 1.

Figures
-------

Slack is in ps on extracted wires at the corner named, from the flow's own
timing of the routed slice, and the drops are the sign-off's. Insertion is the mean arrival midway between
early and late, and spread is that of the late arrivals, both counted from
the ``clk`` pin over every flop and memory clock pin. Blank cells were not
recorded.

==========================  ========  ========  ========  ========  ==========
Figure                      route2    route3    route4    route5    sign-off 5
==========================  ========  ========  ========  ========  ==========
setup slack, SS             +53.3     +45.0     +52.3     +44.4     +52.3
hold slack, FF              +10.3     +4.1      +10.0     +11.1     +10.5
hold slack, SS              +13.7     +20.3     +38.8     +37.1     +44.9
total negative slack        0         0         0         0         0
clock insertion, SS         209.1     246.6     247.2     243.7     243.1
clock spread, SS            15.5      13.6      14.4      16.5
clock insertion, FF         125.3     148.0     148.4     147.2     147.1
clock spread, FF            11.3      11.1      10.5      13.2
global routing overflow     0         1         0         0
router violations           0         0         0         0         0
hold buffers, first pass    276                 1,251     1,134
hold buffers in all                             1,488     1,455
cells, taps and fill aside  26,193              27,214    27,036
cell area (um2)             4,130               4,198     4,170     4,170
SLVT share of cells         2.2%                2.3%      3.2%
utilization                 51%                 52%       51%       51.4%
worst drop, VDD                                 2.95%     1.06%     1.06%
worst drop, VSS                                 3.24%     1.26%     1.26%
==========================  ========  ========  ========  ========  ==========

Run ``rate_slice-route3`` left one gcell edge of global routing one track
over its reserved capacity, with free tracks left, near the south-east corner
of lane 1's cost table; ``rate_slice-route4`` had none.

Sign-off
--------

The whole sign-off of ``rate_slice-route4`` (``signoff run`` with
``--record``), before the slice had a bench, passed every layout, timing,
logic and deck check in both modes at SS, TT and FF, and failed only the
checks that need the bench. Once the top's testbench was wired in, the next
run on the same layout passed bench, coverage, gate-level simulation and
power, and failed IR drop as above and mutants, 21 of 30 caught.

The whole sign-off of ``rate_slice-route5``, again with ``--record``, passed
26 checks::

    PASS  slack        36 of 36 items passed, 899 s
    PASS  ir           2 of 2 items passed, 1035 s
    PASS  gatesim      24 of 24 items passed, 1675 s
    PASS  drc          3 of 3 items passed, 1680 s
    FAIL  mutants      2 of 4 items passed, 1927 s
            fail pending/all: nothing fails under the pending row rate_slice:mutants:all: remove the row
    SIGNOFF FAIL rate_slice (not signed off): 26 passed; failed: mutants

The top's testbench had meanwhile learned to catch enough mutants, so the
only failures were the two open rows for them, which are now removed. Setup
has 52.3 ps at SS, 197.2 at TT and 253.1 at FF, and hold 10.5 ps at FF, 26.0
at TT and 44.9 at SS, the same in both modes. The clock arrives 243.1 ps
after the pin at SS, 181.5 at TT and 147.1 at FF, with 13.5 ps of skew, 7.9
ps of port skew and a clock slew of 27.1 ps. The workload draws 86.4 mW at
TT, 73.4 mW of it in the memories, whose power is only what their views and
the configuration state.

A last whole run on the same layout, without the rows and without
``--record``, signed the slice off in 32 minutes::

    PASS  mutants      2 of 2 items passed, 1847 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rate_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not checked
-----------

The memories have typical timing only, so paths that start or end at a
memory are estimates, and so are the power and drop, which rest on their
stated power. The floorplan check holds a placed DEF to the outline and reads
the fill of a routed one as cells, so it was run on the placed DEF of
``rate_slice-route5``, where it passed at 50.8%. No ECO was needed, since no
violation was left on the routed database.
