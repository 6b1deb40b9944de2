Functional ECO, trailing zero levels
====================================

Release 1.2 changes what a block costs: the levels after the last nonzero
one are free, and the block is charged as if its ``eob`` ended there (the
interface specification, "Rate of a block"). Release 1.1 charged a ZERO token
for each trailing zero and then an EOB after a ZERO, which VP9 never codes.
The change lives in stage S of ``rate_lane`` and was made as an ECO on the
routed slice of release 1.1, whose pins, outline, grid, clock tree and top
layout stay as they were signed off.

Sources
-------

The RTL, model, case generator and testbench changes are patches in ``eco/``,
which ``make eco-sources`` applies to a copy under ``build/eco``. The patched
model writes every case again there. Nine released rate files changed
(``fields``: 32 of 288 candidates, ``slice_dear``: the full all-zero block of
each lane, ``slice_scans``: 25 blocks over the four lanes), and nine new cases
cover the examples of the specification, every lane and scan, an end in each
band and at each band edge, a full 32x32 ending in zeros, a zero at position
0, neighbours coded one and two cycles before the end, back-to-back blocks,
mixed candidates, latency and a sustained workload with trailing zeros.

In the RTL, each step that charges MORE keeps the sum before it plus the EOB
cost of its position (``lane_trim``), and a block whose last level is ZERO
leaves with that value. Synthesis of the patched slice gives 24,518 cells
against 23,847, so the plan's estimate is 671 cells and 176 flops (41 to 47 a
lane).

Function checks on the patched copy, each configuration in its own folder:

=========================  ====================  ====================
Check                      ``rate_slice_eco``    ``rate_est_eco``
=========================  ====================  ====================
bench                      10 of 10 runs         12 of 12 runs
coverage, lines            100%                  99.68%
coverage, branches         100%                  99.52%
mutants, all modules       30 of 30              26 of 30
mutants, control logic     17 of 20              19 of 20
lane occupancy             100%                  100%
rate latency                                     15 cycles
=========================  ====================  ====================

The survivors are the same eight as in release 1.1. Every mutant drawn inside
``lane_trim`` (four in the slice's draw, three in the top's) was caught.

The ECO stage
-------------

``make slice-trim`` reads the routed slice of release 1.1 (``6_final.odb``,
which make rebuilds) and writes ``build/rate_slice_eco``. The netlist change is
derived from the patched RTL: ``eco/trim_delta.sv`` wraps ``lane_trim`` with
inverted register inputs (the scan flops have only QN) and the select in
front of each block-rate flop's D pin, synthesis maps it once per lane width,
and ``flow/trim/delta.py`` turns the netlists into cell lists. The stage then:

- adds each lane's cells under the RTL's register names, connects them to the
  start's registers and the cost table's read data, and feeds every start net
  that they read through a buffer of its own at the net's driver,
- starts all of a lane's new cells at the middle of its stage S registers and
  legalises them into the free sites nearby with every start cell locked,
- takes ``scan_en`` for each lane from the nearest start flop's branch through
  one buffer, and splices the new flops into the eight chains in runs of 22,
  so that the chains hold 775 or 776 flops and keep their polarity,
- hangs each lane's flops on a leaf buffer of its own, on the parent net of
  the nearest leaf buffer, and picks its size by the flops' mean arrival at SS
  (BUFx12f for lane 0, BUFx16f for the others, within 0.7 to 2.7 ps of the
  start's mean),
- reroutes the changed nets, repairs on new cells alone with every start cell
  locked and untouchable, fills and extracts.

It takes 30 seconds at four threads and repeats exactly.

Cells: 907 added (762 of the four lanes' logic, 136 tap buffers, four scan
enable buffers, four clock buffers and one slew repair buffer), none removed,
resized or moved. The sign-off's frozen group passes all five items against
the start's DEF. The ECO's own targets, cells added within twice the estimate
(907 against 1,342) and no start cell moved, were held in this record alone,
because the ECO configuration carried no goal for them.

What went wrong on the way
--------------------------

The first runs of the stage showed five faults, each fixed before the next:

- The new flops' scan enable pins hung on the ``scan_en`` port's own net,
  which feeds only the top of its buffer tree. Its slew ran every scan flop of
  the slice 1,021 ps short of setup in the flow's timing. Each lane now takes a
  leaf branch through a buffer.
- New cells started at the mean place of what they connect to, which spread
  lane 2's flops over 93 um between its cost table and stage S. Their clock
  arrived 27 ps after the slice's mean and the spread grew from 13.0 to 48.9
  ps. All of a lane's cells now start beside stage S.
- Repair moved 16 to 20 start cells by up to 2.4 um while they
  were unlocked, although no start cell was resized. Start cells now stay
  locked through repair as well as legalisation.
- The first synthesis of the lane logic met 800 ps only with the inputs at
  150 ps, and its ripple adder missed by 259 ps behind real scan flops. Its
  constraints now give the inputs 300 ps, and tap buffers keep the new wires
  off the start's own paths, such as the block sum's loop. One round of repair
  then closes setup.
- Sign-off read 330 ps of slew at ``u_lane2.input_word[8]``, over its 320 ps
  limit, where the flow read 317 ps. Its driver, a weak hold cell of the start,
  lost 76 ps of slew to the coupling of new wires beside its net. The first
  repair round now also repairs slews within 12% of their limit (the start
  keeps 43 ps at sign-off), which added one buffer there.

Putting the clock buffers beside the nearest leaf buffer instead, to shorten
the parent nets' new branches, moved the mean arrival 2.0 ps instead of 1.4 ps
and was dropped.

Figures
-------

Release 1.1 is the slice of release-7. The ECO slice's figures come from its
sign-off run trim-signoff-1 and its budget run trim-budget-1, and flat timing
from flat-32 to flat-35. Power and IR drop rest on the memories' typical-only
views and are estimates.

=====================================  ==============  ==============
Figure                                 Release 1.1     ECO slice
=====================================  ==============  ==============
setup at SS, sign-off                  +45.4 ps        +23.7 ps
hold at FF, sign-off                   +15.1 ps        +14.9 ps
mean flop clock arrival at SS, flow    259.6 ps        260.9 ps
spread of flop arrivals at SS, flow    13.0 ps         15.9 ps
insertion at SS, budget                262 to 267 ps   263 to 269 ps
spread of late arrivals at SS, budget  14.3 ps         17.1 ps
earliest output change at FF, budget   54 ps           56 ps
least output room, flat, SS and FF     0.7, 0.1 ps     0.7, 0.7 ps
hold buffers, share of cell area       2.46%           2.39%
utilization                            53.11%          53.74%
cells placed                           27,342          28,249
SLVT share                             3.35%           3.34%
static IR drop, worse rail             1.24%           1.24%
power at 800 ps                        91.84 mW        92.44 mW
=====================================  ==============  ==============

The slice's worst setup path is now the new logic itself, the block sum into
the kept value of lane 3 (+23.4 ps in flat timing at SS), where release 1.1's
worst was +45.4 ps. The earliest output change moved later for every output
group but ``idle``, which is 0.4 ps earlier at FF, so no output left its
window.

Flat timing of both levels with the ECO slices, against the ECO budget, in
both modes at SS and FF (flat-32 to flat-35), passes every check: setup +23.4
ps at SS, skew 30.1 ps at SS and 24.8 ps at FF, insertion 484.9 ps at SS, and
every slice inside the budget, its outputs with 0.7 to 3.9 ps of room on the
early side. By class:

=====================  ==========  ==========  =====================
Hold class at FF       flat-29/31  ECO         Cause of the move
=====================  ==========  ==========  =====================
top ports              +12.6 ps    +8.7 ps     reference register
spine to slice         +78.8 ps    +78.6 ps
slice to spine         +49.3 ps    +50.1 ps
memory inputs          +15.1 ps    +15.0 ps
scan shift             +9.2 ps     +9.2 ps
=====================  ==========  ==========  =====================

The top-port margin moved because the port budgets count from the register
nearest the mean arrival over both levels. The ECO's 704 new flops and the
slice tree's 0.8 ps at FF moved that mean, and the register picked for it has
an early arrival 3.9 ps before the one picked in release 1.1 (243.6 against
247.5 ps at ``lvl_data[240]``). The paths themselves did not change.

Not met or not checked
----------------------

- The router also reworked 140 start nets beside the new cells to clear its
  spacing rules, on top of the 222 start nets that the ECO changed. Sign-off
  counts 1,270 nets rerouted, the new ones included. Holding the other nets
  with a do-not-touch mark did not stop it.
- The slice's mean clock arrival moved 1.3 ps at SS and 0.8 ps at FF, and its
  spread grew 2.9 ps, because the four parent nets gained a branch and were
  rerouted, which shifted the leaves under them by up to 7.7 ps.
- The testbench's weaknesses for the new rule are listed in the testbench
  README of the patched copy: few mutants land in ``lane_trim``, no level
  buffer fills with blocks that end in zeros, and saturation is never reached
  together with trimming.

Release run 8, release 1.2
--------------------------

``make release`` ran on a clean checkout of commit 4d0adc9 with an empty
``build`` at four threads, in 160 minutes. It built and signed off release 1.1
first, then the ECO, its sign-off at both levels, the hand-off views and the
own checks. Its layouts equal the working build's byte for byte (the routed
slice, the ECO slice and the top's DEF), and every figure above is also the
release run's. The verdicts, and the ECO runs' frozen and DRC lines:

.. code-block:: text

    SIGNOFF PASS rate_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rate_est: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rate_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rate_est_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  frozen       5 of 5 items passed, 153 s      (rate_slice_eco)
    PASS  frozen       4 of 4 items passed, 72 s       (rate_est_eco)
    PASS  drc          3 of 3 items passed, 4070 s     (rate_est_eco, 215 of 1,073 windows)

The lock check has nothing to compare in a clean clone, and ``signoff lock``
passes in the working tree. Every own check passed on both releases (46
CHECK PASS lines, none failed), among them the views' comparison of release
1.2 in all six runs (viewcmp-9).
