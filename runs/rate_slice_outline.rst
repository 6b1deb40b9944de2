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
