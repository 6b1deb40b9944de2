Repairs of release 2.0
======================

Five faults were found in release 2.0 after it was signed off: three in the
function, one eased check in the slice and one eased derate in flat timing.
They were mended together, with a test for each that fails on the release 2.0
RTL and passes on the repaired one, and both levels were laid out again once.
The slice signs off. The top passes every check but its mutant draw, which
the repaired lanes moved to 25 of 30 against the bar of 26 (below), so the
repaired design is not a release. The changes were laid out by new full
layouts of both levels rather than by an ECO on release 2.0's routed
databases, because the lane and buffer changes add some 600 cells a slice,
far beyond what its spare islands hold, so no ECO script or patch was
written.

Bands of 8x8 and larger blocks
------------------------------

VP9's band table for 8x8 and larger blocks (``coefband_8x8plus``) ends band
4 at scan index 20. The lanes, the model, the case generator and the band
table of the interface specification ended it at 14, so positions 15 to 20 of
every 8x8, 16x16 and 32x32 block were costed from band 5. A one-block case on
the 8x8 lane with its last level at scan index 14 charged its EOB at position
15 from band 5, 259 eighths of a bit where band 4 gives 255.

``BAND4_END`` is now 20 for 8x8 and larger, ``band()`` in the model agrees,
and the generator's band edges moved from 14 and 15 to 20 and 21, so the
``trim_`` cases charge blocks right at the new edges. The regenerated cases
equal the locked ones file for file. On the release 2.0 RTL with the new
cases the slice testbench fails all ten runs (``slice_trim_blocks`` with 56
wrong block rates) and the top-level testbench 11 of 12 (``trim_blocks`` with
67 wrong candidates, ``eob_one`` alone passing). On the repaired RTL all pass.

Words caught under a hold
-------------------------

A 16x16 or 32x32 lane that took words under ``lane_hold`` took new words
behind them once the hold dropped, so the caught words stayed as a standing
backlog. In the register-file buffer a fetch could not read the word being
written, so with a few levels buffered and new levels arriving in the same
four-level word, stage F stalled for up to three cycles and the backlog grew
again. Each time a short block and the first word of the next full block
queued behind it, the queue held two blocks and ``lvl_ready`` fell for four
cycles.

Two changes mend it. ``lvl_ready`` now rises outside a hold only when a word
taken in the next cycle would find stage F with nothing ahead of it, counted
over the buffered levels, the EOB words taken and not yet stepped, and the
input register. The register-file buffer reads the word of its read pointer
once, as the pointer enters it, and keeps levels written into that word
afterwards in four patch flops beside the memory output, so a level written in
one cycle can be the head in the next and F never waits on a non-empty buffer.

The slice testbench's new ``backlog`` run catches three words of a full block
on every lane under a hold and then plays the ``slice_backlog`` case without a
gap, twice. ``catches`` now also fails a lane that refuses after it has taken
a word again.

==================  ===========================================  ==============================
Run                 Release 2.0 RTL                              Repaired RTL
==================  ===========================================  ==============================
``backlog``         refusals after going on: 2, 2, 108, 19       2 right after each hold, 0 later
``catches``         194 errors                                   passes
==================  ===========================================  ==============================

The 108 refused cycles of the 16x16 lane come four every 261 cycles, as
described. The top catches at most two words and its next word reaches a lane
two cycles after the lane sees the hold drop, so the top's streams did not
show the fault, and the top still refuses a stream for at most one cycle after
an EXPAND.

STATUS crossing
---------------

``table_ctrl`` lowered ``tables_valid`` and set ``frame`` on one ``clk`` edge
as an expansion started, and a core reset changed all three STATUS bits on
one edge. ``apb_regs`` brings the three bits into ``pclk`` through one 3-bit
synchroniser whose bits resolve apart, so a read near such an edge could show
a state the core never had, such as 0x6 during an expansion of frame 1 from
0x2, 576 cycles before the new tables were written.

Each STATUS bit now changes on a ``clk`` edge of its own. An expansion lowers
``tables_valid`` as it starts, sets ``frame`` as the hold drops and raises
``tables_valid`` on the next edge. ``cost_expand`` takes its frame from the
command instead of from the STATUS register, so the expansion keeps its
timing. A core reset raises ``core_down``, then clears ``tables_valid`` and
then ``frame``, while ``core_down`` stays high for at least 32 cycles.

The new unit testbench ``status_sync_tb`` builds the whole estimator with a
synchroniser model in which the bit whose change came last before a ``pclk``
edge may resolve a cycle late, polls STATUS through 25 expansions (18 of them
changing the frame of valid tables, each cut by ``presetn``) and 6 core
resets, and fails any read off the path of states the core goes through.

==========================================  ==============================================
``table_ctrl``                              ``status_sync_tb``, seeds 1 to 30
==========================================  ==============================================
release 2.0                                 every seed fails: all 540 frame-changing
                                            expansions and 58 of the 180 core resets
repaired                                    every seed passes
==========================================  ==============================================

``make unit-benches`` runs seeds 1 to 3.

Table-write assertion
---------------------

The slice's assertion ``table_write_while_busy`` had been deleted because it
fired from random power-up states before any reset. It is back, judging only
once ``rst_n`` has been seen low for four edges in a row: power-up values of
the top's reset synchroniser and tree can pulse the slice's reset low for up
to three edges while the table bus still carries random writes. The flags
that count this start at 0 and feed nothing but the assertion, and the
synthesized slice is the same with and without them. The slice testbench also
checks at the ports that ``tbl_we`` comes only while ``idle`` is high, which
holds the rule in its netlist runs too. The unit testbench ``table_write_tb``
writes a cost word into a lane inside a block, and ``make
unit-benches-bad`` requires the simulator to fail it on the assertion; on
the release 2.0 RTL the simulator exits 0 and the target fails.

Flat timing and the memories' derate
------------------------------------

The top's constraints gave the 10% derate of the typical-only memory views
to ``*/fakeram_*`` alone, while flat timing, which reads the same file, also
links the slices' register files, so paths from a level buffer or energy map
ran under the cells' 5%. The derate now takes every memory view that the run
has read (``*/fake*``): the top's two SRAMs in its own runs, all 42 memories
in flat timing and the views' comparison. A probe on the repaired layouts,
with the old file and the new one, gave the paths launched from the 24
register files:

=======================================  ==========  ==========
Worst path from a register file          5% (old)    10% (new)
=======================================  ==========  ==========
setup at SS                              +128.7 ps   +117.8 ps
hold at FF                               +227.0 ps   +216.1 ps
=======================================  ==========  ==========

No class's worst path starts at a register file, so the flat figures by class
are the same under both files.

Depth
-----

The level buffers' patch flops and the lanes' ready logic added about 600
cells to the slice at a depth of 87 (23,952 against 23,358), and the routed
slice came out at 53.31% (rep-slice-0, signed off no further). The plan sets
the depth where the routed slice comes nearest 53%, with the placed slice at
or under 53.0%, so each depth below was synthesized and laid out by the same
scripts (rep-depth).

=====  ============  ==========  ==========
Depth  Synthesized   Placed      Routed
=====  ============  ==========  ==========
89     24,134        52.89%      53.63%
88     24,101        52.83%      53.60%
87     23,952        52.72%      53.31%
86     23,884        52.65%      53.31%
85     23,649        52.63%      53.35%
84     23,610        52.52%      53.15%
83     23,477        52.46%      53.27%
82     23,307        52.45%      52.98%
81     23,456        52.27%      53.06%
80     23,365        52.18%      52.88%
79     23,154        52.13%      52.81%
78     22,872        51.86%      52.67%
=====  ============  ==========  ==========

The depth is 82, 0.02 point under 53% routed. The survey used two threads a
run and the working build four, and both gave 52.98% at 82. Occupancy stays
at 100% and latency at 15 cycles.

Layouts and sign-off
--------------------

The slice (rep-slice-1) was laid out by the release 2.0 scripts in under a
minute at four threads; the ECO stage added 50 hold cells and resized 12, and
the router left no violation. Its whole sign-off run (rep-slice-signoff-1,
with ``--record``) passed::

    PASS  slack        36 of 36 items passed, 280 s
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rate_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The budget measured on its extraction (rep-budget-1) has the insertion at
239 to 245 ps at SS and 147 to 151 ps at FF, 10 and 5 ps shorter than release
2.0's, and the spread 14.2 and 8.2 ps. It was installed, and the top's slice
views now carry means of 240, 194 and 148 ps at SS, TT and FF and earliest
output changes of 89, 65 and 41 ps. A top laid out against the old means
(rep-top-1) kept its skew at 23.8 and 16.0 ps in the flow's report, and the
one against the new means (rep-top-2) at 23.9 and 16.5 ps; the second is the
signed-off one. With the new means the spine's registers stand 1.3 ps after
the slices' mean at SS in flat timing, where release 2.0 had 14.1 ps.

The top's whole run (rep-top-signoff-1, with ``--record``) passed every check
but the mutant draw, which ``tb/pending`` holds open::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed, 1343 s
    OPEN  mutants      1 of 2 items passed, 2987 s
    PASS  drc          3 of 3 items passed, 3306 s
    SIGNOFF OPEN rate_est (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The gate-level runs of both levels start from random states and pass with the
restored assertion in the slice's RTL, which the top's netlist runs simulate.

Mutants of the top
------------------

The top's draw over all modules caught 25 of 30 on the repaired RTL
(rep-top-function-1 at depth 87, rep-top-function-2 at 82, and the sign-off
run), against the bar of 26. Four survivors are release 2.0's (the ingress
stage's ``held`` without its pin and skid terms, ``ingress_empty``'s reset
branch, and a lane's ``starting`` and ``drained`` terms). The fifth is new:
``transfer = lvl_valid && lvl_ready`` inverted in the ready rule of the 4x4
lane of ``u_slice_ne``. It changes ``lvl_ready`` only when a lane holds two
caught words as the hold drops, or takes a word while it does, and in the top
a lane catches at most two words and its next word arrives two cycles after
it sees the hold drop. Every run of the top-level testbench passes with it,
``fields`` and ``expansion`` among them, which aim failed EXPANDs at every
stream's next two words. The slice testbench's ``backlog`` and ``catches``
runs catch it.

Two attempts did not raise the draw. The better test for each survivor found
none that a top port can show (testbench README, section Mutants), and a run
of the draw at ten times the patience (rep-mut-p10) decided none of the five
by proof. With a first version of the STATUS mend, which set ``frame`` as
the expansion started and started it a cycle later, the draw
held that extra compare instead of the ``drained`` mutant and reached 26 of
30; the design keeps the version that holds the previous frame until the
tables are valid, which the interface specification describes, and the miss
stands open.

Views' comparison
-----------------

``make compare-views`` (viewcmp-11) fails in four of its six runs. The clock
tree paths agree within 0.3 ps, and every port group but two stays within
the check's 3.0 ps beyond flat timing's reconvergence credit:

==========  ==================  =====================================  ============
Run         Port                View minus flat, beyond the credit     Ports over
==========  ==================  =====================================  ============
func, SS    ``scan_out[19]``    -3.1 ps                                1 of 36
shift, SS   ``scan_in[8]``      -9.2 ps, and ``scan_out[19]`` -3.1 ps  4 and 1
shift, TT   ``scan_in[24]``     -6.6 ps                                4 of 36
shift, FF   ``scan_in[24]``     -6.4 ps                                4 of 36
==========  ==================  =====================================  ============

The four ``scan_in`` ports (8, 16, 24 and 32) are chain 4 of each slice,
which starts at the spare flop ``spare_s13_0_SDFHx1``, whose D is tied low,
behind an HB4xp67 hold buffer. Every other ``scan_in`` port agrees within 1.5
ps. In each case the view gives less slack than flat timing, so a parent
that times the view is pessimistic there. The views are written with
``scan_en`` free, so that one view per corner serves both modes. A probe view
written at SS with ``scan_en`` held high, as shift mode holds it (viewcmp-12),
agrees with flat timing at those four ports within 1.5 ps, so the four come
from that choice. ``scan_out[19]`` stays at 3.1 ps, 0.1 ps over the bound,
while the other output ports keep 2.1 to 2.5 ps, and its cause is not known.
``make signoff`` fails at this step.

Figures
-------

============================  =====================  =====================
Figure                        Release 2.0            Repaired
============================  =====================  =====================
slice setup at SS             +30.6 ps               +53.5 ps
slice hold at FF              +10.0 ps               +17.2 ps
top setup, hold               +43.6, +8.8 ps         +38.1, +9.8 ps
flat setup at SS              +30.6 ps               +32.2 ps
flat hold at FF               +8.0 ps                +9.7 ps
flat hold at FF, by class     8.0, 78.3, 54.2,       9.7, 80.5, 46.1,
(ports, spine to slice,       17.1, 9.7 ps           17.9, 10.2 ps
slice to spine, memories,
scan shift)
insertion, flat at SS         478.6 ps               455.3 ps
slice insertion at SS         249 to 255 ps          239 to 245 ps
slice spread, SS and FF       15.1, 12.9 ps          14.2, 8.2 ps
skew over both levels         36.9, 28.7 ps          25.9, 16.0 ps
least output room, FF         0.3 ps                 0.4 ps
slice hold buffers            2.76%                  2.42%
top hold buffers              3.41%                  3.41%
slice utilization             52.89%                 52.98%
slice SLVT                    4.08%                  4.59%
top SLVT                      8.65%                  7.33%
IR, top VDD and VSS           1.09, 1.03%            1.26, 1.23%
IR, sums                      2.20, 2.27%            2.37, 2.47%
slice power                   92.1 mW                91.8 mW
top power                     394.4 mW               393.6 mW
slice cells, synthesized      23,356 (87)            23,307 (82)
slice cells, routed           27,158                 27,294
top cells, synthesized        34,440                 34,036
slice scan chains             745 or 746             743 or 744
============================  =====================  =====================

IR drop and power rest on the memories' typical-only views and are
estimates. The slice's IR drop is unchanged at 1.11% and 1.24%.

What failed on the way
----------------------

- The first repaired slice at depth 87 routed at 53.31%, and its sign-off run
  was stopped once the depth survey showed 82 nearest 53%.
- The first STATUS mend failed the new STATUS testbench on every seed,
  because it set the frame as the expansion started, where the interface
  specification now keeps the previous frame.
- The new table-write assertion first judged from any reset and fired in the
  top's ``eob_one`` run from one random start, where the reset tree's random
  power-up values pulse the slice's reset for up to three edges while the
  table bus carries random writes; it now waits for four edges of reset.
- The top's mutant draw and the views' comparison, above.
- The new machine had no picture quantizer, so the first top build stopped at
  its picture, and the package was installed.

What went unchecked
-------------------

- No netlist run of the slice testbench was made outside sign-off's gate-level
  check, which passed.
- The STATUS testbench reads every two ``pclk`` cycles and bounds the new
  frame only by the 576 cycles of the table writes.
- The refusal right after a hold is bounded only for two to five caught
  words.
- No release run was made, since the release bars allow no open item.

Rebuild from a clean checkout (rebuild-rep-1)
---------------------------------------------

``make signoff`` ran on a clean clone of commit 9a0b556 with an empty
``build/``, at four threads, in 77 minutes::

    SIGNOFF PASS rate_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rate_est (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock is not applicable in a clone, and ``signoff lock`` passes in the
working tree. All 12 own checks passed, and the run stopped at the views'
comparison of ``func`` at SS, as above. The routed DEFs of both levels are
byte for byte those of the working build, so every figure above is also the
clean build's.
