Top on the corrected slice outline
==================================

Run
---

The slice's outline shrank from 121.338 by 181.98 um to 119.556 by 179.28 um
(see the slice outline record), so the top was laid out again around it. The
floorplan script reads the outline from the slice's abstract, and the die
came out at 287.712 by 362.88 um. Run rate_est-route9 is that layout,
rate_est-route10 an attempt at more hold margin on it, and rate_est-route11
the same layout rebuilt once the margins had become settings.

Cause
-----

The first placement in the new outline failed the flow's grid check: the
slices' VSS had no path to the M9 pins. The top's M8 straps ran every 21.6 um
over the spine and on the slice's own 5.4 um pitch over each slice, in two
grids that met only where straps of the two pitches happened to fall on the
same track. With the old outline they did, for both nets. With the new one the
slices' straps moved against the spine's, and no VSS strap of the slice grid
lined up with one of the spine's.

Fix
---

M8 now runs across the whole die on the slices' 5.4 um strap pitch, from one
grid, so the straps over the slices and over the spine are the same straps.
The north slices must then sit a whole number of strap pitches above the
south ones. The channel is the least gap of at least 4 um that keeps that and
the rows and M4 tracks whole, 4.32 um here, and the floorplan stops if it
would pass the specification's 12 um. Over the slices the macro grid keeps
only its M7 pairs and their vias to M6 and M8.

Hold margin
-----------

rate_est-route9 left 6.6 ps of hold at FF in the flow's own timing, and the
worst hold paths ran from the ``lvl_data`` ports into the ingress skid
registers. Run rate_est-route10 raised the hold repair margin from 5 to 10 ps
at the tree and from 3 to 8 ps at global routing. The same port paths also
carry the ports' 340 ps input budget, so the extra delay broke setup::

    worst slack max -56.4
    tns max -5274.0

The margins went back to 5 and 3 ps, now held in the top's settings, and the
rebuild (rate_est-route11) gave the same netlist and DEF as rate_est-route9.
Flat timing reads 1.5 ps of hold on those ports at FF, and sign-off's own
timing of the top reads +4.1 ps.

Figures
-------

Flow figures are the final stage's own timing on extracted wires, worst over
SS and FF. Sign-off figures of rate_est-route8 come from its run of the
timing, grid, routing, power and IR groups, and those of rate_est-route9 from
the whole run rate_est-signoff2, which passed::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rate_est: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop and power rest on the memories' typical-only views, so they are
estimates.

==============================  ==================  ================
Figure                          rate_est-route8     rate_est-route9
==============================  ==================  ================
die                             291.276 by          287.712 by
                                369.9 um            362.88 um
channel                         5.94 um             4.32 um
cells                           not recorded        46,426
cell area                       6,214 um2           6,212 um2
hold cells (flow's count)       3,934, 4.3%         3,692, 4.3%
setup, flow                     not recorded        +44.7 ps
hold, flow                      not recorded        +6.6 ps
skew, top's sinks, SS and FF    not recorded        31.1 and 21.7 ps
detailed routing markers        0                   0
setup, sign-off                 +40.6 ps (--only)   +51.3 ps
hold, sign-off                  +8.9 ps (--only)    +4.1 ps
clock skew, sign-off            not recorded        24.1 ps
port skew, sign-off             not recorded        12.9 ps
IR drop, VDD and VSS            1.09%, 1.04%        0.98%, 0.90%
==============================  ==================  ================
