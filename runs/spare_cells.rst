Full-layer revision with spare cells
====================================

Release 2.0 lays both levels out again on every layer at 800 ps. Release 1.2
had changed the slice's function by a placement ECO, because the slice had no
spare cells, and that ECO added 907 cells, reworked 140 untouched nets and
took the slice's setup margin from +45.4 to +23.7 ps. Release 2.0 folds the
trailing-zero rule into the sources, lays the slice and the top out again with
the release 1.1 scripts, and puts islands of spare cells into both levels, so
that the next small change can be made in metal alone.

Sources
-------

``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` are release 1.2's patched
copy, file for file, as its ``make eco-sources`` wrote it. The one change on
top is the default of ``LEVEL_FIFO_DEPTH`` in ``rtl/rate_slice.sv`` (below).
The benches still open their case folders under ``build/eco/tests/cases``, as
release 1.2's copy had them, so ``make bench-cases`` copies ``tests/cases``
there ahead of every run of theirs. ``eco/``, the ECO stage and both ECO
configurations left main, and release 1.2 still builds from commit 4d0adc9.

Level FIFO depth (rev2-depth)
-----------------------------

The slice outline stays at 20,793 um2 of core. The folded lane logic and the
16 islands (33.6 um2) had to fit under the floorplan check's 53.0% on the
placed slice, with the routed slice as near 53% as the depth allows. Each
depth below was synthesized and laid out with the islands by the same scripts,
at four threads; the placed figure is the floorplan check's, the routed one
the layout check's.

=====  ============  ==========  ==========
Depth  Synthesized   Placed      Routed
=====  ============  ==========  ==========
96     24,518        53.20%
94     24,087        53.09%
93     23,974        52.93%      53.56%
92     23,776        52.78%      53.42%
91     23,996        52.90%
90     23,564        52.58%      53.25%
89     23,552        52.51%      53.19%
88     23,522        52.57%      53.32%
87     23,356        52.22%      52.89%
86     23,303        52.16%      52.88%
84     22,984        52.15%
=====  ============  ==========  ==========

The placed slice passes the 53.0% bound up to a depth of 93, and the routed
slice comes nearest 53% at 87 and 86 (0.11 and 0.12 point under), so the
depth is 87. The plan expected 84 to 88 from a placed release 1.1 slice at
52.9% and 0.75 point of new cells at 96. The placed release 1.1 slice in fact
stood at 52.49%, and 96 placed at 53.20%. Synthesis does not shrink steadily
with the depth, because the FIFOs' pointer and head-select logic changes with
the depth's bits (91 gives more cells than 93). The sustained workload keeps
its lanes busy 100% of the time at 87, as at 96, and latency stays at 15
cycles.

Synthesis gives 23,356 cells at 87 against 24,518 at 96, both without the
spares, which synthesis never sees.

Spare cells
-----------

The islands are those of the plan (section Spare cells) and the floorplan
documents. The slice's 16 go in at the end of the floorplan, the top's 24 in
placement after the pins and port registers. None moved afterwards: the spare
map of each routed level equals the one written when its islands were placed.

=====  ======  ===========================  =======  =====  ======
Level  Region  Islands                      Islands  Cells  Flops
=====  ======  ===========================  =======  =====  ======
slice  lane 0  s08, s09, s12, s13           4        68     8
slice  lane 1  s10, s11, s14, s15           4        68     8
slice  lane 2  s00 to s03                   4        68     8
slice  lane 3  s04 to s07                   4        68     8
top    south   t00 to t07                   8        136    16
top    middle  t08 to t15                   8        136    16
top    north   t16 to t23                   8        136    16
=====  ======  ===========================  =======  =====  ======

The slice's islands stand at x = 28.026 (channel), 80.136 (east field, inner)
and 100.980 um (outer, beside the port registers), their lower rows from
y = 11.880 to 166.860 um, within 0.03 um of their grid points. The top's
stand at x = 129.654 and 153.954 um, from y = 14.850 to 347.490 um; the four
northernmost move 0.5 um sideways off the table store's keep-out. The hand-off
carries both maps (``spare_map.tsv``).

The layout check of each level holds the islands to a grid that it computes
from the DEF and the settings, and checks every spare input on its tie net,
every spare output open and every spare flop clocked and in a chain. On the
routed slice it reads 16 of 16 islands, 432 tied inputs, 224 open outputs and
32 flops clocked and chained, and on the routed top 24, 648, 336 and 48. A
placed slice without island s05 fails it (``FAIL spare island s05 is
missing``), and so does one whose XOR2x1 in s05 has an open input.

Equivalence before the rest (rev2-equiv)
----------------------------------------

The first routed slice with islands went through ``signoff run --only
equiv,rtl,structure`` before anything else relied on those checks::

    PASS  structure    7 of 7 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 24 s
    PASS  rtl          6 of 6 items passed, 66 s

The structure check reported no spare cell, so no ``[[allow]]`` entry was
needed, and the spare flops, whose D is a constant and whose QN only feeds the
next flop's SI, pass equivalence with ``scan_en`` held at 0. The flow's own
equivalence check of the placed slice passed too.

Pins of the top (rev2-pins)
---------------------------

The first top with islands placed its pins as release 1.1's script does,
after a first global placement, and 415 of its 738 pins came out elsewhere
than in release 1.2, 304 of them on another layer. The islands were not the
cause: they go in after the pins. Synthesis of the top reads the slice's slow
timing view, which changed with the 2.0 slice, so the netlist and with it the
first placement changed. ``scripts/pin_order.py`` wrote release 1.2's pins
(from the routed top of its release run) to ``flow/top/pin_order.tsv``, and
the top now places every signal pin from that list. The comparison of the 2.0
top with the list passes on the placed and the routed top (738 pins, none
missing, moved, on another layer or out of order), and fails on a top with two
pins swapped.

Slice
-----

The slice was synthesized, placed, clocked, routed and repaired from the
folded RTL by the release 1.1 scripts (rev2-slice-1), with the islands as the
only change to them. Its flow closed with +24.6 ps of setup at SS and +10.0 ps
of hold at FF on its own extraction, with no router violation, and the
post-route ECO stage found nothing to repair. Sign-off of the whole slice
(rev2-slice-signoff-1, with ``--record``) passed::

    PASS  slack        36 of 36 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 868 s
    figures: ... setup_slack_ns=0.030648 hold_slack_ns=0.01004 ...
    SIGNOFF PASS rate_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The new lane logic is no longer the worst setup path, as it was after release
1.2's ECO, and the 32 spare flops joined the chains, which now hold 745 or 746
flops (scan shift check, both polarities as designed). The slice's tree came
out 12 ps shorter than release 1.1's at SS, at the plan's 250 ps.

Budget
------

The budget was measured again on the sign-off extraction at SS and FF
(rev2-budget-1) and installed in ``flow/budgets``. Insertion is 249 to 255 ps
at SS and 152 to 156 ps at FF, against 263 to 269 and 159 to 163 for release
1.2's ECO slice, and the spread 15.1 and 12.9 ps against 17.1 and 13.8. The
top's slice views carry the new means (250 ps at SS, 153 at FF, 201 at TT
between them), each with the plan's 30 ps window, and the earliest output
change 15 ps under the budget's (101, 71 and 41 ps).

Top
---

The top's RTL did not change. It was laid out again with the 2.0 slice views,
its islands and its pins from the list (rev2-top-2). The trunk, the grid and
the M6 rules are release 1.1's. The top's flow closed at +36.7 ps of setup and
+10.0 ps of hold, and sign-off of the whole top (rev2-top-signoff-1, with
``--record``) passed in 29 checks with +43.6 ps of setup at SS and +8.8 ps of
hold at FF, on a stream input port (``lvl_data[200]`` to its pin register)::

    PASS  slack        42 of 42 items passed, 528 s
    PASS  mutants      2 of 2 items passed, 3275 s
    PASS  drc          3 of 3 items passed, 3663 s
    SIGNOFF PASS rate_est: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The trunk aligns the spine's roots to the slices only by adding delay. With the
slice's tree 12 ps shorter at SS and 6 ps shorter at FF, the spine's registers
now stand 14.1 ps after the slices' mean at SS (release 1.2: 6.1 ps) and within
1 ps at FF, so the spread over both levels grew at SS and stayed about the same
at FF.

Flat timing
-----------

Flat timing ran on both sign-off extractions in ``func`` and ``shift`` at SS
and FF, by class and against the new budget (flat-36 to flat-39). All four
pass. Hold at FF by class, against release 1.2's flat-33 and flat-35:

==================  =============  =============
Class               Release 1.2    Release 2.0
==================  =============  =============
top ports           +8.7 ps        +8.0 ps
spine to slice      +78.6 ps       +78.3 ps
slice to spine      +50.1 ps       +54.2 ps
memory inputs       +15.0 ps       +17.1 ps
scan shift          +9.2 ps        +9.7 ps
==================  =============  =============

The worst is still a stream port, where the port budget counts from the
register nearest the mean arrival over both levels, and that register now
arrives a little earlier again. Slice-to-spine hold gained 4 ps, because the
slices' outputs now change later against the spine's registers at FF.

Figures
-------

Release 2.0's figures are those of rev2-slice-signoff-1, rev2-top-signoff-1,
flat-36 to flat-39 and the own checks of checks-rev2-1, on the layouts that
the release run rebuilt byte for byte. IR drop and power rest on the memories'
typical-only views and are estimates.

============================  =====================  =====================
Figure                        Release 1.2            Release 2.0
============================  =====================  =====================
slice setup at SS             +23.7 ps               +30.6 ps
slice hold at FF              +14.9 ps               +10.0 ps
top setup, hold               +44.5, +9.2 ps         +43.6, +8.8 ps
flat setup at SS              +23.4 ps               +30.6 ps
flat hold at FF               +8.7 ps                +8.0 ps
insertion, flat at SS         484.9 ps               478.6 ps
slice insertion at SS         263 to 269 ps          249 to 255 ps
slice spread, SS and FF       17.1, 13.8 ps          15.1, 12.9 ps
skew over both levels         30.1, 24.8 ps          36.9, 28.7 ps
least output room, SS and FF  0.7, 0.7 ps            0.8, 0.3 ps
slice hold buffers            2.39%                  2.76%
top hold buffers              3.45%                  3.41%
slice utilization             53.74%                 52.89%
slice SLVT                    3.34%                  4.08%
top SLVT                      8.12%                  8.65%
IR, slice VDD and VSS         1.11, 1.24%            1.11, 1.24%
IR, top VDD and VSS           1.01, 0.95%            1.09, 1.03%
IR, sums                      2.12, 2.19%            2.20, 2.27%
slice power                   92.4 mW                92.1 mW
top power                     395.9 mW               394.4 mW
slice cells, synthesized      24,518 (patched, 96)   23,356 (87)
slice cells, routed           28,249                 27,158
top cells, synthesized        34,152                 34,440
============================  =====================  =====================

The output room is how much later than the budget's earliest change a
slice's output changes in flat timing, over all four slices. The least is
``lvl_ready`` of the north-east slice at FF, 0.3 ps after the budget's 72 ps.
The top's synthesized count moved because synthesis reads the slice's slow
view, and the view changed with the slice.

What failed on the way
----------------------

- The first top with islands (rev2-top-1) placed its pins after a first
  placement and moved 415 of them (see Pins of the top).
- CI on the 2.0 RTL failed the top's mutant draw at 25 of 30. The gate mutant
  with its reset term inverted survived both seeded random starts once the
  depth changed the state, and nine more runs from random power-ups catch it
  again (record "Mutants of the whole design", top-function-2).
- A first top sign-off run was stopped after its function group showed the
  same draw, and the whole run was made again on the new runs.

What went unchecked
-------------------

- No metal-only change has been made with the spares, so their capacity (two
  flops and a dozen gates an island) and the worked example of the floorplan
  document rest on the plan alone.
- The layout check judges "beside the port registers" by the outer column of
  the east field, not by a measured distance to the registers.
- The top's pins are placed from the same list that the pin check compares
  against, so the check shows that nothing moved them afterwards, and the list
  rests on its generator reading release 1.2's routed top correctly.
- Hold at the stream ports is +8.0 ps in flat timing at FF, the least margin
  of the design, as in release 1.2.
- The spine's registers stand 14.1 ps after the slices at SS, near the plan's
  15 ps allowance, because the trunk can only add delay to the spine's roots.

Release run (release-9)
-----------------------

``make release`` ran on a clean clone of commit 4d0219e with an empty
``build/``, at four threads, in 78 minutes::

    SIGNOFF PASS rate_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rate_est: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock is not applicable in a clone, and ``signoff lock`` passes in the
working tree. All 36 own checks and comparisons passed (flat timing in both
modes at SS and FF, scan shift and four-state reset of both levels, the
layout check of both levels with their spare items, the pin comparison, the
IR sum, and the views' comparison in both modes at SS, TT and FF). The
hand-off holds both levels' GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC by mode and corner, the slice budget, both spare maps and the flat
reports. The routed DEFs of both levels and the slice's spare map are byte
for byte those of the working build, so every figure above is the release's.
