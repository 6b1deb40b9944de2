diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-23 00:02:55.516467607 +0000
+++ b/model/README.rst	2026-12-23 00:19:24.202682713 +0000
@@ -16,7 +16,22 @@
 and call ``block_rate(levels, lane, plane, reference, scan, ctx0,
 tables[lane])`` with the levels as 16-bit words.
 
+A block that ends in zero levels is charged only up to its last nonzero
+level, with the EOB after it, and ``charged_length`` gives that length. A
+block of zeros alone therefore costs the same as an empty block with the same
+fields. This is the rule of release 1.2. Release 1.1 charged every level up to
+the block's ``eob``, so the two give different rates only for blocks that end
+in zeros, which among the older cases occur in ``fields``, ``slice_scans`` and
+``slice_dear``.
+
 For the slice testbench the generator also writes the ``slice_`` cases. Each
 gives the 256 cost words of every lane's table, the four lane streams and the
 block rate words (``pack_block_word``) that each lane must send, priced by
 ``block_rate`` from the cost words as they are written.
+
+The ``trim_`` and ``slice_trim_`` cases put the end of the charged length
+where a lane can get it wrong: at both edges of every band, right after the
+two neighbours of its position have been coded, at 0 in blocks of zeros of
+many lengths, and in full blocks that end in zeros and so have no EOB word.
+They are built after the older cases, from their own seeds, so that every
+older case keeps its streams.
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-23 00:02:55.516260799 +0000
+++ b/model/make_cases.py	2026-12-23 00:30:48.912641303 +0000
@@ -683,6 +683,282 @@
     return case
 
 
+# blocks that end in zeros
+#
+# A block is charged only up to its last nonzero level, so these cases put the
+# charged length L where the lanes can get it wrong: at every band edge, just
+# after the neighbours of position L, at 0 with zeros only, and with zero
+# levels that fill the block so that no EOB word follows.
+
+def band_edges(lane):
+    """Scan indices at both ends of every band, and one inside the last."""
+    size = model.SIZES[lane] ** 2
+    edges = {0, 1, 2, 3, 5, 6, 9, 10, size - 1}
+    if size == 16:
+        edges |= {12, 13}
+    else:
+        edges |= {14, 15, size // 2}
+    return sorted(edges)
+
+
+def random_fields(rng, scan=None):
+    return {"plane": rng.randrange(2), "reference": rng.randrange(2),
+            "scan": rng.randrange(4) if scan is None else scan, "ctx0": rng.randrange(4)}
+
+
+def ended_block(rng, charged, zeros, scan=None, zero_share=0.25):
+    """Dense levels whose last nonzero one is at charged - 1, then zeros."""
+    levels = dense_levels(rng, charged, zero_share) + [0] * zeros
+    return Block(levels, **random_fields(rng, scan))
+
+
+def zero_block(rng, count):
+    return Block([0] * count, **random_fields(rng))
+
+
+def trimmed_blocks(rng, lane):
+    """Blocks of one lane that end in zeros, shuffled among blocks that do not."""
+    size = model.SIZES[lane] ** 2
+    blocks = []
+
+    # charged length at every band edge, then few or many zeros
+    for charged in band_edges(lane):
+        room = size - charged
+        counts = {1, min(2, room), rng.randint(1, min(room, 40))}
+        if lane < 3 or charged in (0, 1, size // 2):
+            counts.add(room)
+        for zeros in sorted(counts):
+            blocks.append(ended_block(rng, charged, zeros, scan=len(blocks) % 4))
+        if charged:
+            blocks.append(ended_block(rng, charged, 0))
+    blocks.append(ended_block(rng, size, 0))
+
+    # the examples of the interface specification
+    if lane == 0:
+        blocks.append(Block([3, 0, 1, 0, 0], **random_fields(rng, scan=0)))
+        blocks.append(ended_block(rng, 12, 4, scan=0))
+        blocks.append(ended_block(rng, 16, 0, scan=0))
+
+    # zeros only
+    for count in sorted({1, 2, 3, size // 2, size - 1, size}):
+        blocks.append(zero_block(rng, count))
+
+    # a zero first
+    for zeros in (0, 1, 3):
+        levels = [0] + dense_levels(rng, rng.randint(1, min(size - 4, 24))) + [0] * zeros
+        blocks.append(Block(levels, **random_fields(rng)))
+    blocks.append(Block([0, 0, 0, rng.choice((1, -2, 40))], **random_fields(rng)))
+    blocks.append(Block([0] * (min(size, 64) - 1) + [rng.choice((1, -1, 7))], **random_fields(rng)))
+
+    # the largest levels just before the zeros, -32768 among them
+    for level in (-32768, rng.choice(LARGEST)):
+        levels = dense_levels(rng, rng.randint(0, 6)) + [level] + [0] * rng.randint(1, 3)
+        blocks.append(Block(levels, **random_fields(rng)))
+
+    rng.shuffle(blocks)
+    return blocks
+
+
+def near_neighbour_places(lane, scan):
+    """Scan indices whose nearer neighbour lies one or two places back."""
+    n = model.SIZES[lane]
+    scan = model.lane_scan(lane, scan)
+    order = model.scan_order(n, scan)
+    place = {position: c for c, position in enumerate(order)}
+    found = {1: [], 2: []}
+    for c in range(1, n * n):
+        a, b = model.neighbours(n, scan, order[c])
+        back = c - max(place[a], place[b])
+        if back in found:
+            found[back].append(c)
+    return found
+
+
+def neighbour_blocks(rng, lane):
+    """Blocks charged up to a place whose nearer neighbour was coded one or
+    two places before it, with a level of class 1 to 5 at both neighbours."""
+    n = model.SIZES[lane]
+    size = n * n
+    blocks = []
+    for scan in range(2 if lane == 3 else 4):
+        used = model.lane_scan(lane, scan)
+        order = model.scan_order(n, used)
+        place = {position: c for c, position in enumerate(order)}
+        for places in near_neighbour_places(lane, scan).values():
+            if lane > 0:
+                places = sorted(set(places[:3] + places[-1:] + rng.sample(places, min(1, len(places)))))
+            for charged in places:
+                levels = dense_levels(rng, charged, 0.2)
+                for neighbour in model.neighbours(n, used, order[charged]):
+                    low, high = CLASS_MAGNITUDES[rng.randrange(1, 6)]
+                    levels[place[neighbour]] = rng.randint(low, high) * rng.choice((1, -1))
+                room = size - charged
+                zeros = rng.choice((1, 1, 2, 3, rng.randint(1, room), room))
+                blocks.append(Block(levels + [0] * min(zeros, room), **random_fields(rng, scan)))
+    rng.shuffle(blocks)
+    return blocks
+
+
+SHORT_SHAPES = ((), (1,), (0,), (1, 0), (0, 0), (0, 1), (1, 1), (1, 0, 0), (0, 1, 0), (0, 0, 0),
+                (1, 1, 0), (0, 0, 1))
+
+
+def short_block(rng, words):
+    """A block of one to four words, often ending in zeros."""
+    shape = rng.choice([shape for shape in SHORT_SHAPES if len(shape) == words - 1])
+    levels = [rng.choice((1, -1, 2, -3, 7, -40, 300)) if nonzero else 0 for nonzero in shape]
+    return Block(levels, **random_fields(rng))
+
+
+def end_in_zeros(rng, block, share):
+    """Block with its last levels set to zero, and with its words kept."""
+    count = len(block.levels)
+    if not count or rng.random() >= share:
+        return block
+    roll = rng.random()
+    if roll < 0.45:
+        zeros = 1
+    elif roll < 0.65:
+        zeros = 2
+    elif roll < 0.85:
+        zeros = rng.randint(3, max(3, count // 2))
+    elif roll < 0.95:
+        zeros = rng.randint(count // 2, count)
+    else:
+        zeros = count
+    zeros = min(zeros, count)
+    levels = block.levels[:count - zeros] + [0] * zeros
+    return Block(levels, block.plane, block.reference, block.scan, block.ctx0)
+
+
+class TrailingCase(Case):
+    """Case whose blocks end in zeros at random, for the natural fills."""
+
+    def __init__(self, name, frame, tables, purpose, trailing_seed, share=0.6, **options):
+        super().__init__(name, frame, tables, purpose, **options)
+        self.trailing = random.Random(trailing_seed)
+        self.share = share
+
+    def add(self, slice_index, lanes, tag=None):
+        lanes = {lane: [end_in_zeros(self.trailing, block, self.share) for block in blocks]
+                 for lane, blocks in lanes.items()}
+        return super().add(slice_index, lanes, tag)
+
+
+def add_by_lane_clock(case, slice_index, pending, count=1):
+    """Adds candidates of count blocks, each on the lane furthest behind."""
+    while any(pending.values()):
+        lane = min((lane for lane in pending if pending[lane]),
+                   key=lambda lane: case.lane_clock(slice_index, lane))
+        blocks, pending[lane] = pending[lane][:count], pending[lane][count:]
+        case.add(slice_index, {lane: empties_first(blocks)})
+
+
+def case_trim_blocks(tables):
+    rng = random.Random(1401)
+    case = Case("trim_blocks", 0, tables,
+                "blocks ending in zeros, charged up to every band edge on every lane and scan, zeros "
+                "only, a zero first, the specification's examples", junk_seed=1402)
+    pending = [{lane: [] for lane in range(4)} for _ in range(4)]
+    for lane in range(4):
+        for index, block in enumerate(trimmed_blocks(rng, lane)):
+            pending[index % 4][lane].append(block)
+    for slice_index in range(4):
+        add_by_lane_clock(case, slice_index, pending[slice_index])
+
+        # trimmed and untrimmed blocks in one candidate on all four lanes
+        for _ in range(3):
+            lanes = {}
+            for lane in range(4):
+                size = model.SIZES[lane] ** 2
+                charged = rng.randint(1, min(size - 1, 30))
+                blocks = [ended_block(rng, charged, rng.randint(1, min(3, size - charged))),
+                          ended_block(rng, charged, 0),
+                          zero_block(rng, rng.randint(1, 4))]
+                rng.shuffle(blocks)
+                lanes[lane] = blocks[:rng.randint(2, 3)]
+            case.add(slice_index, lanes)
+    return case
+
+
+def case_trim_neighbours(tables):
+    rng = random.Random(1411)
+    case = Case("trim_neighbours", 1, tables,
+                "blocks ending in zeros whose first zero has its neighbours coded one and two places "
+                "before it, every scan")
+    pending = [{lane: [] for lane in range(4)} for _ in range(4)]
+    for lane in range(4):
+        for index, block in enumerate(neighbour_blocks(rng, lane)):
+            pending[index % 4][lane].append(block)
+    for slice_index in range(4):
+        add_by_lane_clock(case, slice_index, pending[slice_index], count=2)
+    return case
+
+
+def case_trim_short(tables):
+    rng = random.Random(1421)
+    case = Case("trim_short", 0, tables, "blocks of one to four words back to back on every lane, "
+                "most ending in zeros")
+
+    def fill(room):
+        blocks = []
+        while room:
+            words = rng.randint(1, min(4, room))
+            blocks.append(short_block(rng, words))
+            room -= words
+        return empties_first(blocks)
+
+    for slice_index in range(4):
+        clocks = case.clock[slice_index]
+        while min(clocks) < 300:
+            if rng.random() < 0.7:
+                end = max(clocks) + rng.randint(4, 14)
+                case.add(slice_index, {lane: fill(end - clocks[lane]) for lane in range(4)})
+            else:
+                lane = min(range(4), key=lambda lane: clocks[lane])
+                case.add(slice_index, {lane: fill(rng.randint(1, 6))})
+    return case
+
+
+def case_trim_isolated(tables):
+    rng = random.Random(1431)
+    case = Case("trim_isolated", 0, tables,
+                "candidates ending in zeros sent one at a time, for the latency figure", one_at_a_time=True)
+    for slice_index in range(4):
+        for lane in range(4):
+            size = model.SIZES[lane] ** 2
+            case.add(slice_index, {lane: [ended_block(rng, rng.randint(1, 4), rng.randint(1, 3))]})
+            case.add(slice_index, {lane: [zero_block(rng, rng.randint(1, 3))]})
+            charged = rng.randint(size // 2, size - 1)
+            case.add(slice_index, {lane: [ended_block(rng, charged, size - charged)]})
+
+            # the longest run of zeros, alone or after a level, in two slices each
+            if lane < 3 or slice_index % 2:
+                case.add(slice_index, {lane: [ended_block(rng, 1, size - 1)]})
+            if lane < 3 or not slice_index % 2:
+                case.add(slice_index, {lane: [zero_block(rng, size)]})
+
+            blocks = [Block([]), ended_block(rng, 3, 2), ended_block(rng, 5, 0), zero_block(rng, 2)]
+            case.add(slice_index, {lane: blocks})
+
+        # all four lanes
+        case.add(slice_index, {lane: [ended_block(rng, rng.randint(1, 12), rng.randint(1, 4))]
+                               for lane in range(4)})
+        case.add(slice_index, {lane: [zero_block(rng, rng.randint(1, 6))] for lane in range(4)})
+        case.add(slice_index, {lane: [ended_block(rng, 1, 1)] if lane % 2 else [ended_block(rng, 2, 0)]
+                               for lane in range(4)})
+    return case
+
+
+def case_trim_workload(tables):
+    rng = random.Random(1441)
+    case = TrailingCase("trim_workload", 0, tables,
+                        "all sixteen streams busy with natural traffic, most blocks ending in zeros",
+                        1442, junk_seed=1443)
+    fill_natural(case, rng, 2500)
+    return case
+
+
 # slice cases
 #
 # The slice bench drives one slice at its own ports: four lane streams, the
@@ -890,6 +1166,60 @@
     return first, second, mixed
 
 
+class TrailingSliceCase(SliceCase):
+    """Slice case whose blocks end in zeros at random, for the natural fills."""
+
+    def __init__(self, name, tables, source, purpose, seed, trailing_seed, share=0.6, junk_seed=None):
+        super().__init__(name, tables, source, purpose, seed, junk_seed)
+        self.trailing = random.Random(trailing_seed)
+        self.share = share
+
+    def add(self, lane, block):
+        super().add(lane, end_in_zeros(self.trailing, block, self.share))
+
+
+def slice_trim_blocks(tables):
+    rng = random.Random(1451)
+    case = SliceCase("slice_trim_blocks", lane_tables(tables, 1, rng), "frame 1",
+                     "blocks ending in zeros, charged up to every band edge in every scan, zeros only, "
+                     "a zero first, the specification's examples", 1452, junk_seed=1453)
+    for lane in range(model.LANES):
+        for block in trimmed_blocks(rng, lane):
+            case.add(lane, block)
+    return case
+
+
+def slice_trim_neighbours(tables):
+    rng = random.Random(1461)
+    case = SliceCase("slice_trim_neighbours", lane_tables(tables, 0, rng), "frame 0",
+                     "blocks ending in zeros whose first zero has its neighbours coded one and two places "
+                     "before it", 1462)
+    for lane in range(model.LANES):
+        for block in neighbour_blocks(rng, lane):
+            case.add(lane, block)
+    return case
+
+
+def slice_trim_short(tables):
+    rng = random.Random(1471)
+    case = SliceCase("slice_trim_short", lane_tables(tables, 0, rng), "frame 0",
+                     "blocks of one to four words back to back, most ending in zeros", 1472)
+    for lane in range(model.LANES):
+        for _ in range(250):
+            case.add(lane, short_block(rng, rng.randint(1, 4)))
+    return case
+
+
+def slice_trim_workload(tables):
+    rng = random.Random(1481)
+    case = TrailingSliceCase("slice_trim_workload", lane_tables(tables, 0, rng), "frame 0",
+                             "every lane busy with natural traffic, most blocks ending in zeros", 1482, 1483,
+                             junk_seed=1484)
+    for lane in range(model.LANES):
+        fill_lane(case, rng, lane, 3000)
+    return case
+
+
 SLICE_BUILDERS = {
     "slice_workload": slice_workload,
     "slice_scans": slice_scans,
@@ -898,6 +1228,10 @@
     "slice_holds": slice_holds,
     "slice_catches": slice_catches,
     "slice_frames": slice_frames,
+    "slice_trim_blocks": slice_trim_blocks,
+    "slice_trim_neighbours": slice_trim_neighbours,
+    "slice_trim_short": slice_trim_short,
+    "slice_trim_workload": slice_trim_workload,
 }
 
 
@@ -985,17 +1319,19 @@
 all for ``$readmemh``. Every case uses the same tables except ``saturate``,
 whose chroma inter groups of frame 0 and the Pareto word for p2 = 255 hold
 255 everywhere, so that its candidate reaches the 26-bit limit in as few
-cycles as the four lanes allow. In ``workload``, ``backpressure`` and
-``fields`` the bits that a lane ignores (bits 31 to 17 after a block's first
-word, and the level of an EOB word) hold random values.
+cycles as the four lanes allow. In ``workload``, ``backpressure``,
+``fields``, ``trim_blocks`` and ``trim_workload`` the bits that a lane ignores
+(bits 31 to 17 after a block's first word, and the level of an EOB word) hold
+random values. The ``trim_`` cases end blocks in zero levels, which cost
+nothing after a block's last nonzero level.
 
 Words are counted per busy stream. Cycles and busy share are estimates for
 the testbench playing the case with no gaps and every rate back 18 cycles
-after its candidate's last word, and ``isolated`` one candidate at a time.
-The busy share is the lowest share of cycles, over the streams, with a word
-taken between a stream's first and last word. Where it is 100%, no stream
-waits for a reused tag, so any lower figure in simulation comes from the
-design or the testbench.
+after its candidate's last word, and ``isolated`` and ``trim_isolated`` one
+candidate at a time. The busy share is the lowest share of cycles, over the
+streams, with a word taken between a stream's first and last word. Where it is
+100%, no stream waits for a reused tag, so any lower figure in simulation
+comes from the design or the testbench.
 
 """
 
@@ -1024,9 +1360,10 @@
 frame given below, and the words that expansion never writes (contexts 6 and
 7, bands 6 and 7) hold random costs that no lane may read. Tag, mask and last
 are random in every block, since the slice only passes them on. In
-``slice_workload``, ``slice_scans`` and ``slice_frame_a`` the bits that a lane
-ignores hold random values. ``slice_frame_b`` and ``slice_mixed`` play the
-streams of ``slice_frame_a`` with other tables.
+``slice_workload``, ``slice_scans``, ``slice_frame_a``, ``slice_trim_blocks``
+and ``slice_trim_workload`` the bits that a lane ignores hold random values.
+``slice_frame_b`` and ``slice_mixed`` play the streams of ``slice_frame_a``
+with other tables.
 
 """
 
@@ -1066,6 +1403,11 @@
     "eob_one": case_eob_one,
     "fields": case_fields,
     "holds": case_holds,
+    "trim_blocks": case_trim_blocks,
+    "trim_neighbours": case_trim_neighbours,
+    "trim_short": case_trim_short,
+    "trim_isolated": case_trim_isolated,
+    "trim_workload": case_trim_workload,
 }
 
 
diff -ruN a/model/rate_model.py b/model/rate_model.py
--- a/model/rate_model.py	2026-12-23 00:02:55.516362269 +0000
+++ b/model/rate_model.py	2026-12-23 00:05:01.019570437 +0000
@@ -278,11 +278,20 @@
 
 # block and candidate rates
 
+def charged_length(levels):
+    """One past the scan index of the last nonzero level, or 0."""
+    for c in range(len(levels), 0, -1):
+        if magnitude(levels[c - 1]):
+            return c
+    return 0
+
+
 def block_rate(levels, lane, plane, reference, scan, ctx0, table):
     n = SIZES[lane]
     size = n * n
     if len(levels) > size:
         raise ValueError("block longer than its size")
+    levels = levels[:charged_length(levels)]
     scan = lane_scan(lane, scan)
     order = scan_order(n, scan)
     pairs = neighbour_table(n, scan)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 00:02:55.516408536 +0000
+++ b/model/test_model.py	2026-12-23 00:05:20.268023775 +0000
@@ -173,7 +173,8 @@
         self.assertEqual(self.rate([1] * 16), 639)
 
     def test_zero_last_level(self):
-        self.assertEqual(self.rate([1, 0]), 153)
+        # 39 at position 0, then EOB at c1 band 1 ctx 1 instead of a ZERO there
+        self.assertEqual(self.rate([1, 0]), 150)
 
     def test_empty_block(self):
         self.assertEqual(self.rate([], ctx0=2), 102)
@@ -192,6 +193,77 @@
         self.assertEqual(rate, 1024 * 850)
 
 
+class TrailingZeros(unittest.TestCase):
+    table = marked_table()
+
+    def rate(self, levels, lane=0, scan=0, ctx0=0, plane=0, reference=0):
+        return m.block_rate([level & 0xFFFF for level in levels], lane, plane, reference, scan, ctx0,
+                            self.table)
+
+    def test_charged_length(self):
+        self.assertEqual(m.charged_length([3, 0, 1, 0, 0]), 3)
+        self.assertEqual(m.charged_length([0, 0, 0]), 0)
+        self.assertEqual(m.charged_length([]), 0)
+        self.assertEqual(m.charged_length([0, 0, 2]), 3)
+        self.assertEqual(m.charged_length([1, 0x8000, 0]), 2)
+
+    def test_short_block(self):
+        # c0 ctx 0 THREE 59, c1 ctx 3 ZERO 3, c2 ctx 3 ONE after ZERO 41,
+        # EOB at (0,2) band 2, left is (0,1) of class 0: ctx 0, 120
+        self.assertEqual(self.rate([3, 0, 1, 0, 0]), 223)
+        self.assertEqual(self.rate([3, 0, 1]), 223)
+
+    def test_full_block_ending_in_zeros(self):
+        # 39 at position 0, 11 x 40, then EOB at c12 = (3,1) band 4 ctx 1, 141
+        self.assertEqual(self.rate([1] * 12 + [0] * 4), 620)
+        self.assertEqual(self.rate([1] * 12), 620)
+
+    def test_full_block_ending_nonzero(self):
+        self.assertEqual(self.rate([1] * 16), 639)
+        # -32768 reads as 16,450 and is charged as CAT6 at c15: MORE 1 + 120 + 8 + 394
+        self.assertEqual(self.rate([1] * 15 + [-32768]), 639 - 40 + 523)
+
+    def test_zero_first(self):
+        # c0 ctx 1 ZERO 3, c1 ctx 0 ONE after ZERO 38, c2 ctx 0 ZERO 3,
+        # c3 ctx 1 TWO after ZERO 49, EOB at (1,1) band 2 ctx 1, 121
+        self.assertEqual(self.rate([0, 1, 0, 2, 0, 0], ctx0=1), 214)
+        self.assertEqual(self.rate([0, 1, 0, 2], ctx0=1), 214)
+
+    def test_zeros_cost_an_empty_block(self):
+        for lane in range(4):
+            size = m.SIZES[lane] ** 2
+            for count in sorted({1, 2, 5, size - 1, size}):
+                for scan in range(4):
+                    for ctx0 in range(4):
+                        fields = dict(lane=lane, scan=scan, ctx0=ctx0, plane=lane % 2, reference=scan % 2)
+                        self.assertEqual(self.rate([0] * count, **fields), self.rate([], **fields),
+                                         "lane %d, %d zeros" % (lane, count))
+        # EOB at band 0 context 2
+        self.assertEqual(self.rate([0] * 16, ctx0=2), 102)
+        self.assertEqual(self.rate([0] * 1024, lane=3, ctx0=3), 102)
+
+    def test_trailing_zeros_change_nothing(self):
+        levels = [5, -1, 0, 2, 0, 0, 1, 3, 0, 1, -2, 0, 0, 7, 1]
+        for lane in range(4):
+            room = m.SIZES[lane] ** 2 - len(levels)
+            for scan in range(3):
+                for extra in (1, 2, 9, room):
+                    if extra <= room:
+                        self.assertEqual(self.rate(levels + [0] * extra, lane=lane, scan=scan),
+                                         self.rate(levels, lane=lane, scan=scan))
+
+    def test_case_with_trailing_zero(self):
+        table_prob = [0x80808080808080808080808080808080] * 256
+        pareto = [0x8080808080808080] * 256
+        head = (1 << 17) | (0b0001 << 22)
+        streams = [[] for _ in range(16)]
+        cids = [[] for _ in range(16)]
+        # MORE 8 + ONE 16 + sign 8, EOB at c1 8; the zero level and its EOB word cost nothing
+        streams[0] = [head | 1, 0, m.EOB_BIT]
+        cids[0] = [0, 0, 0]
+        self.assertEqual(m.case_rates(streams, cids, 1, table_prob, pareto, 0), [40])
+
+
 class Saturation(unittest.TestCase):
     def test_block(self):
         self.assertEqual(m.saturate_block(1 << 23), (1 << 23) - 1)
