Design review
=============

The plan was reviewed against the requirements alone. Each read was made
apart from the writing of the plan, from the requirements and the plan only,
worked concrete cases through the plan and reported only faults that it could
show with a failing case. The plan was fixed for each, and each fix has the
test or run named below.
Findings 13 to 16 come from a second read of the same kind, and findings 17
to 20 from a read of the stream pin register (commit b264a5c), which changed
the ingress pipeline after RTL freeze. Findings 21 to 24 come from a read of the
plan for the 800 ps speed grade (release 1.1) against the specification's
limits and the run records of release 1.0, and findings 25 to 27 from a read
of release 1.0's hand-off views and README. Findings 28 to 30 come from a
read of the plan for the trailing-zero ECO (release 1.2) against the released
design, the sign-off command's frozen and equivalence checks and the slice
budget. That read also worked the new rate rule through the lane pipeline
(position 0 zero, blocks with no nonzero level, a full block ending in zeros,
an EOB word after zeros, back-to-back blocks) and found it sound. Findings 31
to 36 come from two reads of the plan for the full-layer revision with spare
cells (release 2.0) against the released design's scan, floorplan and pin
scripts, their checks and the sign-off command's settings. Both reads found
the spare flops' clocking sound, because a tie cell's output is a constant to
the timer and leaves no pin unclocked, and found the plan's spare area of
about 34 um2 (0.16% of the slice's core) right. Five of these findings changed
the plan, and finding 36 stands with its reason. Bench runs are named by their
plusargs (``test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 1
     - high
     - With two levels a word, an isolated full 4x4 block's rate left 22 cycles
       after its last word and a full 32x32's about 515, against 18, because
       the lane took one level a cycle from a stream that delivered two.
     - One level a word, block fields in bits 31:16 of the first word, and an
       EOB word when eob is below N, so a stream runs at its lane's rate. The
       latency plan spends 13 cycles.
     - ``test=isolated`` prints ``rate_latency_cycles`` over full-size and
       multi-block candidates on every lane size, held to 18 by a sign-off goal.
   * - 2
     - high
     - ``idle`` from a drained slice stayed high one cycle after ``lane_hold``
       while a lane took a new first word, so expansion wrote a cost table that
       the lane was reading.
     - ``idle`` is the registered hold and drained state together, and
       expansion waits for it. Ingress also closes in the cycle the command is
       taken.
     - The slice's assertion ``table_write_while_busy`` (no cost-table write
       unless every lane is held and drained, from the first reset on) runs
       in every RTL run of both testbenches, and the slice testbench's
       ``tbl_we_only_while_idle`` checks the port rule in its netlist runs
       too. ``test=expansion`` races expansions against the next candidate's
       first word, and ``test=fields`` aims refused expansions at every
       stream's next two words. ``make unit-benches-bad`` shows the assertion
       failing on a write into a busy lane.
   * - 3
     - high
     - A core reset with 16 tags open and a 32x32 block half sent left those
       tags without a rate forever, and a source resuming mid-block had a level
       read as block fields.
     - A core reset ends every candidate without a rate, frees every tag, and
       each stream restarts at a block's first word. Tables count as invalid
       until an expansion.
     - ``test=core_reset``: reset in mid-traffic, then an access in the first
       cycle after it ends.
   * - 4
     - medium
     - Expansion that stopped lanes at block boundaries let a candidate's luma
       use frame A and its chroma frame B.
     - Expansion runs only between candidates. Anything in ingress or any open
       tag after the hold ends the command with PSLVERR, and nothing changes.
     - ``test=expansion``: expansion between candidates changes the costs, and
       in mid-traffic it is refused with every rate still right.
   * - 5
     - medium
     - A 32x32 block of CAT6 levels at 16,450 costs about 869,000 eighths of a
       bit, over a 19-bit block rate, which wrapped.
     - Block rate of 23 bits and candidate rate of 26 bits, both saturating.
     - ``test=maxlevels``: a 32x32 block of the largest levels, then a
       candidate that saturates.
   * - 6
     - medium
     - A column-scan 4x4 block: VP9 takes the above neighbour twice where the
       plan's above-and-left rule gave another context, and top-row and
       left-column positions were wrong too.
     - Neighbour pair by scan type and block edge, as VP9 defines it.
     - ``test=neighbours``: column and row scans, block edges, neighbours coded
       one and two cycles earlier.
   * - 7
     - medium
     - Round-robin egress let one slice's later candidate leave before
       another's that completed earlier, against "completion order".
     - Egress order is free, and {slice, tag} names the candidate.
     - The testbench matches rates by {slice, tag}. ``test=backpressure``
       toggles ``rate_ready``.
   * - 8
     - high
     - The slice budget had no output side, and the top timed slice outputs
       from views that read hold about 23 ps better than flat timing, so about
       580 slice-to-spine endpoints failed hold at FF in the flat run.
     - The budget gives the earliest and latest change of every input and
       output at SS and FF. Views are written one corner a session from an SDC
       without ``set_driving_cell``, and the top repairs slice-output hold.
     - Own flat timing at SS and FF with extracted parasitics. Run flat-3
       meets setup and hold across the boundary (+30.2 ps and +1.5 ps at
       worst) and every window of the slice budget, which is now measured at
       both ends of the pin conditions that the top must give.
   * - 9
     - medium
     - Slice spread 40, spine window 25 and pin mismatch 10 took 75 of the
       100 ps of skew before OCV, and before the two levels' trees drift apart
       at FF.
     - Slice spread 30 with SRAM pins, pins within 10, spine sinks within 15 of
       the slice mean (plan 70). Skew is measured over all sinks of both levels
       at SS and FF.
     - Own flat skew and insertion script at SS and FF (run flat-3): 38.1 and
       19.1 ps of skew over both levels, 496.6 ps of insertion at SS.
   * - 10
     - medium
     - Hold demand at FF (SRAM inputs at 50 ps hold, boundary feeds, ports with
       a minimum delay of 0, scan shift) came to 82 to 116% of the slice's 10%
       allowance and 12 to 14% at the top.
     - HB delay cells allowed for hold repair. Demand is counted by class at
       the first routed pass of each level.
     - Own hold-buffer area script per level, with the count by class in the
       run records of the first routed passes: 2.3% of the slice's cell area
       and 4.7% of the top's. On the final layouts the slice has 2.36% and the
       top 4.3% (5.82% where the script counts every HB cell).
   * - 11
     - medium
     - A slice sized at 53% from the first synthesis reached 57 to 61% once
       scan, the tree and repair were in.
     - Core sized from the expected routed area, corrected by the first routed
       slice before the outline freezes.
     - The floorplan check in CI on the placed slice, and the utilization
       script on the routed slice. The first routed slice read 51.45%, and the
       outline was shrunk from it to 119.556 by 179.28 um, where the routed
       slice reads 53.05% (rate_slice-route6).
   * - 12
     - medium
     - With the M6 bands free across the spine, about 430 of its rows had no
       path from M2 to the M7 grid.
     - Vertical M5 straps in the spine, joined to M6 only outside the bands.
     - Grid and IR checks at the top, and the band check of both levels. All
       pass on the final layouts: the top drops 0.98% on VDD and 0.90% on VSS
       (rate_est-signoff2), 2.04% and 2.21% with the slice's added, against
       3% (estimates on the memories' typical views).
   * - 13
     - high
     - A sender that feeds two lanes in turn stops at lane 0's block boundary
       under ``lane_hold`` while lane 3 waits for level 501 in mid-block. The
       slice never reports ``idle``, the in-flight check never runs, and APB
       and the streams hang until a reset.
     - Ingress closes in the cycle the command is taken, and the wait for
       ``idle`` is bounded at 64 cycles. A slice still busy then ends the
       command with PSLVERR.
     - ``test=expansion``: a sender paused in mid-block gets PSLVERR within the
       bound.
   * - 14
     - high
     - After a reset of ``pclk`` alone during an expansion, the old
       acknowledge completed a new PROB_WRITE that the core never performed,
       so later expansions used a stale probability.
     - The core returns a busy level with its acknowledge. After its reset the
       APB side raises no request until both are low, so the command from
       before the reset finishes first and the new one then runs.
     - ``test=apb_reset``: reset during an expansion and during a write, then a
       write in the first cycle after, read back.
   * - 15
     - medium
     - With eob of 1 on all four lanes a slice finishes two block rates a cycle
       (four with eob of 0), but ``rate_sum`` took one, so lanes ran at half
       speed and the latency limit broke.
     - ``rate_sum`` takes all four lanes' block rates every cycle and adds
       those with equal tags together. The slice's ``blk_ready`` is removed.
     - ``test=eob_one``: blocks of eob 0 and 1 on every lane, with the lanes
       taking a word every cycle.
   * - 16
     - medium
     - An isolated candidate with all-zero chroma sent after its luma put up to
       128 empty blocks on a lane after the last level, so the rate left about
       141 cycles after it, against 18.
     - Every empty block of a candidate is sent, on every lane, before its last
       level. The rate does not depend on block order, because position 0's
       context travels in the stream.
     - Interface specification, section Candidates. ``test=isolated`` includes
       candidates with empty blocks ahead of their last level.
   * - 17
     - high
     - On the new ingress stage the sign-off mutant draw over the whole design
       caught 25 of 30 against a bar of 26. The new survivor drops the pin
       register and skid terms of ``held``, which no port can show, because
       the table unit reads ``ingress_empty`` at least 13 cycles after the
       pins close.
     - None in the design. No input at the top's ports reaches any of the
       five survivors, each explained in the testbench README. The miss stood
       on the list of open items until two runs that power up from random
       values caught a sixth mutant (26 of 30). The unit testbench of finding 19 shows
       the ``held`` fault at the stage's own ports, from a random start of
       the stage, since from a reset the skid terms are covered by the spine
       stage.
     - Sign-off mutants of ``rate_est``, ``make unit-benches``.
   * - 18
     - high
     - The README and the freeze record said that the RTL changes only through
       an ECO, and still claimed sign-off for layouts of the old RTL. The new
       top has 34,132 cells against 33,461 in the same synthesis of the old
       RTL.
     - The freeze was reopened on record for the hold reason, and the new
       freeze commit is named in the freeze record. The README claims only
       what the whole run on the new RTL gives.
     - Freeze record, whole sign-off run of both levels.
   * - 19
     - medium
     - The second skid entry is never written by the top-level testbench,
       because a lane refuses for one cycle at most. With its write deleted,
       all twelve top-level runs pass, yet a slice that refuses for two cycles
       with a steady source gets a stale word in place of the ninth.
     - A unit testbench drives the stage with refusals of one to many cycles,
       random refusals, source gaps, ``streams_open`` and both resets, and
       scores every word.
     - ``tb/ingress_stage_tb.sv`` in CI, seen to fail on the deleted write.
   * - 20
     - low
     - The plan's data flow, unit table and latency, and the spine floorplan,
       still described a skid stage at the pins.
     - Documents updated.
     - None needed.
   * - 21
     - high
     - After three attempts that missed 800 ps, the plan released at the best
       period with the grade still listed as open, but a release allows no open
       item, and a pending row with nothing failing under it fails the run.
     - If 800 ps is missed three times, the constraints and the designs' target
       move to the best period that signs off, the release runs there with
       nothing open, and the miss is written in the README and the run record.
     - Release run at the released period.
   * - 22
     - high
     - The plan named the Pareto address, slice to spine and the slice
       (+88.7 ps) as failing at 800 ps, while they keep about +12 to +47 ps
       there. The +37.6 ps top path of release 1.0 is ``scan_in`` in mode
       ``func`` on its 0.1 ns budget, not logic.
     - Each path was taken from 841.75 to 800 ps in a table. The fixes aim at
       the output registers' places (egress about 125 um from its pins), the
       ``scan_in`` wires and the placement of ``rate_sum``.
     - Re-timing of the release 1.0 layouts at 800 ps by class, before any
       change (record "Speed grade at 800 ps").
   * - 23
     - high
     - Register stages added at the ports would break the testbench, which
       fixes the egress choice ahead of the port, the 18-cycle limit and the
       one-cycle refusal after a hold, and would redraw the mutants against a
       bar met exactly (26 of 30), while the failing outputs already come
       straight from flops.
     - No RTL change at ingress, egress or the ports. Internal RTL may change
       only where placement and sizing cannot close a path, after the
       function checks pass on the testbench.
     - Flat timing at 800 ps with the RTL of release 1.0 unchanged.
   * - 24
     - medium
     - The plan gave the IR limit as 3% summed, but each level's limit is 1.5%.
       The slice's VSS drop was 1.41% at 841.75 ps, and its power rises about
       5% at 800 ps.
     - The limit is 1.5% at each level. The slice's power and IR drop run at
       800 ps first, and the grid, not the limit, changes if the drop passes
       1.5%.
     - Slice power and IR at 800 ps (record "Speed grade at 800 ps": 1.49% on
       the slice of release 1.0, 1.98% on the slice synthesized at 800 ps,
       1.24% with the denser M5 straps).
   * - 25
     - medium
     - The top's timing view gave the latest clock insertion at ``clk``
       41.4 ps short of flat timing at SS (21.5 ps at FF), so a core that
       balanced eight copies from it would spend most of the skew budget.
     - The driving cell made 19.0 ps of the gap and the timer writes the tree
       paths without derates (22.4 ps). The views are written with the slices
       by their netlists and parasitics, and their tree paths are scaled by
       the constraints' derates. The comparison judges every port against its
       own flat path and credit.
     - ``make compare-views`` in both modes at SS, TT and FF: viewcmp-3 on
       release 1.0, viewcmp-5 on release-6 (tree paths within 0.2 ps of
       flat timing under the derates, four ``apb_pwdata`` bits up to 4.0 ps
       off), viewcmp-7 on release-7 with each APB input's first buffer held
       at its pin (every port within 2.5 ps).
   * - 26
     - low
     - The README gave the release run's time at eight threads, while ``make``
       pins four.
     - The release run is made at the four threads that ``make`` pins.
     - Release-4 at four threads, 82 minutes.
   * - 27
     - low
     - The README's hold-buffer row led with the count of hold repair's cells
       (4.3%), while the layout check found 5.98% over every HB cell, 2,878 of
       them outside its classes.
     - The row leads with the layout check's figure, and the check's classes
       cover every HB cell.
     - Layout check in release-4: 3.97%, of which 3 cells are repair buffers;
       in release-7, 3.45%, of which 5 cells.
   * - 28
     - high
     - The ECO slice's ``[frozen]`` table named fill in ``except``, but the
       placement keep does not judge fill cells, and an ``except`` name that
       matches no change fails, so every release run would end in FAIL.
     - No fill entry. ``except`` is kept for start cells that really change,
       each with its reason, and the ECO changes none.
     - The ECO slice's sign-off, frozen group (trim-signoff-1, 5 of 5 items).
   * - 29
     - high
     - The unchanged top's ``[frozen]`` start was its own routed DEF, which
       equals the final layout, and the check cannot compare the two.
     - The start is release 1.1's top netlist, with ports, netlist, logic and
       clock tree kept. A top ECO on its routed DEF follows only if flat
       timing shows a failure.
     - The top's ECO sign-off, frozen group (trim-top-signoff-1, 4 of 4
       items: ports, netlist, logic and clock tree).
   * - 30
     - medium
     - The slice's output windows start at its fastest clock-to-output and
       keep 0.1 to 2.5 ps of room. About 160 new flops on existing leaf
       buffers would move the mean arrival later and take an unloaded output
       flop out of its window at FF (an estimate).
     - The new flops of each lane hang on a leaf buffer of their own, sized so
       that their mean arrival matches the slice's. The budget is measured
       again on the ECO slice, and flat timing is judged against it.
     - ECO slice budget at SS and FF (trim-budget-1), flat timing in both modes
       at SS and FF (flat-32 to flat-35).
   * - 31
     - high
     - The stitchers of both levels take every SDFH flop, the spares among
       them. A spare stitched with SE tied low would load its D in shift, so
       its chain would shift out a constant and the scan shift check would
       fail. A spare left out of the chains fails the floorplan check in CI
       ("6236 scan flops, 6204 in chains") and the scan check's count.
     - Spare flops are stitched like every other scan flop, with SE on
       ``scan_en``, D tied low and CLK on the clock tree as an ordinary sink.
       A change that uses one moves only its D.
     - The floorplan check in CI on the placed slice, and the scan shift check
       of both levels.
   * - 32
     - high
     - The placed slice of release 1.1 filled about 52.9% of the 20,793 um2
       core. The folded trailing-zero logic (about 120 um2) and the spares
       (about 34 um2) would bring it near 53.7%, over the 53.0% that the
       floorplan check in CI allows, and dropping islands would win back 0.16
       point at most. All four figures are estimates from cell areas.
     - ``LEVEL_FIFO_DEPTH``, accepted from 32 to 96 with no change in
       throughput, is set to the largest depth at which the placed slice
       stays at or under 53.0%, with the routed slice nearest 53%. A level of
       depth is worth about 17.6 um2. Dropping islands is no longer a
       fallback.
     - ``rev2-depth``, the placed and routed utilization by depth. The
       floorplan check in CI on the placed slice, the layout check on the
       routed slice and the lane occupancy of ``test=workload``.
   * - 33
     - medium
     - The top's 736 pins are placed after a first global placement. Islands
       fixed before it would change that placement, the pins would come out in
       another order, and chip integration would have to route to them again.
     - The top's islands go in after its pins and port registers and before
       timing-driven placement, and never in the rows that hold the port
       registers. The pin order is compared with release 1.2's. The first
       2.0 top still moved 415 pins, because the first placement follows a
       netlist that synthesis changed with the new slice view, so the pins
       are now placed from release 1.2's list.
     - ``rev2-pins``, the pin-order comparison of the 2.0 top DEF with
       release 1.2's.
   * - 34
     - medium
     - Release 1.2's change took 762 cells of lane logic a slice, 176 of them
       flops, while the three islands planned for a lane hold about six flops
       and 36 gates. No island held a hold delay cell, although the slice uses
       about 1,500.
     - The plan states what the spares can take, about two flops and a dozen
       gates an island and six flops and 36 gates a lane, and that a larger
       change stays a placement ECO. Every island holds two HB1xp67, and each
       lane's region now holds four islands.
     - The spare map in the hand-off. No metal-only change has been made yet,
       so the capacity rests on the plan alone.
   * - 35
     - low
     - The sign-off configuration's ``[[inserted]]`` table takes hold values,
       ports, a stage and a reason but no instance names, so it cannot list
       spare registers if the equivalence check reports them.
     - Spares that the structure check reports go under ``[[allow]]`` with the
       reason "spare cells for metal-only changes, inputs tied low, outputs
       open". The equivalence and RTL checks run on the first slice with
       islands before anything relies on their passing.
     - ``rev2-equiv``, ``signoff run --only equiv,rtl,structure`` on the
       first slice with islands.
   * - 36
     - medium
     - The requirements ask that every cell serve the function, and no spare
       output ever feeds it (272 cells in each slice and 408 in the top).
     - None, the spares are kept. They serve the block's metal-only fix path,
       which a production block carries. They are about 1% of the cells, are
       named ``spare_``, stay outside the synthesized size and were not added
       to reach one, and the plan and floorplan documents give their reason.
     - The plan and floorplan documents, the spare map in the hand-off and
       the layout check's spare items.

Points of the stream pin register that the read worked through and found
sound: every reachable control state of the stage (the skid count never
exceeds two), cycle-for-cycle agreement with the old stage for steady
streams, refusals of one to three cycles, stops and restarts, 200,000 random
cycles without loss, duplicate or reorder, ``streams_open`` and 407 core
resets in the top's order, ``held`` against every stored word, the four-state
reset simulation of the RTL, scan shift on the placed top, and the timing
claim at global routing. At hold margins of 10 and 8 ps the stream ports keep
60 ps of setup, and the tightest coupling moves to the slices' ``lvl_ready``
into the skid enables, which keeps 27.5 ps there and 44.6 ps in rate_est-timing12.
Not covered by the read: routed timing, gate-level simulation and the top's
equivalence.
