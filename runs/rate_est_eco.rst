Post-route ECO
==============

Stage
-----

Until now the last repair of each level ran on global routes, and nothing
repaired a routed design. Each level now ends with an ECO stage
(``flow/slice/eco.tcl`` and ``flow/top/eco.tcl``, with the steps they share
in ``flow/common/eco.tcl``). It extracts the routed design with the
platform's RC rules and times it at SS and FF together. Setup must keep
0 ps, and hold 8 ps in the slice and 6 ps in the top, the margins that the
floorplan documents derive. Where a corner misses, or a slew, load or fanout
limit fails, the stage runs the repair for that check alone. It then locks
every cell that the repair left alone, legalizes the rest, takes the wires
off the nets whose pins changed or moved, updates the global routes and
routes those nets in detail. It extracts again and repeats, for up to three
rounds. A design that meets every margin is written out as it was routed,
with the SPEF of its one extraction. A design still short after three rounds
is written out too, with a log line that says so, and sign-off judges it.

The runs below were made at commit 4cfc730 on four threads. The stage took
10 s on the clean slice, and 75 s with the final reports on the top that
needed three rounds. Run again, it gave the same files.

Larger hold margins at the top
------------------------------

Run rate_est-route10 raised the top's hold repair margins from 5 to 10 ps at
the clock tree and from 3 to 8 ps at global routing. The extra hold delay sat
on the port inputs, whose paths also carry the 340 ps input budget, so setup
failed at SS. For this run the top was laid out again from the placement of
rate_est-route9 with those two margins set in a copy of the flow, which was
not committed, and the committed ECO stage was then run on its routed
database (rate_est-eco2). The routed top reproduced the recorded failure
exactly::

    eco before ss setup: worst -56.4 ps, tns -5274.2 ps, 209 endpoints failing
    eco before ff hold: worst 10.3 ps, tns 0.0 ps, 0 endpoints failing

Only setup missed, so only setup was repaired. The repair resized cells,
mostly to a lower threshold voltage, and added two hold buffers where its own
changes had broken hold. It stopped each time while endpoints still failed,
because further steps cost more area than they gained, and the rounds on a
fresh extraction took it the rest of the way::

    eco round 1: 2 cells added, 0 removed, 66 resized, 0 moved; 135 nets rerouted, 131 of them with wires taken off
    eco after round 1 ss setup: worst -4.5 ps, tns -62.5 ps, 22 endpoints failing
    eco round 2: 0 cells added, 0 removed, 20 resized, 0 moved; 40 nets rerouted, 40 of them with wires taken off
    eco after round 2 ss setup: worst -1.5 ps, tns -1.9 ps, 2 endpoints failing
    eco round 3: 0 cells added, 0 removed, 5 resized, 0 moved; 12 nets rerouted, 12 of them with wires taken off
    eco after round 3 ss setup: worst 0.2 ps, tns 0.0 ps, 0 endpoints failing
    eco router check: no violations

Every round's detailed route ended with no violation, and the router found a
way into every pin, so the fallback for a pin without access (the wires of
the nets it names come off and the route runs again) was never used.

An earlier version of the stage ran hold repair in every round. Hold already
met its margin, but the repair still padded endpoints that met it narrowly,
with 175 buffers, and the first round then ended at -7.3 ps instead of
-4.5 ps. The stage now runs each repair only where its own check fails.

Figures
-------

Flow figures are the stage's own timing on extracted wires. Sign-off figures
come from ``signoff run signoff/rate_est.toml --only timing -j 4`` on the ECO's
result, worst over both modes and all three corners, with the slice's views
of rate_slice-route6 and its GDS from rate_slice-eco1. Cells are standard
cells without taps and fill. The committed margins' layout (rate_est-route11)
is given for comparison, with its sign-off figures from the timing run of
rate_est-eco1, which equal those of the whole run rate_est-signoff2.

=============================  ==============  ==============  ==============
Figure                         route10,        route10,        route11,
                               routed          after ECO       committed
=============================  ==============  ==============  ==============
setup WNS at SS, flow          -56.4 ps        +0.2 ps         +44.7 ps
setup TNS at SS, flow          -5,274.2 ps     0.0 ps          0.0 ps
failing setup endpoints, SS    209             0               0
setup WNS at FF, flow          +193.7 ps       +211.5 ps       +233.2 ps
hold at SS, flow               +32.6 ps        +32.6 ps        +26.8 ps
hold at FF, flow               +10.3 ps        +10.3 ps        +6.6 ps
cells                          47,261          47,263          46,426
design area                    94,226 um2      94,226 um2      94,175 um2
setup, sign-off                not run         +8.6 ps         +51.3 ps
hold, sign-off                 not run         +6.3 ps         +4.1 ps
=============================  ==============  ==============  ==============

The larger margins' layout keeps its extra hold after the ECO, 10.3 ps at FF
in the flow against 6.6 ps with the committed margins, and it now meets
setup. Its setup margin is thin in the flow, 0.2 ps, and sign-off reads
8.6 ps, so the flow's extraction is the more cautious of the two here. Sign-off
reads its hold at FF as +6.3 ps, 2.2 ps more than the committed layout's.
The committed margins stay as they are. This run shows the stage at work and
changes no setting.

Clean slice and top
-------------------

On the routed slice of rate_slice-route6 (rate_slice-eco1) and the routed top
of rate_est-route11 (rate_est-eco1), every margin was met and the stage
changed nothing::

    eco before FF hold: worst 14.0 ps, tns 0.0 ps, 0 endpoints failing
    eco nothing to repair: no cell added or resized, no net rerouted

The slice's DEF, netlist and SPEF are byte for byte those that the former
flow wrote for rate_slice-route6, and the top's DEF is that of its routed
database. The top's former netlist and SPEF were no longer at hand to compare.
Sign-off timing of the slice
gave +88.7 ps of setup and +11.5 ps of hold, the figures of
rate_slice-signoff7, and for the top +51.3 ps and +4.1 ps, those of
rate_est-signoff2. All eight checks of the timing group passed in each of the
three sign-off runs::

    figures: period_ns=0.84175 setup_slack_ns=0.051288 hold_slack_ns=0.004102 timed_endpoints=28374
    figures: period_ns=0.84175 setup_slack_ns=0.008603 hold_slack_ns=0.006304 timed_endpoints=28374

The first line is the clean top, the second the top of rate_est-eco2. The
slice's run took 14 minutes and each top run about 25.

Not run or not checked
----------------------

- The slice was built again through the new rules from its floorplan, because
  its settings file changed, and came out identical. The top's rules were run
  from the routed database on, not from the floorplan.
- The top runs read the slice's views of rate_slice-route6. The views made
  again afterwards from the ECO's result (``make slice-views``) are the same
  files, abstract and all three Liberty views.
- Only the timing group of sign-off was run, not the whole sign-off. On the
  route10 layout the layout, DRC and LVS checks are open, and so is flat
  timing across both levels.
- A second round run in a fresh session on the saved result of the first
  ended at -0.1 ps, not at the -1.5 ps that the same round gives inside the
  stage. The stage repeats exactly, but a round's result depends on the
  session it runs in.
- The repair of slew, load and fanout limits and the fallback for a pin without
  access never ran, since no run needed them. The check that stops the stage
  on router violations was seen to fail once, on a routed slice with one cell
  moved off its wires.
