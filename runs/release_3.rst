Release run 3, release 1.0
==========================

Run release-3 is ``make release`` on a clean checkout of commit 735d992, with
an empty ``build/`` and ``LAYOUT_THREADS=8 SYNTH_THREADS=8``. It is ``make
signoff`` with the sign-off command's release bars (``--release``) at both
levels, under which no item may stay open and the figures are compared with
``runs/signoff.csv`` instead of being recorded. It started at 00:39 and ended
after 3 hours, 21 minutes and 36 seconds, and every step passed. This run is
release 1.0.

Two changes came since release-2. The top-level testbench's ``core_reset`` and
``apb_reset`` runs now power up from random values (record "Mutants of the
whole design"), and ``make release`` runs the command with ``--release`` and
without ``--record``. Neither touches the RTL or the flow, and both levels came
out with the same DEF as in release-2 (rate_slice-route6 and
rate_est-route12). The ECO stage of each level again found nothing to repair.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Step
     - Run
     - Verdict
   * - slice sign-off
     - rate_slice-signoff9
     - SIGNOFF PASS under ``--release``, 28 checks passed, 38 minutes at
       ``-j 4``
   * - top sign-off
     - rate_est-signoff4
     - SIGNOFF PASS under ``--release``, 29 checks passed, 2 hours and 34
       minutes at ``-j 4``, most of it in DRC (9,239 s) and mutants (6,772 s)
   * - flat timing
     - flat-16 to flat-19
     - CHECK PASS in ``func`` and ``shift`` at SS and FF
   * - scan shift, reset, layout, IR sum
     - release-3
     - CHECK PASS for each of the seven checks
   * - hand-off views
     - release-3
     - every view of both levels in ``build/handoff``, with the flat reports

.. code-block:: text

    SIGNOFF PASS rate_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: power_mw=88.549 setup_slack_ns=0.088735 hold_slack_ns=0.0115
    SIGNOFF PASS rate_est: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: power_mw=379.06 setup_slack_ns=0.037624 hold_slack_ns=0.008703
    PASS  mutants      2 of 2 items passed, 6772 s
    PASS  drc          3 of 3 items passed, 9239 s
    PASS  record       17 of 17 items passed, 0 s
    sum_VDD_drop_pct 2.120, sum_VSS_drop_pct 2.383 (own IR sum check)

The top's mutant draw over all modules caught 26 of 30 (86.7%, bar 85%), and
the draw in control logic 19 of 20. The slice's caught 30 of 30 and 17 of 20.
All figures equal those of release-2: setup +88.7 ps and hold +11.5 ps in the
slice, setup +37.6 ps and hold +8.7 ps at the top, a clock skew of 25.3 ps
and a port skew of 12.1 ps at the top, and in flat timing a setup slack of
+18.0 ps at SS, hold +9.5 ps at FF (+10.6 ps at the stream ports), a skew of
35.6 ps at SS and 26.8 ps at FF and an insertion of 486.2 ps at SS. IR drop and
power rest on the memories' typical-only views and are estimates.

The lock check was not applicable in the clean checkout, as the verdict lines
show, and ``signoff lock`` passed in the working tree at that commit.
