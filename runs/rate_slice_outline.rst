Slice outline from the first full synthesis
===========================================

Cause
-----

The slice outline had been drawn at 123.012 by 185.04 um from the plan's
estimate of 25,000 cells. Once the lane was complete we synthesized the slice
at the three level FIFO depths that the plan accepts, to find the depth that
comes nearest the estimate and to size the outline from a real area.

Figures
-------

=====  ======  =====  ================  =================
Depth  Cells   Flops  Area, Liberty     Cells, LEF outlines
=====  ======  =====  ================  =================
32     16,875  4,096  8,981.0 um2       2,214 um2 [#]_
64     20,242  5,062  9,484.4 um2       2,908 um2
96     24,677  6,028  10,047.3 um2      3,471 um2
=====  ======  =====  ================  =================

.. [#] Liberty area less the memories; the LEF figure was not taken at this
   depth.

Synthesis met the clock by its own layout estimate at every depth ("the clock
of 842 ps is met with 0 ps to spare" at 96). After the lane's later fixes the
counts were 16,640, 20,221 and 23,738, about 111 cells a level, and 96 stays
the nearest accepted depth. Every level of depth costs about
122 cells, so 25,000 cells would need a depth of 99. We take 96, the largest
accepted depth, and leave the change of the RTL's default to its owner.

Fix
---

Sized at 96, with 27.5% growth to the routed slice and 53% utilization, the
core needs 21,285 um2. Rounded to rows and sites the die is 121.338 by 181.98
um, 1.6 um narrower and 3.1 um shorter than before. The slice stays taller
than 175 um, so the cost tables keep their two columns. The derivation stands
in the slice floorplan document.

=================  ======================  ======================
Figure             Before                  After
=================  ======================  ======================
Die                123.012 by 185.04 um    121.338 by 181.98 um
Core               22,101 um2              21,431 um2
Placed, depth 96   not run                 51% utilization
=================  ======================  ======================

Correction from the routed slice
================================

The first routed slice in this outline (rate_slice-route5) filled 51.45% of
its core against the specification's 53%. Scan, the clock tree and repair had
added 21% to the synthesized cell area, not the 27.5% that the outline
assumed. The used area, 11,026 um2 of cells, taps and memories, needs a core
of 20,804 um2 at 53%.

We kept the 1.08 um margin and the aspect, and rounded to whole sites and
rows: the die is now 119.556 by 179.28 um (2,214 sites by 664 rows) around a
core of 117.396 by 177.12 um. The slice stays taller than 175 um, so the cost
tables keep their two columns. The run in the new outline is
rate_slice-route6.

=====================  ======================  ======================
Figure                 rate_slice-route5       rate_slice-route6
=====================  ======================  ======================
Die                    121.338 by 181.98 um    119.556 by 179.28 um
Core                   21,430.6 um2            20,793.2 um2
Routed utilization     51.45%                  53.05%
Aspect                 1.4998                  1.4995
Cell area              4,170.1 um2             4,177.2 um2
Setup, SS, flow        +44.4 ps                +65.4 ps
Hold, FF, flow         +11.1 ps                +14.0 ps
Hold buffers           1,550, 2.40%            1,527, 2.36%
Router violations      0                       0
=====================  ======================  ======================

Slacks are those of the flow's own timing of the routed slice on its
extracted wires. ``make check-layout-slice`` passes on rate_slice-route6.

The smaller slice also shrank the top's die to 287.712 by 362.88 um. The
top's M8 straps had joined its grid to the slices' only where they fell in
line by chance, and with the new outline they no longer did: the grid check
at placement found the slices' VSS cut off from the rest. M8 now runs across
the whole die on the slices' 5.4 um strap pitch, and the channel is chosen so
that the north slices keep that pitch (4.32 um).
