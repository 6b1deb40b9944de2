Top spine width
===============

Cause
-----

The first placement of the top, on a spine 45.036 um wide, stopped at port
placement. With one pin to every fourth track of M3, M5 and M7 and the supply
straps' tracks left out, the south edge of the spine had 708 places for the
736 ports.

Fix
---

The spine is 48.6 um (900 sites) wide. The rule per layer stays at every
fourth track, which gives 16.1 pins per micron of edge before the straps.

Figures
-------

===================  ===========  ===========
Figure               Before       After
===================  ===========  ===========
spine width          45.036 um    48.6 um
places on the edge   708          760
ports                736          736
spare places         none         3%
===================  ===========  ===========
