Bunchberry-RDO plan
===================

Bunchberry-RDO estimates the bits that VP9's token coder would spend on a
quantized candidate block. Mode decision streams the blocks of each candidate
into sixteen lanes, one for each transform size in each of four slices, and the
estimator returns one rate per candidate. It runs at 1.188 GHz on ASAP7, and
from release 1.1 it is signed off at 1.25 GHz (800 ps), so that a 1.188 GHz
part is the same silicon with more margin. It is built at two levels: the slice ``rate_slice``, hardened once and placed four
times, and the top ``rate_est``, whose logic and memories sit in a north-south
spine between the slices.

What the design shows at its ports, the rate arithmetic and the register map
are in the interface specification. This document covers the structure,
clocking, floorplan and the sizes and margins behind them. The floorplans of
the two levels are derived in the documents "Slice floorplan" and "Top
floorplan".

Names
-----

=========================================  ======================================
Item                                       Name
=========================================  ======================================
Top level                                  ``rate_est``
Slice level                                ``rate_slice``, placed as
                                           ``u_slice_nw``, ``u_slice_sw``,
                                           ``u_slice_ne``, ``u_slice_se``
Core clock and reset                       ``clk`` at 1.188 GHz (841.75 ps),
                                           signed off at 800 ps, ``rst_n``
APB clock and reset                        ``pclk`` at 100 MHz, ``presetn``,
                                           asynchronous to ``clk``
Modes                                      ``func``, and ``shift`` (scan shift
                                           with ``clk`` and ``pclk`` at 100 MHz)
Sizing parameter                           ``LEVEL_FIFO_DEPTH`` of ``rate_slice``,
                                           32 to 96 levels, set as under Sizes
Spare cells                                ``spare_<island>_<index>_<cell>``
=========================================  ======================================

Data flow
---------

Each stream enters a pin register at the south pins, which loads in every
cycle, passes two skid entries that take the words in flight when the slice
refuses, crosses one spine register stage, and reaches its slice's input
register. A lane takes one
word a cycle, looks up token costs in its own cost table and sums a block rate.
Block rates leave the slice on ``blk_valid`` and ``blk_data`` and go to
``rate_sum`` in the middle of the spine, which adds them by tag and sends each
finished candidate through the egress register at the south end.

The table path runs the other way. APB writes probability and Pareto words into
the table store in the north of the spine, and an expansion command makes
``cost_expand`` turn one frame of probabilities into cost words. These are
written over ``tbl_we``, ``tbl_addr`` and ``tbl_data`` into the matching lane
table of all four slices at once.

Top units
---------

===============  =====  ========================================================
Unit             Clock  Work
===============  =====  ========================================================
``apb_regs``     pclk   APB slave, STATUS, the 128-bit staging buffer, command
                        request
table crossing   both   four-phase request and acknowledge through ``sync_2ff``,
                        with a busy level back so that an APB reset never pairs
                        a new request with an old acknowledge
``table_ctrl``   clk    command execution, the expansion hold and its checks
``table_store``  clk    probability SRAM (256x128, two frames), Pareto SRAM
                        (256x64)
``cost_expand``  clk    one cost word a cycle, 576 words, behind a clock gate
``ingress``      clk    pin register, two skid entries and spine stage for each
                        stream
``rate_sum``     clk    per slice 16 accumulators by tag with pending lane masks,
                        four block rates a cycle, round-robin egress
resets           both   reset synchronisers and a registered reset tree
===============  =====  ========================================================

Lane
----

=====  ========================================================================
Stage  Work
=====  ========================================================================
F      level buffer read, or its bypass when empty; block fields from the first
       word
P      scan position and band; the two neighbour positions; energy map read
C      token and energy class; context with a bypass of the levels in flight;
       cost address
R      cost table read; extra-bit cost alongside
A      token cost, MORE unless the previous token was ZERO, sign and extra
       bits; on an EOB word the EOB cost
S      block sum; the block rate leaves after the last word
=====  ========================================================================

The energy class depends on the level alone, so a neighbour coded one or two
cycles earlier is a bypass and not a loop, and a lane takes a level every
cycle. Both neighbours of a position come earlier in its block's scan, so the
energy map needs no clearing between blocks.

=========  ===================================  ===============================
Lane       Level buffer                         Energy map
=========  ===================================  ===============================
4x4, 8x8   flops, ``LEVEL_FIFO_DEPTH`` levels   flops
16x16      one two-port 128x64, 512 levels      flops, 256 x 3 bits
32x32      two two-port 128x64, 1,024 levels    three two-port 32x46, banked by
                                                column mod 3
=========  ===================================  ===============================

The 32x32 energy map is banked by column mod 3 so that the above and left reads
of one position fall in different banks. Each lane has its own 256x128 cost
table, so a slice holds ten SRAMs and the design 42 with the top's two.

Latency
-------

A rate must leave at most 18 cycles after its candidate's last level. The plan
spends 13 and leaves 5 for register stages that placement may ask for.

==============================================  ======
Step                                            Cycles
==============================================  ======
ingress pin register                            1
spine stage                                     1
slice input register                            1
EOB word that may follow the last level         1
stage F                                         1
stages P to S                                   5
slice output register                           1
accumulate in ``rate_sum``                      1
egress register                                 1
==============================================  ======

The testbench measures the figure on isolated candidates of every lane size.

Egress order
------------

``rate_sum`` chooses each rate before the port. Its grant register holds the
choice until the egress register has room, so up to three rates are chosen
ahead of ``rate_data``. The slices take turns by one round-robin pointer, and
the 16 tags of each slice by a pointer of their own that moves to the tag
after the one taken. When a slice's grant is taken in the same cycle in which
its next grant is chosen, that choice still sees the pointer after the tag
taken before, and only the granted tag is left out. So each choice lies after
the tag taken two choices earlier, and after the one taken last whenever
another slice's rate came between them.

Count the positions of the other 15 tags from just after a tag whose candidate
waits complete. Under these two rules the lower of the last two positions
chosen rises at least every second choice, and a search over every sequence of
positions that the rules allow finds at most 29 other choices before the
waiting tag. The interface specification gives that bound. The candidate
sums' testbench reaches 22 where one slice's rates follow each other, and 15
elsewhere (run rate-sum-bench-1).

Clocks
------

The slice's ``clk`` pin sits at the middle of its spine edge. One tree inside
the slice feeds flops and SRAM clock pins together, with about 250 ps of
insertion at SS and a spread of at most 30 ps, SRAM pins included.

At the top a trunk runs from the south pin up the spine to the die's centre and
splits into four equal branches to the slice pins, which lie symmetric about
that point. A separate tree feeds the spine's flops and SRAMs and aims at the
pin arrival plus the slice insertion. No path between spine and slice gets
useful skew toward setup.

Timing is closed at 800 ps, with the uncertainty, the derates and every port
budget unchanged in picoseconds. The constraints of each level take the
mission-mode period from one variable. The ``clk``/``pclk`` crossing bounds
are one such period in both modes, and the slice's inputs and outputs each
get half of it (400 ps) at its ports, the other half going to the spine's
registers and wires.

Skew is the latest minus the earliest propagated arrival over every sink of
both levels, in flat timing at SS and FF. The limit is 100 ps. The plan spends
70: the slice spread of 30, a pin mismatch of 10, and a window of plus or minus
15 ps for the spine's sinks around the slice mean. Insertion from the port is
limited to 595 ps, and the plan expects 480 (230 of trunk and branch, 250 in
the slice).

Budgets across the boundary
---------------------------

Each slice budget gives, at SS and FF, the clock insertion and spread and the
earliest and latest change at every input and output. The slice repairs hold on
its inputs against it, and the top repairs hold on the slice outputs. The
slice's timing views are written one corner a session from an SDC without
``set_driving_cell``, because with several corners loaded the fast view takes
the slow clock-to-output and hides hold misses at the top. Flat timing with
extracted parasitics checks both levels together. Hold buffers stay under 10%
of cell area at each level, and hold repair may use the kit's HB delay cells.

Resets and scan
---------------

``rst_n`` asserts asynchronously and releases through a synchroniser in the
top, then reaches the slices over a registered tree. ``presetn`` is handled
alike in ``pclk``. All other flops reset synchronously, because ASAP7's scan
flops have no reset pin, and the synchroniser flops stay off the chains.

=========  ==========================================
Chains     Registers
=========  ==========================================
0 to 2     top, ``clk``
3          top, ``pclk``
4 to 35    slice s on chains 4+8s to 11+8s
=========  ==========================================

Scan shift runs at 100 MHz with ``scan_en`` high, and clock gates take
``scan_en`` as their test enable.

Floorplan
---------

The slice is a rectangle 1.5 times as tall as wide at 53% utilization of the
routed slice, counted as cells, taps and macros over the core. Its ports all
lie on the east edge, grouped by lane, with ``clk`` at the middle. The four
cost SRAMs stand in two columns with their pins facing east. A third of the M6
tracks, in three horizontal bands each H/9 tall centred at H/6, H/2 and 5H/6,
stays free of slice metal for the core's reconstruction bus. Slice signals
route on M1 to M6, and the supply uses M1, M2, M5 and M6.

The top die is (2W + S) by (2H + c), with a spine of width S of about 45 um
and a channel c of 4 to 12 um between north and south slices. West slices are
placed R0 and east slices MY, so every slice faces the spine. The south end of
the spine holds the pins and the ingress and egress registers, the middle holds
``rate_sum`` and the ``tbl_`` drivers, and the north half holds the table store
and ``cost_expand``. The top routes to M7, with its supply on M5 to M9.

Both levels carry islands of spare cells on a grid over their rows (see
Spare cells).

Spare cells
-----------

Spare cells let a small change to the function be made in metal alone, on
the same base layers. They stand in islands of 17 cells, two rows tall and
4.05 um wide, with 2.10 um2 of cells.

=========  =====  ====================================================
Cell       Count  Use
=========  =====  ====================================================
SDFHx1     2      registers, the scan flop of both levels
NAND2x1    2      logic
NOR2x1     2      logic
AND2x2     1      logic
OR2x2      1      logic
AOI22x1    1      logic
OAI22x1    1      logic
XOR2x1     1      logic
INVx2      2      polarity
BUFx4      1      drive
HB1xp67    2      hold delay
TIELOx1    1      constant for every spare input of the island
=========  =====  ====================================================

The gates are the kinds that a typical logic fix needs, and the inverters and
the buffer set its polarity and drive. Every island holds two hold delay cells
because the slice uses about 1,500 of them, so a new short path can be padded
in metal too. All spare cells are RVT.

Every spare gate input is tied to the island's TIELO, and every spare output
is left open. A spare flop has D tied low, SE and SI stitched into the chains
like every scan flop, and CLK on the clock tree as an ordinary sink. A spare
flop is thus clocked and scanned like the others, so the timer finds no
unclocked register, the scan checks see whole chains, and a change that uses
the flop moves only its D. Instances are named
``spare_<island>_<index>_<cell>`` (``spare_s08_5_NAND2x1``), and each island's
tie net ``spare_<island>_tie``. The scripts find the spares by that prefix.

=====  ===========  =====  ==========  ===================================
Level  Islands      Cells  Area (um2)  Grid
=====  ===========  =====  ==========  ===================================
slice  16, s00-s15  272    33.6        8 rows, in the lane regions
top    24, t00-t23  408    50.4        12 rows by 2 columns along the spine
=====  ===========  =====  ==========  ===================================

The floorplan documents give each grid and its regions. Spares count in the
placed cells, the utilization, the hold-buffer and SLVT shares and the power,
and never in the synthesized cell count. In the hold-buffer share the spare
HB1xp67 count as cells and not as hold buffers, since no path runs through
them. The spares are about 1% of each level's cells (272 of the 27,158 cells of
the routed 2.0 slice, rev2-slice-1, and 408 of the 48,254 of the routed top,
rev2-top-2).

The requirements ask that every cell serve the function, and no spare output
feeds it. We keep the spares because they serve the block's metal-only fix
path, which a production block carries. They are not added to reach a cell
count, and they stay outside the synthesized size (design review, finding
36).

An island can take a change of about two flops and a dozen gates. Each lane
region of the slice holds four islands, and a change inside one lane should
count on the three nearest its logic, about six flops and 36 gates. A larger
change stays a placement ECO. Release 1.2's trailing-zero change would be
one, with 762 cells of lane logic a slice, 176 of them flops.

Power
-----

Static IR drop is limited to 3% on each rail and shared as 1.5% for the slice
and 1.5% for the top, because the drops of the two levels add. The analysis
takes 3 mW for each 256x128 SRAM and 1.5 mW for each other SRAM.

Sizes
-----

==============  ==============================  ==============================
Level           Cells estimate                  Cell limit in sign-off
==============  ==============================  ==============================
``rate_slice``  25,000 (23,738 synthesized)     50,000
``rate_est``    33,883 own, first planned as    32,000, with the 1.5 times that
                16,000                          sign-off allows
==============  ==============================  ==============================

The top's estimate is its synthesized size on the RTL of the second freeze,
corrected from the first plan's 16,000. ``rate_sum`` takes the four block rates
of every slice in each cycle (design review, finding 15), so each of the 16
tags of each slice has its own saturating accumulator, and these make up most
of the difference. Nothing was padded or cut to meet either figure, and
neither counts the spare cells.

``LEVEL_FIFO_DEPTH`` moves the slice's size most and is the sizing parameter.
It is set to the largest depth at which the placed slice, spares included,
stays at or under the 53.0% of the floorplan check, with the routed slice
nearest 53%. The depth is 82, whose slice places at 52.45% and routes at
52.98%. It changes no throughput, because a stream runs at its lane's
rate and the buffer only absorbs a hold at block boundaries.
