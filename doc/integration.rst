Integration notes
=================

``rate_est`` is delivered as one hard block, the routed top with its four
slices, and the encoder core places eight copies of it. Each copy takes
sixteen level streams from mode decision and returns the rate of each
candidate, at most one a cycle, and its tables are loaded over APB. Every
signal pin lies on the south edge of the block, the supply comes in on M9
straps over its whole area, and three M6 bands in each half of the block are
left free for the core's reconstruction bus. The behaviour at the ports is
defined in "Bunchberry-RDO interface", which stays the reference wherever the
two differ.

These notes describe the repaired release 2.0, with ``clk`` at 800 ps (1.25
GHz). Release 2.0 keeps release 1.2's function, ports, pins, outline and
floorplans, and lays both levels out again on every layer, with spare cells
for metal-only changes (section "Release 2.0" below). The repairs after it
(section "Repairs of release 2.0") change rates, STATUS and the slice's
clock tree, and both levels were laid out again. The repaired slice passes a
whole sign-off run, and the top passes every check but its mutant draw, so
the repaired design is not a release. Release 2.0 itself was built from a
clean checkout of commit 4d0219e by ``make release`` (run release-9). The
repaired layouts are those of rep-slice-1 and rep-top-2, and flat timing is
flat-40 to flat-43. A figure below is release 2.0's where it names a run of
release 2.0 (rev2-*, flat-36 to flat-39, release-9), and the repaired
design's where it names a repaired run (rep-*, flat-40 to flat-43); the
record "Repairs of release 2.0" gives both side by side. Figures that rest on
the memories' typical-only views, power and IR drop among them, are
estimates.

Release 2.0
-----------

A block is charged up to its last nonzero level, as "Rate of a block" in the
interface specification gives it, as in release 1.2. Release 1.2 made that
change by an ECO on the routed slice of release 1.1, and release 2.0 has it in
the sources. Ports, pins and their order, stream words, cycles, latency, the
rate word's format, the APB registers and tables, the outline, the slice's
pins and the grid are those of release 1.2. The top's 736 signal pins are
placed from a list of release 1.2's pins and match them in layer, place and
shape. The slice's LEF has the same outline and pins as before.

What changed inside the block:

- The slice's level FIFO depth (``LEVEL_FIFO_DEPTH``, the 4x4 and 8x8 lanes)
  is 87, down from 96, so that the slice with its spares fits its frozen
  outline at 53% (placed 52.22%, routed 52.89%). The depth changes no
  throughput. The sustained workload keeps every lane busy 100% of the time,
  and a rate still leaves 15 cycles after its candidate's last level.
- Each slice holds 16 spare islands and the top 24, each of two SDFHx1, two
  INVx2, a BUFx4, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, an AOI22x1,
  an OAI22x1, an XOR2x1, two HB1xp67 and a TIELOx1. Every spare gate input is
  tied low by its island's TIELO and every spare output is open. The spare
  flops take D from the tie cell, are clocked by ``clk`` as ordinary sinks
  and sit in the scan chains, so they shift like any other flop and capture 0.
  Every spare instance name begins with ``spare_``. The hand-off carries a
  spare map of each level (``spare_map.tsv``: island, instance, cell and lower
  left corner in um), and the plan's section Spare cells says what a
  metal-only change can take.
- The slice budget was measured again on each new slice (runs rev2-budget-1
  and rep-budget-1). It is delivered as ``rate_slice_SS.budget`` and
  ``rate_slice_FF.budget`` beside the views.

====================================  ===============  ===============  ===============
Slice budget                          Release 1.2      Release 2.0      Repaired 2.0
====================================  ===============  ===============  ===============
insertion at SS, least and most       263 to 269 ps    249 to 255 ps    239 to 245 ps
insertion at FF, least and most       159 to 163 ps    152 to 156 ps    147 to 151 ps
spread of register arrivals, SS, FF   17.1, 13.8 ps    15.1, 12.9 ps    14.2, 8.2 ps
earliest output change at FF          56 ps            56 ps            56 ps
====================================  ===============  ===============  ===============

Flat timing of the repaired levels (flat-40 to flat-43) meets every limit
against their budget, with every memory that it links derated by 10%. Its
hold margins at FF by class are +9.7 ps at the top's stream ports, +80.5 ps
from spine to slice, +46.1 ps from slice to spine, +17.9 ps at the memories
and +10.2 ps in scan shift (release 2.0: +8.0, +78.3, +54.2, +17.1 and +9.7
ps, with the slices' register files under 5%). The records "Full-layer
revision with spare cells" and "Repairs of release 2.0" give the figures side
by side.

Repairs of release 2.0
----------------------

- Positions 15 to 20 of 8x8, 16x16 and 32x32 blocks are costed from band 4,
  as VP9 has it, so the rates of most blocks of those lanes differ from
  release 2.0's (interface specification, band table).
- STATUS bits change one ``clk`` edge apart, and bit 2 keeps the previous
  frame while an EXPAND writes the tables (interface specification, APB
  registers). A polled STATUS never shows a state that the core did not have.
- A lane that caught words under a hold works them off before it takes new
  words, which the top's streams do not see.
- The slice's level FIFO depth is 82 (placed 52.45%, routed 52.98%), and its
  tree is 10 ps shorter at SS than release 2.0's. Pins, outline, grid and the top's floorplan are
  unchanged.

Release 1.2, built from commit 4d0adc9 (run release-8), and release 1.1, from
commit b136db5 (run release-7), each build by their own ``make release``.

Outline
-------

The die is 287.712 by 362.88 um (104,405 um2), which is 5,328 sites of
0.054 um by 1,344 rows of 0.27 um. The slices stand in the four corners and
the spine runs north to south between them.

.. list-table::
   :header-rows: 1
   :widths: 18 14 42 14

   * - Part
     - Orientation
     - Extent, x and y (um)
     - Ports face
   * - ``u_slice_sw``
     - R0
     - 0 to 119.556, 0 to 179.28
     - east
   * - ``u_slice_nw``
     - R0
     - 0 to 119.556, 183.6 to 362.88
     - east
   * - ``u_slice_se``
     - MY
     - 168.156 to 287.712, 0 to 179.28
     - west
   * - ``u_slice_ne``
     - MY
     - 168.156 to 287.712, 183.6 to 362.88
     - west
   * - spine
     -
     - 119.556 to 168.156, full height
     -
   * - channel
     -
     - full width, 179.28 to 183.6
     -

Orientation
~~~~~~~~~~~

The block was built and checked in R0 alone, with its pins on the south edge.
Its pins sit on the kit's M3, M5 and M7 tracks (offsets 0.009, 0.012 and
0.016 um, pitches 0.036, 0.048 and 0.064 um), and the router reaches a pin
only where it lies on a track. With the kit's track offsets counted from the
core's origin, an origin of the block whose x is a multiple of 1.728 um keeps
every pin on the core's tracks and the block on whole sites.

MX keeps the x of every pin and moves the pins to the north edge. The bands
sit symmetrically about the channel, so they stay at the same heights. MX was
not built or checked. MY and R180 do not work as the block stands, because no
origin puts both the M3 and the M5 pins of a copy mirrored about the vertical
axis on the kit's tracks. The rotated orientations would turn the bands
across M6's horizontal direction.

Pins
----

The 736 signal pins stand on the south edge, within x = 119.856 to
167.856 um, which is the spine's edge less 0.3 um beside each slice. Each pin
is a small rectangle that touches the edge (M3 0.018 by 0.037 um, M5 0.024 by
0.084 um, M7 0.032 by 0.069 um). Pins on one layer are at least four tracks
apart, and none lies on a supply strap's track. Pin placement put each pin
near the registers it serves, so the bits of a bus are not in order and are
spread over all three layers. The table gives the extent of each group in the
block's frame, from the DEF of rate_est-route14, whose pins rate_est-route15
keeps exactly. Take the position of each bit from the hand-off DEF, since the
order changes with any new placement of the ports.

=======================================  =====  ==================  ==========
Pins                                     Count  x (um)              Layers
=======================================  =====  ==================  ==========
``lvl_data[255:0]`` (streams 0 to 7)     256    121.884 to 143.253  M3, M5, M7
``lvl_valid[7:0]``                       8      143.824 to 144.261  M3, M5, M7
``lvl_ready[7:0]``                       8      143.312 to 143.772  M3, M5, M7
``lvl_data[511:256]`` (streams 8 to 15)  256    149.445 to 165.840  M3, M5, M7
``lvl_valid[15:8]``                      8      148.432 to 148.869  M3, M5, M7
``lvl_ready[15:8]``                      8      148.944 to 149.340  M3, M5, M7
``rate_data[31:0]``                      32     144.405 to 146.460  M3, M5, M7
``rate_valid``                           1      146.640             M7
``rate_ready``                           1      146.565             M3
``clk``                                  1      147.036             M5
``rst_n``                                1      146.652             M5
``pclk``                                 1      144.336             M7
``presetn``                              1      144.348             M5
APB, except ``apb_paddr[1:0]``           79     124.188 to 133.212  M3, M5, M7
``apb_paddr[1:0]`` (not read)            2      147.228, 147.285    M3, M5
``scan_en``                              1      146.997             M3
``scan_in[3:0]``                         4      147.141 to 147.420  M3, M5, M7
``scan_out[3:0]``                        4      146.709 to 146.896  M3, M5, M7
``scan_in[19:4]`` (west slices)          16     119.925 to 120.789  M3, M5, M7
``scan_out[19:4]``                       16     120.924 to 121.808  M3, M5, M7
``scan_in[35:20]`` (east slices)         16     166.864 to 167.772  M3, M5, M7
``scan_out[35:20]``                      16     165.852 to 166.812  M3, M5, M7
=======================================  =====  ==================  ==========

Streams 0 to 7 feed the west slices and enter on the west half of the spine's
edge, and streams 8 to 15 the east slices on the east half. The handshake,
clock and reset pins sit together near the middle. ``VDD`` and ``VSS`` have
no pin on this edge (see Supply).

Clocks
------

``clk`` enters on M5 at x = 147.036 um, 3.2 um east of the spine's middle. A
trunk of LVT BUFx12f buffers runs north to the centre of the block, where it
feeds the four slice pins over equal branches and the spine's own trees.
``pclk`` enters on M7 at x = 144.336 um and has a small tree of its own. The
two clocks are asynchronous to each other.

The constraints drive both clock pins with a BUFx4, and the layout was timed
with the slew that it gives. A slower edge at ``clk`` delays every sink alike,
so the skew stays, but the insertion grows and the mean arrival that the port
budgets count from moves with it. The core's clock driver should therefore
give at most the slew in the table.

======================================  =============  ========  =============
Figure                                  SS             TT        FF
======================================  =============  ========  =============
slew at the ``clk`` pin, BUFx4 driver   50 ps          33 ps     24 ps
mean arrival at the top's registers     435.5 ps       323.4 ps  260.1 ps
port registers, furthest from the mean  9.9 ps         9.9 ps    10.7 ps
latest arrival over both levels         478.6 ps                 289.2 ps
earliest arrival over both levels       382.3 ps                 229.9 ps
skew over all 30,692 sinks              36.9 ps                  28.7 ps
arrival at the slice ``clk`` pins       198 to 203 ps            121 to 126 ps
mean arrival at the ``pclk`` registers  204.8 ps       158.1 ps  131.7 ps
======================================  =============  ========  =============

The mean arrivals and the port registers come from the top's sign-off run
(rev2-top-signoff-1, repeated in release-9), which times the top with the
slices' views. The slew, the latest and earliest arrivals, the skew and the
slice pins come from flat timing of the release's build (flat-36 at SS,
flat-37 at FF, and the views' comparison viewcmp-10 for the slew), which
times through the slices' own cells. At TT the arrivals were timed flat only
behind the pin, in the table below. The specification limits insertion from
the port to 595 ps and skew to 100 ps.

The top's timing views give the insertion behind the ``clk`` pin as their
clock tree paths, without the driver and under the block's 5% derates. The
timer writes them without derates and a parent's timer does not add them, so
the build scales each ``max_clock_tree_path`` by 1.05 and each
``min_clock_tree_path`` by 0.95, as the library's comment says. A parent must
not derate them again. Against flat timing from an ideal edge at the pin, at
the slew in the table, they agree within 0.2 ps in both modes (viewcmp-10).

=========================================  ========  ========  ========
Insertion behind the ``clk`` pin           SS        TT        FF
=========================================  ========  ========  ========
view, ``max_clock_tree_path``              459.8 ps  345.3 ps  281.5 ps
flat, latest, with derates                 459.9 ps  345.5 ps  281.7 ps
view, ``min_clock_tree_path``              366.3 ps  278.0 ps  223.2 ps
flat, earliest, with derates               366.4 ps  278.1 ps  223.3 ps
=========================================  ========  ========  ========

The driver adds the rest of the arrivals in the first table, 18.7 ps at SS
and 7.5 ps at FF for the latest sink.

The views' port paths agree with flat timing within 2.6 ps at every port,
beyond the reconvergence credit that flat timing takes on the block's trunk
(viewcmp-10). A view gives each input pin its net's whole capacitance, so each
APB input's first buffer is held at its pin, and the wire behind it is inside
the view's arcs.

The core should balance its tree so that the registers on the other side of
the stream and rate ports see ``clk`` at about the block's mean arrival, that
is 436 ps after the edge at the ``clk`` pin at SS and 260 ps at FF. The port
budgets below assume exactly that.

Resets
------

Each reset reaches a two-flop synchroniser in its own domain, which asserts
at once and releases on the second clock edge. The registers behind it reset
synchronously, so each clock must run while its reset is low and when it is
released. Either reset may be asserted alone, and each domain learns of the
other's reset through a synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Event
     - ``rst_n`` (``clk``)
     - ``presetn`` (``pclk``)
   * - assert
     - The core enters reset at the first ``clk`` edge after the fall, and
       ``lvl_ready`` and ``rate_valid`` are low from the next cycle.
       Candidates in flight end without a rate, every tag is free, and a word
       taken on that first edge is dropped.
     - ``apb_pready`` stays low and the core ignores command requests.
       Streams and rates go on. A command that the core has already taken
       finishes, and its answer is dropped.
   * - kept
     - the probability and Pareto tables
     - the tables and the streams
   * - first access after it
     - ``lvl_ready`` stays low until an EXPAND completes. An APB command ends
       with PSLVERR until STATUS bit 0 reads 0, which "Bunchberry-RDO
       interface" bounds in section Resets. Register accesses work throughout.
     - An access that starts early waits with ``apb_pready`` low until the
       APB side leaves reset. A command then waits for any earlier one to
       finish in the core, so no write is lost.

After power-up we suggest this order: start both clocks, hold both resets
low, release ``presetn`` and ``rst_n``, poll STATUS until bit 0 reads 0, load
both tables and run an EXPAND. The four-state reset check of the own checks
drives this order. It holds both resets for 100 ns with the clocks running,
then releases ``presetn`` and, on a later ``clk`` edge, ``rst_n``.

A command that was waiting when the core entered reset ends with PSLVERR and
may already have written its word, so software repeats it after the reset.

In scan shift the tester holds both resets high.

Programming the tables
----------------------

Two tables in the block hold the inputs of the cost tables. The probability
table has 256 words of 128 bits and holds two frames, and the Pareto table
has 255 usable words of 64 bits. EXPAND turns one frame into the cost tables
of all sixteen lanes at once. The APB side is APB3 with byte addresses, of
which bits 1 and 0 are ignored. Register accesses take no wait states. A write
to CMD runs a command and holds ``apb_pready`` low until the command has
finished in the core, so the interconnect must accept long waits (an EXPAND
takes several hundred ``clk`` cycles).

======  ========  ==================================================
Offset  Register  Use
======  ========  ==================================================
0x000   STATUS    read only, bit 0 core in reset, bit 1 tables valid
                  and bit 2 frame of the last EXPAND
0x010   STAGE0    staging bits 31:0 (bytes 3 to 0 of a table word)
0x014   STAGE1    staging bits 63:32
0x018   STAGE2    staging bits 95:64
0x01C   STAGE3    staging bits 127:96
0x020   CMD       bits 2:0 opcode, bits 15:8 table address
                  A write runs the command.
======  ========  ==================================================

======  ============  =======================================================
Opcode  Command       Action
======  ============  =======================================================
1       PROB_WRITE    probability word at the address = STAGE3 to STAGE0
2       PROB_READ     STAGE3 to STAGE0 = probability word at the address
3       PARETO_WRITE  Pareto word at the address = STAGE1, STAGE0
4       PARETO_READ   STAGE1, STAGE0 = Pareto word, STAGE3 and STAGE2 = 0
5       EXPAND        expand the frame in address bit 0 into every lane table
======  ============  =======================================================

STAGE and CMD have no reset value, so every write command should follow a
full load of the words it uses. STATUS passes through synchronisers, and
"Bunchberry-RDO interface" bounds its lag in section APB registers.

A probability word address is {frame, size[1:0], plane, reference,
word[2:0]}, that is frame x 128 + size x 32 + plane x 16 + reference x 8 +
word, with sizes 0 to 3 for 4x4 to 32x32. Each group of eight words holds 36
context slots, slot k = band x 6 + context, and slot k takes bytes 3(k mod 5)
to 3(k mod 5) + 2 of word k div 5 as p0, p1 and p2. Slots 3 to 5 (band 0,
contexts 3 to 5) carry no VP9 probability, and any value will do there. The
Pareto row for a p2 of 1 to 255 goes to word p2 - 1, with n3 in byte 0 and
n10 in byte 7.

Example
~~~~~~~

Load word 0 of frame 0 for 4x4 luma intra blocks (address 0x00), with band 0
probabilities (195, 29, 183), (84, 49, 136) and (8, 42, 71) for contexts 0 to
2 and 128 in the unused slots 3 and 4, then load the Pareto row for
p2 = 183 and expand frame 0.

====  =======  ==========  ================================================
Step  Access   Data        Meaning
====  =======  ==========  ================================================
1     R 0x000  bit 0 = 0   STATUS, the core is out of reset
2     W 0x010  0x54B71DC3  bytes 3 to 0 are 84, 183, 29 and 195
3     W 0x014  0x2A088831  bytes 7 to 4 are 42, 8, 136 and 49
4     W 0x018  0x80808047  bytes 11 to 8 are 128, 128, 128 and 71
5     W 0x01C  0x00808080  bytes 15 to 12 are 0, 128, 128 and 128
6     W 0x020  0x00000001  PROB_WRITE at address 0x00
7     W 0x010  n6 to n3    the Pareto row for 183, n3 in the low byte
8     W 0x014  n10 to n7   n10 in the high byte
9     W 0x020  0x0000B603  PARETO_WRITE at address 0xB6 (182)
10    W 0x020  0x00000005  EXPAND frame 0, ``apb_pready`` low until it ends
11    R 0x000  0x00000002  tables valid, frame 0
====  =======  ==========  ================================================

A whole frame is 128 such words, and the Pareto table 255 rows. Frame 1 lives
at addresses 0x80 to 0xFF and is expanded with CMD = 0x00000105.

Errors
~~~~~~

An access ends with ``apb_pslverr`` high and changes nothing when its address
is not a register, when it writes STATUS, when a command has opcode 0, 6 or 7,
when a command starts while STATUS bit 0 is 1, or when an EXPAND finds traffic
in flight. A read that ends in error returns 0.

An EXPAND lowers every ``lvl_ready`` and raises the hold to the slices, which
close their lanes at block boundaries. The command fails, and the streams
reopen, in the cases that "Bunchberry-RDO interface" lists in section
Expansion command. Software should therefore issue EXPAND only once mode
decision has stopped between candidates, and retry it if it fails. Otherwise
the 576 cost words are written, one a cycle, and the streams reopen. After
the hold drops, each stream may be refused for one cycle at most. Table
writes are allowed while streams run, because the lanes only see them at the
next EXPAND.

Streams and rates
-----------------

Both interfaces use valid and ready. A word moves on a rising ``clk`` edge
where both are high, and a source holds its word and valid until then.
``lvl_ready`` may be high while ``lvl_valid`` is low, and comes from a flop
that never sees ``lvl_valid`` in the same cycle. A stream is taken at one word
a cycle while the block is in service. It is refused only from a reset until
the first EXPAND after it, and during an EXPAND and for at most one cycle
after it. ``rate_valid`` stays high with its word until ``rate_ready`` takes
it. Rates may leave out of order and are named by {slice, tag} in bits 31 to
26. A tag is reused only after its rate has left. Word formats, the candidate
rules and the latency limit are in "Bunchberry-RDO interface", sections Level
streams and Rate word, and the testbench's ``isolated`` run measured a
latency of 15 cycles.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean ``clk`` (or ``pclk``) arrival at the
block's registers, given under Clocks. A maximum input delay is the time the
core may take from that moment to the pin, and a maximum output delay is the
time the core keeps for itself from the pin to its capturing register, setup
included. Minimum delays of 0 mean that the core's inputs must not change
before the mean arrival, and that the block's outputs do not change before it
either. Inputs were timed driven by a BUFx2 and outputs into 2 fF, so the core
should put a buffer or its register close to each pin. The period is
800 ps, with 30 ps of setup and 10 ps of hold uncertainty and 5% derates.
These budgets are the same in picoseconds as at release 1.0's 841.75 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 22 12 22

   * - Ports
     - Max (ps)
     - Min (ps)
     - Clock
   * - ``lvl_valid``, ``lvl_data`` (in)
     - 340
     - 0
     - ``clk``
   * - ``lvl_ready`` (out)
     - 380
     - 0
     - ``clk``
   * - ``rate_ready`` (in)
     - 380
     - 0
     - ``clk``
   * - ``rate_valid``, ``rate_data`` (out)
     - 380
     - 0
     - ``clk``
   * - APB inputs
     - 5,000
     - 0
     - ``pclk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
     - 5,000
     - 0
     - ``pclk``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 100 in mission mode, 5,000 in shift
     - 0
     - ``clk``, and ``pclk`` for chain 3

For example, at SS a core register clocked 436 ps after the edge at the
``clk`` pin launches a stream word, which must reach its ``lvl_data`` pin
within 340 ps, by 776 ps after that edge. The same word must not change there
before 436 ps, and at FF not before 260 ps.

The block's own registers behind ``lvl_ready``, ``rate_valid`` and
``rate_data`` stand in the rows just north of their pins, within 2.7 um of
the south edge, so that the wire to the pin takes little of the 380 ps output
budget. Each APB input drives a single buffer within about 1 um of its pin.

``rst_n`` and ``presetn`` are asynchronous. The block bounds each from its
pin to its synchronisers by one period of its own clock and checks no hold on
them.

The block meets its side of these budgets with the margins below, in
``func``. The thinnest are hold at the stream inputs and at ``rate_ready`` at
FF, so the core's side of those paths should keep its own margin and not lean
on the block's. With their registers beside the pins, the ``lvl_ready`` and
``rate_data`` outputs are not among the tight paths.

=========================================  ===============
Path, slack (ps)                           Flat timing
=========================================  ===============
stream input to pin register, setup at SS  +75.5
stream input to pin register, hold at FF   +8.0
``lvl_ready`` output, setup at SS          +149.7
``lvl_ready`` output, hold at FF           +38.8
``rate_data`` output, setup at SS          +185.7
``rate_data`` output, hold at FF           +37.5
``rate_ready`` input, setup at SS          +58.9
``rate_ready`` input, hold at FF           +20.9
APB input, setup at SS                     +3,766
=========================================  ===============

Each figure is the worst path of its ports in flat timing of the release's
build, timed port by port in the flat step of the views' comparison
(viewcmp-10), with the constraints' driving cells on the inputs.

Supply
------

The block runs from one supply, ``VDD`` and ``VSS`` at 0.7 V. Its pins are
its M9 straps, 1.6 um wide and running the full height of the die, whose
shapes reach 9 nm past the north and south edges. The core's grid connects
to these straps.

===  =====  =====  =============================  ==========
Net  Layer  Count  Centre (um)                    Pitch (um)
===  =====  =====  =============================  ==========
VSS  M9     27     x = 4.0 + 10.8k, k = 0 to 26   10.8
VDD  M9     26     x = 6.6 + 10.8k, k = 0 to 25   10.8
VSS  M8     66     y = 5.885 + 5.4k, k = 0 to 65  5.4
VDD  M8     66     y = 8.485 + 5.4k, k = 0 to 65  5.4
===  =====  =====  =============================  ==========

Below M8 the grid has pairs of M7 straps every 1.728 um over the slices and
every 10.8 um over the spine, M6 straps every 5.4 um, M5 straps every 2.7 um
over the slices and every 5.4 um over the spine, and rails on M1 and M2 along
every row ("Top floorplan", section Supply grid).

Static IR drop is limited to 3% on each rail, shared as 1.5% for the slice
and 1.5% for the top, because the two drops add. Sign-off took each M9 strap
as an ideal source along its whole length. The drop that the core's own grid
adds before it reaches these straps is not part of the 3% and must come out
of the chip's budget, which the core sets. A grid that feeds the straps at a
few points only, and not along their length, also adds drop inside the block
that these figures do not contain.

====================  ==============  ==============  =====================
Level                 VDD             VSS             Run
====================  ==============  ==============  =====================
slice                 1.11%           1.24%           rev2-slice-signoff-1
top, slices included  1.09%           1.03%           rev2-top-signoff-1
sum, limit 3%         2.20%           2.27%           IR check, checks-rev2-1
====================  ==============  ==============  =====================

All of these are estimates. The power behind them is 394.4 mW per copy at TT
on the testbench's ``workload`` run at 800 ps (rev2-top-signoff-1), with each
slice counted at the 92.1 mW of the slice testbench's own workload run, about
0.56 A on each rail and about 3.2 W for eight copies.

Metal and the reconstruction bus
--------------------------------

The block uses every layer from M1 to M9. The core may route over it only on
M6, east to west, inside the bands.

=====  ===================================================  ===================
Layer  Use in the block                                     Core over the block
=====  ===================================================  ===================
M1     cell pins and rails                                  closed
M2     signals, rails                                       closed
M3     signals, the top's pins                              closed
M4     signals, the slices' pins, memory pins and rails     closed
M5     signals, supply straps across the bands              closed
M6     signals and supply straps outside the bands          open in the bands
M7     the top's signals and pins, straps across the bands  closed
M8     supply straps, whole die                             closed
M9     supply straps and pins, whole die                    supply connection
=====  ===================================================  ===================

The slices route signals on M2 to M6 and the top on M2 to M7. No signal of
the block is above M7.

Bands
~~~~~

Each half of the block has three horizontal bands that stay free of M6, each
H/9 = 19.92 um tall and centred at H/6, H/2 and 5H/6 of the slice height
H = 179.28 um. They run across the whole width, 0 to 287.712 um, over both
slices of the row and the spine, so a bus can cross the block from its west
edge to its east edge. Each band holds about 311 M6 tracks of the kit's
0.064 um pitch.

=====  ======================  ==========  ======================  ==========
Band   South half, y (um)      Centre      North half, y (um)      Centre
=====  ======================  ==========  ======================  ==========
1      19.92 to 39.84          29.88       203.52 to 223.44        213.48
2      79.68 to 99.60          89.64       263.28 to 283.20        273.24
3      139.44 to 159.36        149.40      323.04 to 342.96        333.00
=====  ======================  ==========  ======================  ==========

Over each slice in the block's frame, the bands are the rows of this table
crossed with the slice's x extent: 0 to 119.556 um for ``u_slice_sw`` (south)
and ``u_slice_nw`` (north), and 168.156 to 287.712 um for ``u_slice_se``
(south) and ``u_slice_ne`` (north). Inside each slice they lie at 19.92 to
39.84, 79.68 to 99.60 and 139.44 to 159.36 um of its own height, and the
mirrored slices keep them there.

The layout check finds no M6 shape of either level in a band, with the slice's
own shapes placed in every copy. It passed on the layouts of release 2.0 (checks-rev2-1, and again in
release-9), as it did on those of earlier releases. In the DEFs of release 1.1
the nearest M6 of the block lay 0.08 um outside a band edge. Release 2.0's
nearest distance was not measured, but no M6 shape of either level lies in a
band, so the core may use the full height of each band. The block has M5 and M7 wires and
straps under and over the bands, so the bus cannot change layer over the
block.

Scan
----

The block has 36 chains of SDFH flops. Shift runs at 100 MHz on both clocks
with ``scan_en`` high, and both resets held high. Every chain shows its
``scan_in`` at ``scan_out`` after as many shifts as it holds flops, with the
same polarity. In mission mode ``scan_en`` is low and ``scan_in`` is ignored.

=================  ========  ========================  ======================
Chains             Clock     Registers                 Flops per chain
=================  ========  ========================  ======================
0 to 2             ``clk``   the top's ``clk`` flops   2,250, 2,251 and 2,251
3                  ``pclk``  the top's ``pclk`` flops  188
4 + 8s to 11 + 8s  ``clk``   slice s                   743 or 744
=================  ========  ========================  ======================

Slices are numbered 0 to 3 for ``u_slice_nw``, ``u_slice_sw``, ``u_slice_ne``
and ``u_slice_se``, so chains 4 to 19 end on the west half of the pin edge and
chains 20 to 35 on the east half. The chain lengths are those of the 2.0
layouts, with the spare flops in them (16 in each of the top's chains 0 to 2,
four in each slice chain). The
synchroniser and reset synchroniser flops stay off the chains.

In shift mode the scan ports have budgets of 5,000 ps in and out, counted from
the mean arrival like the mission ports' budgets. Both levels meet setup and
hold in shift at SS, TT and FF (rev2-slice-signoff-1, rev2-top-signoff-1),
and flat timing in shift leaves +31.0 ps of hold on the shift paths at SS and
+9.7 ps at FF (flat-38, flat-39). ``scan_en`` is held constant
in both modes, so its own tree was never timed. Until it is, the tester should
switch it only while the clocks are stopped.

Not checked
-----------

- No timing at chip level. Every figure above holds the block against its own
  budgets, with the core's registers assumed at the block's mean clock
  arrival, and the core's real tree and paths were never timed with it.
- The memories have typical views only, so paths through them are estimates
  at SS and FF, timed with a 10% derate, and so are power and IR drop. The
  activity for power comes from a simulation without cell delays, so glitch
  power is left out.
- No current density (EM) check at either level. The IR analysis reports
  currents but judges none.
- No crosstalk analysis, in the block or between the core's bus in the bands
  and the block's M5 and M7 below and above it.
- The DRC deck ran on a sample of windows (215 of the top's 1,073, 44 of the
  slice's 216, rev2-top-signoff-1 and rev2-slice-signoff-1), and 419,837 markers of the top in 16 rules that
  stock blocks also break were not judged. The memories are black boxes with
  their LEF pins only. The kit has no antenna rules.
- Flat timing ran at SS and FF, not TT, where only the clock arrivals and the
  port paths were timed flat (viewcmp-10). It covers the skew and insertion of
  ``clk`` but not of ``pclk``.
- Scan shift was simulated without timing, and capture was not checked.
- MX and every orientation other than R0 were not built or checked.
- The LEF abstract of the top and its Liberty views at SS, TT and FF were
  written by the release run from release 2.0's layout, with the slices by
  their netlists and parasitics. The abstract was read back but never placed
  and routed in a parent design. The views were compared with flat timing
  port by port in both modes at SS, TT and FF (viewcmp-10, as in the record of the
  top's views), and every port agrees within 2.6 ps beyond flat timing's
  reconvergence credit. The clock tree paths carry the
  derates, as the section Clocks gives, and the other arcs do not, so the
  views must be timed under the block's 5% cell and net derates.
