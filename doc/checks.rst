Own checks
==========

Bunchberry-RDO is signed off one level at a time, so the targets that span
both levels, and a few that sign-off does not measure, are held by short
scripts of our own. Each prints its figures as ``FIGURE name value`` lines,
ends with ``CHECK PASS`` or ``CHECK FAIL`` and exits non-zero on a failure. A
check that cannot run fails, whether an input or a report section is missing,
a line cannot be read, or the tool crashes or runs out of time. The tool
behind each script is named in ``tools/checks.mk``, and every output goes
under ``build/checks/``.

=========================  ==============================  ========================================================
Target                     Script                          Judges
=========================  ==============================  ========================================================
``check-flat-ss``          ``scripts/flat_timing.tcl``     slack, slack by class, skew, insertion and slice budget,
                                                           flat, in mode ``func`` at SS
``check-flat-ff``          ``scripts/flat_timing.tcl``     the same at FF
``check-flat-ss-shift``    ``scripts/flat_timing.tcl``     the same in mode ``shift`` at SS
``check-flat-ff-shift``    ``scripts/flat_timing.tcl``     the same in mode ``shift`` at FF
``check-flat``             the four above
``check-scan``             ``scripts/scan_shift.py``       every chain shifts a pattern in its own length
``check-reset-x``          ``scripts/reset_xcheck.py``     no control output is unknown after reset
``check-layout``           ``scripts/layout_targets.py``   outline, utilization, channels, SLVT, hold buffers, M6,
                                                           spare islands
``check-pins``             ``scripts/pin_order.py``        the top's pins against release 1.2's list
``check-ir``               ``scripts/ir_sum.py``           the IR drop of both levels added on each rail
``own-checks``             all of the above
``check-bad-inputs``       each script once                a bad input, which each must fail
``check-spares-bad``       ``scripts/layout_targets.py``   a placed slice with an island missing, and one with a
                                                           spare input open
``check-pins-bad``         ``scripts/pin_order.py``        a placed top with two pins swapped
=========================  ==============================  ========================================================

The checks read the routed levels as sign-off exports them
(``build/signoff/NAME/layout/final.v`` and ``parasitics/CORNER.spef``) and
the routed DEFs that the sign-off configurations name. ``CHECK_STAGE=placed``
takes the placed DEFs and netlists instead. Run ``make -k own-checks`` to see
every verdict in one go.

Limits
------

==================================================  ===================================
Figure                                              Limit
==================================================  ===================================
setup and hold slack, flat, both modes, SS and FF   0 ps or more
setup and hold slack of each class of path          0 ps or more, over one endpoint at least
clock skew over every ``clk`` sink, SS and FF       100 ps at most
clock insertion from the ``clk`` port               595 ps at most
slice insertion, spread and pin changes             ``flow/budgets/rate_slice_CORNER.budget``
scan chain length                                   as the slice's chain report, and all
                                                    scan flops of a level in its own chains
unknown control outputs after reset                 none
slice aspect (height over width)                    1.5, within 1%
routed slice utilization                            53%, within one point
channel between north and south slices              12 um at most
SLVT share of cells, each level                     28% at most
hold-buffer area over cell area, each level         10% at most
M6 metal in the bands                               none
slice and top IR drop added, each rail              3% at most
==================================================  ===================================

Flat timing
-----------

Both netlists are read and the top is linked flat, so that each slice
instance times through the slice's own cells. The top's SPEF is read as it
is, and the slice's once for each of ``u_slice_nw``, ``u_slice_sw``,
``u_slice_ne`` and ``u_slice_se`` under that path. One corner is loaded in
each session, with the top's constraints in one mode and the clocks
propagated. A loaded driver without parasitics, or one with parasitics in
part, fails the run. Tie cells and drivers with no load are let through.

Each run takes one mode of the top's constraints, ``func`` or ``shift``, from
``SDC_MODE``, as sign-off passes it, and fails without one. In ``shift`` both
clocks run at 100 MHz and ``scan_en`` is held high. The scan flop's Liberty
gives D and ``SI`` each a setup and a hold check without a condition, beside
the conditioned ones, so paths into D pins stay timed in ``shift`` and paths
into ``SI`` pins in ``func``, which only adds pessimism.

Setup and hold are also reported by class of path. Registers are what the
timer counts as registers, the memories included, and a register lies in the
top or in a slice by its instance path.

==================  ================================================================
Class               Paths
==================  ================================================================
``top_ports``       from the top's inputs, clocks aside, to top registers
``spine_to_slice``  from top registers to slice registers
``slice_to_spine``  from slice registers to top registers
``sram_inputs``     from anywhere to a memory input other than its clock, at either
                    level
``scan_shift``      in ``shift`` only, to every ``SI`` pin of both levels and to the
                    ``scan_out`` ports
==================  ================================================================

Classes may share endpoints, and paths that stay inside one level belong to
none, so the slack over all paths is still the one given above. For each class
the run prints the number of endpoints, the worst slack and the start and end
of the worst path, writes them to ``hold_classes.tsv`` and
``setup_classes.tsv``, and writes the worst path of each class in full to
``hold_CLASS.rpt`` and ``setup_CLASS.rpt``. A class that matches no endpoint
fails the run, and so does a class with negative slack.

Clock sinks are every register clock pin and every memory clock pin on
``clk``, at both levels. Insertion is the latest arrival at any of them. Skew
is the latest minus the earliest arrival over all sinks, taken once on late
and once on early arrivals, and the larger counts. The spread across the
derates, latest late against earliest early, is reported as
``clock_skew_with_derates_ps`` and not judged, because it holds the 5%
derates on the whole insertion without CRPR. The spine's sinks are reported
against the mean of the slices' sinks.

The slice budget is a small file for each corner, written by
``flow/slice/budget.tcl`` (see "Slice budget"). ``clock_slew``,
``input_slew`` and ``output_load`` give the conditions under which the budget
holds, and flat timing fails a slice whose ``clk`` slew, input slews (of pins
that have an arrival and fall in no ``ignore`` pattern) or output net loads
lie outside them. ``insertion`` gives the window for the mean arrival at the
slice's sinks, counted from its ``clk`` pin, and ``spread`` the most that
those sinks may differ. Each ``input`` or ``output`` line gives a group of
slice pins and the earliest and latest change allowed there, counted from the
slice's mean register clock arrival, late arrivals against the late mean and
early against the early. ``ignore`` names the pins that no group judges.
Every other slice pin must fall in a group. A pin that the slice leaves unread
has no arrival, and is counted in ``..._untimed_pins``.

The budget was measured in ``func``. An input window ends where setup at the
mission period ends, and in ``shift`` the top gives the ``scan_in`` ports
5000 ps, so in ``shift`` the latest side of every input window is reported and
not judged. Setup across the boundary is timed flat there, at the shift
period. The clock figures, the pin conditions, the earliest side of every
window and both sides of the output windows are judged in both modes. The
budget was measured with ``scan_en`` free, so its earliest sides cover the
``SI`` paths that ``shift`` selects.

``FLAT_PARASITICS=estimate`` serves until both levels are routed. The wires of
each level are then estimated from its DEF and written as SPEF, with a netlist
written from the same DEF so that the two agree. The DEF is the placement by
default, and ``FLAT_SLICE_STAGE`` and ``FLAT_TOP_STAGE`` name a later stage
(``4_cts``, say). ``FLAT_TREE=1`` tells the constraints that the trees are
built, so that port delays count from the mean clock arrival. The run prints
``FIGURE parasitics estimate`` and a note that every figure is an estimate.
Without that setting the extracted SPEF is required, and a missing one fails.
Memory timing rests on the kit's single typical view under a 10% derate, so
paths through the memories are estimates at both corners.

Left out: the skew and insertion of ``pclk``, the top's port budgets and the
slice's timing views, all of which sign-off judges.

Scan shift
----------

The script writes a testbench into ``build/checks/scan/LEVEL/`` around the
stitched netlist and simulates it in four states from an unknown start, with
the kit's cell models and our memory models in ``rtl/macros/``. The kit
models RVT cells only, so each LVT and SLVT cell in use gets a wrapper around
its RVT twin. ``scan_en`` is held high and every other input low, resets
inactive, and ``clk`` and ``pclk`` run together at 100 MHz. Each chain gets
its own pseudo-random stream on ``scan_in``, and ``scan_out`` is sampled on
every falling edge.

The first known bit at ``scan_out`` comes after as many shifts as the chain
holds, and from then on ``scan_out`` must repeat ``scan_in`` of that many
shifts before, for at least 64 bits. SDFH has only QN, so every flop inverts,
and stitching ends each odd chain in an inverter. A chain that comes out
inverted fails. The slice's chain lengths must equal its chain report, and the
chains of a level must hold every one of its scan flops. At the top, chains 4
to 35 run through the slices, and chains ``4 + 8s`` to ``11 + 8s`` must match
the slice's chains 0 to 7.

Left out: capture, timing (the models run with their specify blocks off) and
scan enable's own tree.

Reset values
------------

Both resets are asserted at time 0 with the clocks running at their mission
rates, held for 100 ns (ten ``pclk`` cycles), and released, ``presetn`` on a
falling ``pclk`` edge and ``rst_n`` on a falling ``clk`` edge after it. Every
other input is held at a legal idle value: no valid words, ``rate_ready``
high, APB idle and ``scan_en`` low. From 50 ns on, through the rest of reset
and 200 ``clk`` cycles after release, none of these outputs may be unknown on
any falling ``clk`` edge:

=====================  ====================================================
Level                  Outputs
=====================  ====================================================
``rate_est``           ``lvl_ready``, ``rate_valid``, ``apb_pready``,
                       ``apb_pslverr``
each slice instance    ``lvl_ready``, ``blk_valid``, ``idle``
=====================  ====================================================

The RTL runs as ``designs/rate_est.json`` lists it, and the netlists are the
synthesized ones of both levels. ``..._known_from_ps`` gives the time from
which each output stayed known.

Left out: each reset alone and resets in mid-traffic, which the testbench
covers, and the placed netlists.

Layout targets
--------------

The script reads a level's DEF with the kit's LEFs (and the slice's abstract
at the top). Utilization is cells, taps and memories over the core, the core
being the box of the rows and macros. At the top the slices count as macros.
The 53% target binds the routed slice, and at placement it is only reported.
Channels are the gaps between the north and south slice on each side of the
spine. The SLVT share counts cells, taps and fill left out.

Hold buffers are the cells named ``holdN``, as timing repair names them, and
every HB delay cell. A chain of them is classed by what it feeds at its far
end, or by what drives it:

==================  ==========================================================
Class               Chain
==================  ==========================================================
``scan_shift``      ends on a scan flop's ``SI``
``sram_inputs``     ends on a memory pin
``slice_boundary``  at the slice, starts or ends at a port. At the top, starts
                    or ends at a slice pin
``top_ports``       starts or ends at a top port
``other``           between registers
==================  ==========================================================

The M6 bands are three horizontal bands, each H/9 tall and centred at H/6,
H/2 and 5H/6 of the slice. At the top they lie at the same heights in each
slice row, across the whole die. No M6 shape of either level may reach into
a band: signal wires and their vias and patches, supply wires and vias, pins,
fill, and memory metal from its LEF. At the top, ``--slice-def`` brings the
slice's own M6 shapes into each placed copy. The slice's abstract closes its
whole area as an obstruction, which is no metal and is not counted.

Each level is also held to its spare islands. The script computes the grid
again from the DEF and the level's settings (``--settings``), the same rule as
the floorplan scripts but written apart from them, and takes the islands from
the instance names. It fails unless every grid point has exactly one island
within the settings' reach, each island holds the plan's 17 cells in two
abutting fixed rows clear of memory keep-outs, every spare gate input is on
its island's tie net and driven by that island's TIELO, every spare output is
open, and every spare flop has D on the tie net, SE on ``scan_en``, CLK on the
clock (through the tree once it is built) and its SI and QN in a chain. In the
slice each lane region must hold at least three islands and the outer column
of the east field at least one, and in the top no island may stand in the
port registers' rows. Spare HB1xp67 cells count as cells, not as hold buffers.
"Beside the port registers" is judged by the column, not by a distance.

``scripts/pin_order.py`` compares the top's pins, in DEF order, with
``flow/top/pin_order.tsv``, the list that it wrote from release 1.2's routed
top (``make pin-order-list``, never run by CI). A pin that is missing, extra,
moved, on another layer, of another shape or out of order fails. Placement
takes the top's pins from the same list, so the check shows that nothing
moved them afterwards.

The placed-slice floorplan check in CI (``scripts/check_floorplan.py``) holds
the placed slice to its floorplan and scan targets. This check takes the same
ideas to the routed slice and to the top.

IR drop
-------

The script reads ``build/signoff/NAME/report.json`` of both levels, takes the
``ir`` check's item for each rail (``VDD`` and ``VSS``) and its percentage, and
adds the two levels. If a level's report names no item for a rail, its check's
``ir_drop_pct``, the worst rail, stands in, which can only overstate the sum.
A report without the ``ir`` check, or with the check left out, fails. The
items are read as sign-off's report format gives items in general, a name and
a text with the figure, since no routed level has an IR report yet.

Left out: current density, and any rail other than ``VDD`` and ``VSS``.

Bad inputs
----------

``make check-bad-inputs`` runs each script once on an input that must fail,
and fails if any of them passes.

=============  ======================================================================
Check          Bad input
=============  ======================================================================
flat timing    extracted parasitics requested, with no SPEF
flat classes   ``tests/cases/checks/flat_small``: a small top with four one-flop
               slices and no memory, in ``shift`` at FF, which must fail on its
               empty ``sram_inputs`` class
scan shift     ``tests/cases/checks/scan_broken.v``: chain 5 cut, chain 6 inverted
reset values   the slice RTL with ``idle`` left out of reset, made in ``build/checks/bad``
layout         ``tests/cases/checks/layout_bad_slice.def``: M6 in all three bands,
               40% SLVT, hold buffers over 10%
IR drop        ``tests/cases/checks/ir_over``: 3.1% on ``VDD``
=============  ======================================================================

``tests/cases/checks/ir_within`` is the passing counterpart of the IR case.

``make check-spares-bad`` and ``make check-pins-bad`` make their bad inputs
from a placed level at run time, which CI passes from its own build: the
slice without island s05, the slice with input B of s05's XOR2x1 open, and
the top with the places of ``apb_paddr[0]`` and ``apb_paddr[1]`` swapped.
Each must fail with its own FAIL line, and the open input with that line
alone.
