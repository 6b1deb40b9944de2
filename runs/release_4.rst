Release run 4, release 1.1
==========================

Run release-4 is ``make release`` on a clean checkout of commit 0781837, with
an empty ``build/`` and the four threads that ``make`` pins for synthesis and
layout. Its constraints and design descriptions give ``clk`` a period of
800 ps (1.25 GHz). The run took 4,894 s (82 minutes) and every step passed.
Release-6 repeated it on a later commit, and release-7 built the top with its
APB input buffers held at their pins, as below. Release 1.1 is release-7.
Release 1.0 (release-3, 841.75 ps) stays buildable from commit 735d992.

Both levels came out with the layouts of rate_slice-route8 and
rate_est-route14, whose routed pictures are the same byte for byte. Nothing
in the flow or the RTL changed after those runs, so the figures below equal
those of rate_slice-signoff10, rate_est-rec and flat-24 to flat-27.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Step
     - Run
     - Verdict
   * - slice sign-off
     - release-4
     - SIGNOFF PASS under ``--release``, 28 checks passed
   * - top sign-off
     - release-4
     - SIGNOFF PASS under ``--release``, 29 checks passed, most of the time
       in DRC (about an hour) and mutants
   * - flat timing
     - release-4
     - CHECK PASS in ``func`` and ``shift`` at SS and FF
   * - scan shift, reset, layout, IR sum
     - release-4
     - CHECK PASS for each of the seven checks
   * - hand-off views
     - release-4
     - every view of both levels in ``build/handoff`` at 800 ps, with the
       slice budget and the flat reports

The lock check was not applicable in the clean checkout, and ``signoff
lock`` passed in the working tree at that commit.

Repeat run
----------

Run release-5 made ``make release`` again in an empty ``build/`` on commit
ce8aa63, whose flow, constraints and RTL are those of 0781837 (only records
and documents changed in between). It took 79 minutes and 44 seconds. The
lock check was applicable there and passed, so the slice counted 29 checks
and the top 30. Every figure equalled release-4's, and its build is the one
that the comparison of the views (viewcmp-4) read.

.. code-block:: text

    SIGNOFF PASS rate_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=23847 power_mw=91.842 period_ns=0.8 setup_slack_ns=0.045447 hold_slack_ns=0.015109
    SIGNOFF PASS rate_est: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_rate_latency_cycles=15 synth_cells=34152 power_mw=393.12 period_ns=0.8 setup_slack_ns=0.031131 hold_slack_ns=0.009697
    PASS  mutants      2 of 2 items passed, 3394 s
    PASS  drc          3 of 3 items passed, 3670 s
    FIGURE sum_VDD_drop_pct 2.107
    FIGURE sum_VSS_drop_pct 2.200

Release run 6
-------------

Commit 7922e13 then scaled the clock tree paths of the top's timing views by
the constraints' derates (record "Hand-off views of the top", section
Derates in the tree paths), which changes the hand-off views and nothing
else. Run release-6 was ``make release`` on a clean checkout of that commit,
at four threads, and took 80 minutes and 41 seconds. Both levels passed
(slice 28 checks, top 29, with the lock check not applicable in the clean
checkout), every own check passed, and every figure equalled release-4's.
The views in its hand-off folder carry the scaled tree paths, with the
library comment that says so. Release 1.1 is commit 7922e13, built by this
run, until release-7 below.

Figures of release-6
--------------------

=========================================  ================  ================
Figure                                     Slice             Top
=========================================  ================  ================
setup at SS, ``func``                      +45.4 ps          +31.1 ps
hold at FF                                 +15.1 ps          +9.7 ps
power at TT, workload run (estimate)       91.84 mW          393.12 mW
IR drop, VDD and VSS (estimate)            1.11%, 1.24%      1.00%, 0.96%
cells after synthesis                      23,847            34,152
slice utilization                          53.11%
SLVT share of cells                        3.35%             7.41%
HB cells, share of cell area               2.46%             3.97%
mutants caught, all and control            30 of 30, 17/20   26 of 30, 19/20
=========================================  ================  ================

Flat timing over both levels gave +39.5 ps of setup at SS and +9.7 ps of hold
at FF in ``func`` (+20.0 ps at the stream ports), a skew of 31.6 ps at SS and
24.6 ps at FF and an insertion of 487.0 ps at SS. The summed IR drop is 2.11%
on VDD and 2.20% on VSS against 3%. The scan check flushed all 36 chains of
the top and the 8 of the slice, and the four-state reset check found no
unknown control output after reset on the RTL or the netlist.

The four survivors of the top's draw over all modules are those of release
1.0 (the ``held`` flag's pin and skid terms, ``ingress_empty`` held high, and
two redundant terms of a lane). IR drop and power rest on the memories'
typical-only views and are estimates.

Not checked
-----------

- DRC ran on a sample of windows, 215 of the top's 1,073 and 44 of the
  slice's 216, and 421,736 markers of the top in 15 rules that stock blocks
  also break were not judged.
- The run does not compare the top's timing views with flat timing. That is
  ``make compare-views`` (viewcmp-4 and viewcmp-5, in the record of the top's
  views).

Release run 7
-------------

Commit b136db5 holds each APB input's first buffer at its pin in the top's
placement, so that the top's timing views no longer lump the input's wire
into the pin (record "Hand-off views of the top", section APB inputs at their
pins). This changes the top's layout (rate_est-route15) and nothing in the
slice or the RTL. Run release-7 was ``make release`` on a clean checkout of
b136db5, at four threads, and took 74 minutes and 45 seconds. Both levels
passed (slice 28 checks, top 29, with the lock check not applicable in the
clean checkout), and all 11 own checks passed. The DEFs of both levels are
byte-identical to those of the working build that viewcmp-6 read, and the
slice's to release-6's. Release 1.1 is commit b136db5, built by this run.

.. code-block:: text

    SIGNOFF PASS rate_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=23847 ... power_mw=91.842 period_ns=0.8 setup_slack_ns=0.045447 hold_slack_ns=0.015109
    SIGNOFF PASS rate_est: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: ... bench_rate_latency_cycles=15 synth_cells=34152 ... power_mw=393.33 period_ns=0.8 setup_slack_ns=0.044462 hold_slack_ns=0.00923
    PASS  mutants      2 of 2 items passed, 3172 s
    PASS  drc          3 of 3 items passed, 3381 s
    FIGURE sum_VDD_drop_pct 2.112
    FIGURE sum_VSS_drop_pct 2.186

The slice's figures are those of release-6. The top's against release-6:

=========================================  ================  ================
Figure                                     Release-6         Release-7
=========================================  ================  ================
setup at SS, ``func``, sign-off            +31.1 ps          +44.5 ps
hold at FF, sign-off                       +9.7 ps           +9.2 ps
flat setup at SS, ``func``                 +39.5 ps          +43.9 ps
flat hold at FF, stream ports              +20.0 ps          +12.6 ps
flat hold at FF, scan shift                +9.7 ps           +9.2 ps
flat insertion at SS                       487.0 ps          484.9 ps
flat skew at SS and FF                     31.6, 24.6 ps     30.7, 23.5 ps
power at TT, workload run (estimate)       393.12 mW         393.33 mW
IR drop, VDD and VSS (estimate)            1.00%, 0.96%      1.00%, 0.95%
IR sums, VDD and VSS (estimate)            2.11%, 2.20%      2.11%, 2.19%
SLVT share of cells                        7.41%             8.12%
HB cells, share of cell area               3.97%             3.45%
mutants caught, all and control            26 of 30, 19/20   26 of 30, 19/20
=========================================  ================  ================

The HB cells of release-7 fall in the layout check's classes as memories 44,
slice boundary 1,655, top ports 566, scan shift 704, registers inside the top
421, and 5 kit delay cells that repair used as buffers.

The clock tree and hold repair were built again on the new placement, so
the margins moved by a few picoseconds either way. Hold repair pads an
endpoint only below its margin (10 ps at routing, 6 ps in the post-route
ECO), and the least slack of each class is what the placement leaves above
that. The stream ports keep +12.6 ps against +10.6 ps in release 1.0. The
scan shift class fell to +9.2 ps, 0.3 ps under release 1.0's +9.5 ps (flat-19):
its worst step now runs from ``u_egress.main_q[11]`` to ``main_q[12]``, two
egress registers side by side at the rate pins, with no cell between them,
whose capture clock arrives 4.8 ps after the launch clock once the common
path's credit is taken, and the repair left
it because it meets the margins by the flow's extraction (+9.6 ps).

Not checked
-----------

- DRC ran on a sample of windows, 215 of the top's 1,073 and 44 of the
  slice's 216, and 425,793 markers of the top in 15 rules that stock blocks
  also break were not judged.
- ``make compare-views`` is not part of the release run. It ran on this
  build afterwards (viewcmp-7) and passed in all six runs.
