Release run 2
=============

Run release-2 is ``make signoff`` on a clean checkout of commit dde3c54, with an
empty ``build/`` and ``LAYOUT_THREADS=8 SYNTH_THREADS=8``. It is the first whole
run on the RTL of the second freeze (commit b264a5c), with the post-route ECO
stage, the slice's own testbench and flat timing in both modes. It started at
20:14 and ended after 3 hours and 1 minute, with every step passing or open
as listed below.

The slice came out with the same DEF as rate_slice-route6 and release-1,
because its RTL and flow did not change, and its ECO stage found nothing to
repair (setup +65.4 ps at SS and hold +14.0 ps at FF on the flow's
extraction, against margins of 0 and 8 ps). The top came out with the same
DEF as rate_est-route12, and its ECO stage found nothing to repair either
(+32.1 ps and +9.2 ps against 0 and 6 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Step
     - Run
     - Verdict
   * - slice sign-off
     - rate_slice-signoff8
     - SIGNOFF PASS, 27 checks passed, 30 minutes at ``-j 4``
   * - top sign-off
     - rate_est-signoff3
     - SIGNOFF OPEN, 27 checks passed, mutants open on its pending row, 2 hours
       and 22 minutes at ``-j 4``, most of it in DRC (8,501 s) and mutants
   * - flat timing
     - flat-12 to flat-15
     - CHECK PASS in ``func`` and ``shift`` at SS and FF
   * - scan shift, reset, layout, IR sum
     - release-2
     - CHECK PASS for each of the seven checks

.. code-block:: text

    SIGNOFF PASS rate_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=88.549 setup_slack_ns=0.088735 hold_slack_ns=0.011518
    mutants: 100 % (at least 85), 30 of 30 caught; 85 % (at least 70), 17 of 20 caught
    drop/VDD 1.0984 % (at most 1.5), drop/VSS 1.4129 % (at most 1.5)
    SIGNOFF OPEN rate_est (not signed off): 27 passed; open: mutants
    figures: power_mw=379.06 setup_slack_ns=0.037624 hold_slack_ns=0.008703
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    drop/VDD 1.022 % (at most 1.5), drop/VSS 0.97043 % (at most 1.5)
    sum_VDD_drop_pct 2.120, sum_VSS_drop_pct 2.383 (own IR sum check)

The slice's power rose from 86.4 to 88.5 mW (estimate) and its VSS drop from
1.31% to 1.41%, because the activity now comes from the slice testbench's own
workload run instead of the top-level testbench's. The slice's record no
longer holds a rate latency, which only the top-level testbench measures.

Not run here: the ``--release`` bars of the sign-off command, which the next
release takes, and the hand-off views of the top, which came after commit
dde3c54.
