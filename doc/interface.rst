Bunchberry-RDO interface
========================

This document defines what the estimator shows at its ports and registers. The
testbench and the reference model are written from it, so every number they
need is given here once.

The estimator takes quantized candidate blocks from mode decision on sixteen
level streams and returns, for each candidate, the bits that VP9's token coder
would spend on it. Rates are in eighths of a bit. The core runs on ``clk``
(1.188 GHz, signed off at 1.25 GHz) and the table interface on ``pclk`` (100 MHz), and the two clocks
are asynchronous.

Top-level ports
---------------

Every top port enters or leaves at the south end of the spine.

=================  ===  =====  =====  ==========================================
Port               Dir  Width  Clock  Use
=================  ===  =====  =====  ==========================================
``clk``            in   1             core clock
``rst_n``          in   1             core reset, active low, asynchronous assert
``lvl_valid``      in   16     clk    stream s word valid (bit s)
``lvl_data``       in   512    clk    stream s word in bits 32s+31 to 32s
``lvl_ready``      out  16     clk    stream s ready (bit s)
``rate_valid``     out  1      clk    rate word valid
``rate_data``      out  32     clk    rate word
``rate_ready``     in   1      clk    rate word taken
``pclk``           in   1             APB clock
``presetn``        in   1             APB reset, active low, asynchronous assert
``apb_psel``       in   1      pclk   APB select
``apb_penable``    in   1      pclk   APB enable
``apb_pwrite``     in   1      pclk   APB write
``apb_paddr``      in   12     pclk   APB byte address
``apb_pwdata``     in   32     pclk   APB write data
``apb_prdata``     out  32     pclk   APB read data
``apb_pready``     out  1      pclk   APB ready
``apb_pslverr``    out  1      pclk   APB error
``scan_en``        in   1             scan shift enable, low in mission mode
``scan_in``        in   36            scan chain inputs
``scan_out``       out  36            scan chain outputs
=================  ===  =====  =====  ==========================================

Stream s feeds lane ``s mod 4`` of slice ``s div 4``. Lanes are numbered 0 to 3
for the 4x4, 8x8, 16x16 and 32x32 transform sizes, and slices 0 to 3 are the
north-west, south-west, north-east and south-east copies. Scan chains 0 to 2
belong to the top's ``clk`` registers, chain 3 to its ``pclk`` registers, and
chains 4+8s to 11+8s to slice s. In mission mode ``scan_en`` is low and
``scan_in`` is ignored.

Both interfaces use the usual valid/ready rule: a word is transferred on a
rising ``clk`` edge where valid and ready are both high. A source must hold a
word and its valid until it is transferred. ``lvl_ready`` may be high while
``lvl_valid`` is low.

Level streams
-------------

Every stream word is one step of its lane. Bits 15 to 0 carry a level in 16-bit
two's complement. Bits 31 to 16 carry block fields, which are read on the first
word of a block, except the EOB flag (bit 16), which is read on every word.

======  ===============================================================
Bits    Field
======  ===============================================================
15:0    level, ignored on an EOB word
16      EOB word
17      last block of this candidate on this lane
21:18   tag of the candidate within its slice
25:22   lanes of this slice that carry blocks of the candidate, bit per lane
26      plane type: 0 luma, 1 chroma
27      reference: 0 intra, 1 inter
29:28   scan: 0 default, 1 column, 2 row; 3 is read as default
31:30   context of position 0, from the above and left blocks; 3 is read as 2
======  ===============================================================

A block of size N (16, 64, 256 or 1,024 coefficients) is its ``eob`` levels in
scan order, followed by one EOB word when ``eob`` is below N. A block with an
``eob`` of 0 is a single EOB word, and a full block (``eob`` = N) has no EOB
word, so a block takes min(eob + 1, N) words. The word after a block's last
word starts the next block, and so does the first word accepted after a core
reset. The 32x32 lane reads the scan field as default whatever it holds.

The last level of a block should be nonzero, as in VP9, but a stream may also
end a block with zero levels. These trailing zeros cost nothing, because the
block is charged as if its ``eob`` were one past its last nonzero level (see
"Rate of a block").

Level magnitudes above 16,450, the largest of VP9 profile 0, are read as
16,450. The sign is the sign of the two's complement value.

Candidates
~~~~~~~~~~

All blocks of one candidate go to lanes of one slice and carry the same tag and
lane mask. A lane may carry several blocks of a candidate, and the last of them
has bit 17 set. A candidate is complete when every lane in its mask has
finished a block marked as its last. Blocks of different candidates may be in
flight on different lanes at once, and a lane may carry blocks of several
candidates one after another, never interleaved. A tag is reused only after its
rate has left on ``rate_data``. The estimator does not check these rules, and
the rates of streams that break them are not defined.

Every block with an ``eob`` of 0 must be sent, on every lane, before the
candidate's last level. The latency limit below counts from that level, and an
empty block sent after it would add a lane cycle each. A candidate with no
level at all is timed from its last word.

Rate word
~~~~~~~~~

====== =========================================
Bits   Field
====== =========================================
31:30  slice (0 to 3)
29:26  tag
25:0   candidate rate in eighths of a bit, saturating at 2^26 - 1
====== =========================================

The candidate rate is the sum of its block rates, saturated. Rates need not
leave in the order their candidates complete, and {slice, tag} names the
candidate. Each stream takes one word every cycle while the estimator is in
service and the source keeps valid high. A candidate's rate leaves at most
18 ``clk`` cycles after its last level is transferred, counting the cycle of
that transfer as cycle 0, when ``rate_ready`` is high and no other rate is
waiting. Where an empty block on another lane is transferred after that level,
against the rule above, the count starts at that block's word instead. When a
block's EOB word comes later than the cycle after its last level, the count
starts one cycle before that word.

When complete candidates of several slices wait, the slices take turns. After
a rate of slice s, the next rate comes from the first of slices s+1, s+2, s+3
and s (modulo 4) that has one waiting. Egress chooses up to three rates ahead
of the port, the one on ``rate_data`` included, and those leave first. After
them, while a slice has a rate waiting, at most three rates of other slices
leave before one of its rates.

Within a slice the tags take turns in the same way, from the tag after the
one last taken. When a slice's rates are chosen back to back, though, the
turn moves on one rate late, so a tag can come round twice before a later one.
After the rates that egress has already chosen, at most 29 rates of a slice's
other candidates leave while one of its candidates is complete and waits.
Beyond these two rules the order is free.

Block rate
----------

Costs
~~~~~

A cost is in eighths of a bit. The cost of a binary decision taken with an
8-bit probability p (the chance of a 0, in 256ths) is ``c0(p)`` for a 0 and
``c1(p) = c0(256 - p)`` for a 1, where for p from 1 to 255

- m is the position of p's highest set bit (0 to 7),
- f is the four bits below that highest bit, after p is shifted left by 7 - m,
  that is ``f = ((p << (7 - m)) >> 3) & 15``,
- ``c0(p) = 8 * (8 - m) - T[f]``, with T = {0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6,
  6, 6, 7, 7, 8}, which is round(8 * log2(1 + f / 16)).

A probability of 0 anywhere in the tables is read as 1. Thus c0(128) = 8,
c0(1) = 64 and c0(255) = 0.

Tokens
~~~~~~

The token of a level follows from its magnitude, and so does its energy class.

=======  ==========  ======  ============  ==========================
Token    Magnitude   Class   Extra bits    Extra-bit probabilities
=======  ==========  ======  ============  ==========================
ZERO     0           0
ONE      1           1
TWO      2           2
THREE    3           3
FOUR     4           3
CAT1     5 to 6      4       1             159
CAT2     7 to 10     4       2             165, 145
CAT3     11 to 18    5       3             173, 148, 140
CAT4     19 to 34    5       4             176, 155, 140, 135
CAT5     35 to 66    5       5             180, 157, 141, 134, 130
CAT6     67 and up   5       14            254, 254, 254, 252, 249, 243, 230,
                                           196, 177, 153, 140, 133, 130, 129
=======  ==========  ======  ============  ==========================

The extra value is the magnitude minus the category's base (5, 7, 11, 19, 35 or
67), coded most significant bit first, each bit with the probability in the
same place of the list. Its cost is the sum of c0 or c1 of each bit's
probability. A nonzero token also pays its sign at 8.

Cost table
~~~~~~~~~~

Each lane has a cost table of 256 words of 128 bits. Word
``{plane, reference, band[2:0], context[2:0]}`` (address bits 7, 6, 5 to 3 and
2 to 0) holds 13 costs of 9 bits, cost k in bits 9k+8 to 9k, and zeros in bits
127 to 117. Costs saturate at 511.

== ====== ====================================================================
k  Name   Cost, from the context's probabilities p0, p1, p2 and Pareto row n3 to n10
== ====== ====================================================================
0  EOB    c0(p0)
1  MORE   c1(p0)
2  ZERO   c0(p1)
3  ONE    c1(p1) + c0(p2)
4  TWO    c1(p1) + c1(p2) + c0(n3) + c0(n4)
5  THREE  c1(p1) + c1(p2) + c0(n3) + c1(n4) + c0(n5)
6  FOUR   c1(p1) + c1(p2) + c0(n3) + c1(n4) + c1(n5)
7  CAT1   c1(p1) + c1(p2) + c1(n3) + c0(n6) + c0(n7)
8  CAT2   c1(p1) + c1(p2) + c1(n3) + c0(n6) + c1(n7)
9  CAT3   c1(p1) + c1(p2) + c1(n3) + c1(n6) + c0(n8) + c0(n9)
10 CAT4   c1(p1) + c1(p2) + c1(n3) + c1(n6) + c0(n8) + c1(n9)
11 CAT5   c1(p1) + c1(p2) + c1(n3) + c1(n6) + c1(n8) + c0(n10)
12 CAT6   c1(p1) + c1(p2) + c1(n3) + c1(n6) + c1(n8) + c1(n10)
== ====== ====================================================================

Scans and neighbours
~~~~~~~~~~~~~~~~~~~~

A position in an n x n block (n = 4, 8, 16, 32) is (i, j), row i and column j,
and its raster index is i * n + j. The scans are the specification's own:

- default: by anti-diagonal d = i + j from 0 to 2n - 2, and within one
  anti-diagonal by increasing i;
- column: by increasing j, and within one column by increasing i;
- row: by increasing i, and within one row by increasing j.

The scan index c of a position is its place in its scan, from 0. The two
neighbours (a, b) of a position follow VP9's rule, so both come earlier in
every one of these scans:

- i > 0 and j > 0: default takes above (i-1, j) and left (i, j-1), column takes
  above twice, row takes left twice;
- i > 0 and j = 0 (left column): above twice;
- i = 0 and j > 0 (top row): left twice;
- position (0, 0) takes its context from the stream word.

The context of a position is (1 + e[a] + e[b]) >> 1, where e[x] is the energy
class of the token coded at x in the same block. The band of a position follows
its scan index c:

==========  =====  =====  =====  ======  =======  =====
Band        0      1      2      3       4        5
==========  =====  =====  =====  ======  =======  =====
4x4         0      1-2    3-5    6-9     10-12    13-15
8x8 and up  0      1-2    3-5    6-9     10-20    21 on
==========  =====  =====  =====  ======  =======  =====

Rate of a block
~~~~~~~~~~~~~~~

For a block of size N, with plane type, reference, scan and position-0 context
taken from its first word, and T its lane's cost table, let L be one past the
scan index of the block's last nonzero level, or 0 if no level is nonzero. The
block is charged as a block whose ``eob`` is L. The levels at L and after cost
nothing, and when L is below N one EOB is charged at position L, with the band
of L and the context of position L. A block with no nonzero level therefore
costs exactly what a block with an ``eob`` of 0 and the same fields costs::

    L = 1 + scan index of the last nonzero level, or 0 if there is none
    rate = 0
    previous_zero = false
    for c in 0 .. L-1:
        ctx = ctx0 if c == 0 else (1 + e[a] + e[b]) >> 1
        w = T[plane, reference, band(c), ctx]
        if not previous_zero: rate += w.MORE
        rate += w.token
        if token != ZERO: rate += 8 + extra-bit cost
        e[position of c] = class(token)
        previous_zero = (token == ZERO)
    if L < N:
        rate += T[plane, reference, band(L), ctx of position L].EOB
    block rate = min(rate, 2^23 - 1)

Take a 4x4 block in the default scan with levels 3, 0, 1, 0, 0 and an EOB word
(``eob`` 5). L is 3, so positions 0 to 2 are charged and one EOB at position 3,
in band 2 with the context of position 3. A full 4x4 block whose last nonzero
level lies at scan index 11 is charged an EOB at 12, in band 4. A full block
whose last level is nonzero has no EOB.

Releases 1.0 and 1.1 charged every level up to the EOB word, or up to the
last position of a full block.

Probability and Pareto tables
-----------------------------

Two tables in the top hold the inputs of expansion.

The probability table has 256 words of 128 bits and holds two frames. A frame
holds 4 sizes x 2 planes x 2 references groups of 8 words. Word address bits
are {frame, size[1:0], plane, reference, word[2:0]}. A group has 36 context
slots, slot k = band * 6 + context. Slot k lies in word k div 5, from byte
3 * (k mod 5), as the bytes p0, p1, p2. Byte j of a word is bits 8j+7 to 8j.
VP9 has only three contexts in band 0, so slots 3 to 5 carry no VP9
probability. They are expanded like the others, and a lane never reads their
costs.

The Pareto table has 256 words of 64 bits. Word p2 - 1 holds n3 to n10 of the
rows for p2 (1 to 255), n3 in byte 0. Word 255 is not read.

Expansion
~~~~~~~~~

Expansion turns one frame into the four lanes' cost tables, and writes the same
tables into all four slices. For each size, plane, reference and slot k (576
words in all) it reads p0, p1 and p2, reads the Pareto word for p2, and writes
the 13 costs of the table above to cost-table address {plane, reference, band,
context}.

APB registers
-------------

The APB side is APB3 with 12-bit byte addresses. Bits 1 and 0 of the address
are ignored. Register accesses complete without wait states, and command writes
hold ``apb_pready`` low until the command has finished in the core. A source
must accept any number of wait states. ``apb_pready`` and ``apb_pslverr`` are
high only in the access phase of a transfer. ``pclk`` may stop between APB
transfers.

======  ========  ======  ======================================================
Offset  Name      Access  Contents
======  ========  ======  ======================================================
0x000   STATUS    RO      bit 0 core in reset, bit 1 tables valid, bit 2 frame of
                          the last expansion, other bits 0. A core reset raises
                          bit 0, then clears bit 1 and then bit 2, one ``clk``
                          edge apart. While an EXPAND writes the tables, bit 1
                          reads 0 and bit 2 the previous frame. Bit 2 takes the
                          new frame as the hold drops, and bit 1 rises one
                          ``clk`` cycle later.
0x010   STAGE0    RW      staging bits 31:0
0x014   STAGE1    RW      staging bits 63:32
0x018   STAGE2    RW      staging bits 95:64
0x01C   STAGE3    RW      staging bits 127:96
0x020   CMD       RW      bits 2:0 opcode, bits 15:8 address. A write runs the
                          command. A read returns bits 2:0 and 15:8 of the last
                          command that ended without error, and 0 in the other
                          bits.
======  ========  ======  ======================================================

STAGE and CMD have no reset value. STATUS bits come from the core through
synchronisers and lag its state by at most four ``pclk`` cycles.

======  ============  ==========================================================
Opcode  Command       Action
======  ============  ==========================================================
1       PROB_WRITE    probability word at address = STAGE
2       PROB_READ     STAGE = probability word at address
3       PARETO_WRITE  Pareto word at address = STAGE bits 63:0
4       PARETO_READ   STAGE bits 63:0 = Pareto word at address, bits 127:64 = 0
5       EXPAND        expand the frame in address bit 0 into the lane tables
======  ============  ==========================================================

An access ends with ``apb_pslverr`` high, and changes nothing, when

- the address is not in the table, or a write goes to STATUS,
- a command has opcode 0, 6 or 7,
- a command starts while STATUS reads the core as in reset,
- an EXPAND finds traffic in flight (see below).

A read that ends in error returns 0. A command that is still waiting when the
core enters reset also ends with PSLVERR. Its table write may already have been
done in the core, so software writes the word again after the reset.

Expansion command
~~~~~~~~~~~~~~~~~

Expansion changes every lane table, so it runs only between candidates. When
the core takes an EXPAND, every ``lvl_ready`` goes low and the top raises
``lane_hold`` to the slices, which close their lanes at block boundaries. The
top waits until every slice reports ``idle``, for at most 64 cycles. It then
checks that the ingress stages are empty and that ``rate_sum`` has no open
candidate. If a slice is still busy after the 64 cycles, or either check fails,
the command ends with PSLVERR, the hold drops and nothing else changes. A
sender that stops in mid-block therefore makes expansion fail and never holds
the APB. An EXPAND also fails when the first word of a block crossed the pins
in either of the last two cycles before ``lvl_ready`` fell.

Otherwise the 576 words are written, the tables become valid, STATUS records
the frame, the hold drops and ``lvl_ready`` returns.

Words that crossed the pins before ``lvl_ready`` fell wait in their lanes while
the command runs. After the hold drops, a lane that took words of two blocks
may refuse its stream for one cycle while it works them off, and that cycle is
the only refusal of the stream until the next hold. Rates of candidates already
complete may leave during expansion.

Resets
------

``rst_n`` and ``presetn`` assert at once and release through a synchroniser in
their own domain. Each domain sees the other's reset through a synchroniser.

Core reset alone (``rst_n`` low)
  The core enters reset at the first ``clk`` edge after ``rst_n`` falls, since
  its registers reset synchronously behind the synchroniser. From the cycle
  after that edge until the reset ends, ``lvl_ready`` and ``rate_valid`` are
  low. A stream word transferred on that first edge is dropped with the rest in
  flight, and a rate transferred on it is a true rate. Every
  candidate in flight ends without a rate, every tag is free, and each stream
  restarts at a block's first word. The lane tables count as invalid, so
  ``lvl_ready`` stays low after the reset until an expansion completes. The
  probability and Pareto tables keep their contents. An APB command that starts
  while STATUS bit 0 is 1, or that is waiting when the core enters reset, ends
  with PSLVERR. STATUS bit 0 falls at most seven ``pclk`` cycles after
  ``rst_n`` rises (after ``presetn`` rises, if that is later), and a command in
  the first cycle after ``rst_n`` rises ends with PSLVERR. Register accesses
  are not affected.

APB reset alone (``presetn`` low)
  While ``presetn`` is low, ``apb_pready`` is low and the core ignores the
  command request. Streams and rates go on. A command that the core has already
  taken finishes in the core, and its answer is dropped. An access that starts
  soon after ``presetn`` rises waits with ``apb_pready`` low until the APB logic
  leaves reset. A command then waits until the core has finished any command
  from before the reset, and runs after it, so no write is lost.

Shared resources
----------------

===========================================  ==================================
Case                                         Outcome
===========================================  ==================================
Two lanes of a slice finish blocks of the    both are added to the candidate in
same candidate in one cycle                  the same cycle
All four lanes of a slice finish a block     all four are taken; no lane waits
every cycle
Several candidates complete together         their rates leave one a cycle, in
                                             turns by slice and by tag
Table read or write during expansion         cannot happen: APB runs one command
                                             at a time
PROB_WRITE while streams run                 allowed; lane tables change only at
                                             the next expansion
EXPAND while a block is in flight            PSLVERR, nothing changes
Stream word in the cycle the hold rises      refused (``lvl_ready`` low)
===========================================  ==================================

Slice ports
-----------

The slice is hardened once and placed four times. Its ports all lie on its
spine edge, and every input and output is registered inside it.

=============  ===  =====  =====================================================
Port           Dir  Width  Use
=============  ===  =====  =====================================================
``clk``        in   1      core clock
``rst_n``      in   1      synchronous reset from the top's reset tree
``lvl_valid``  in   4      lane word valid
``lvl_data``   in   128    lane words, lane l in bits 32l+31 to 32l
``lvl_ready``  out  4      lane word ready
``blk_valid``  out  4      block rate valid
``blk_data``   out  128    block rates, lane l in bits 32l+31 to 32l
``tbl_we``     in   4      cost table write, one bit per lane, only while
                           ``idle`` is high
``tbl_addr``   in   8      cost table address
``tbl_data``   in   128    cost table word
``lane_hold``  in   1      close lanes at block boundaries
``idle``       out  1      registered: hold seen, and no word in any lane
                           (words caught under the hold included) and no block
                           rate still to send
``scan_en``    in   1      scan shift enable
``scan_in``    in   8      scan chain inputs
``scan_out``   out  8      scan chain outputs
=============  ===  =====  =====================================================

A block rate is {tag[3:0], lane mask[3:0], last, rate[22:0]}, and
``blk_valid`` is high for one cycle per block. A block rate leaves at most 9
cycles after the block's last word is transferred, unless a hold delays the
block. Block rates have no ready, because ``rate_sum`` keeps an accumulator for
every tag and takes all four lanes' block rates every cycle.

The lane streams follow the same valid/ready rule as the top's streams. Because
the slice registers its inputs, its ``lvl_ready`` leaves room in the lane for
the word that the input register still holds.

Words that reach a lane while ``lane_hold`` is high wait in its level buffer,
and once the hold drops the lane works them off before it takes new words. The
words a lane caught are those it took on ``clk`` edges with ``lane_hold`` high,
together with any words of an earlier hold that it had not yet worked off when
this one rose. A lane whose stream offers a word on every edge from the first
one with ``lane_hold`` low refuses it, in one run of cycles, for at most one
cycle more than the words it caught, and not again until the next hold. Because
``lvl_ready`` follows the hold through the hold's input register and its own,
the lane may take up to two words on the first two of those edges before the
run begins. After a hold that rose while such words were still waiting, the run
may be split in two by one word taken as the hold drops, and the bound holds
for both parts together.

For example, an empty 4x4 lane under a hold takes five words: a block of one
level (its level word and its EOB word) and a block of two levels. Both blocks
then wait in its block queue, so ``lvl_ready`` falls. When the stream goes on
with a full block from the first edge with ``lane_hold`` low, the lane refuses
it on five edges and takes the word on the sixth. The other lanes do the same
with such blocks.

In the top at most two words are caught, and a new word reaches a lane two
cycles after the lane sees the hold drop, by which time the caught words are
gone.
