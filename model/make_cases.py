#!/usr/bin/env python3
"""Writes every test case under tests/cases/ from fixed seeds.

Each case of the top gets its own probability and Pareto tables, sixteen
streams of words with the candidate id of every word, and the expected rate
words from the reference model. Each slice case gets four lane cost tables,
four lane streams and the block rate words that each lane must send. Run it
from anywhere; it rewrites every case and the case list in
tests/cases/README.rst.
"""

import argparse
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rate_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
LATENCY = 18

# eob kinds and the share of each in natural traffic
EOB_MIX = (("empty", 10), ("short", 25), ("mid", 30), ("long", 25), ("full", 10))


# tables

def clip(value, low=1, high=255):
    return max(low, min(high, int(round(value))))


def set_byte(word, index, value):
    return (word & ~(0xFF << (8 * index))) | ((value & 0xFF) << (8 * index))


def natural_probabilities(rng, size, plane, reference, band, context):
    lift = 10 * plane + 8 * reference - 4 * size
    p0 = 232 - 22 * band - 9 * context + lift + rng.gauss(0, 12)
    p1 = 212 - 16 * band - 21 * context + lift + rng.gauss(0, 12)
    p2 = 172 - 8 * band - 17 * context + lift / 2 + rng.gauss(0, 12)
    return clip(p0, 2, 254), clip(p1, 2, 254), clip(p2, 2, 254)


def used_slots():
    """Slots that a lane can read: band 0 has contexts 0 to 2 only."""
    return [slot for slot in range(36) if slot >= 6 or slot < 3]


def make_prob_table(rng, specials=12):
    words = [rng.getrandbits(128) for _ in range(256)]
    frame0 = {}
    for size in range(4):
        for plane in range(2):
            for reference in range(2):
                for slot in range(36):
                    frame0[size, plane, reference, slot] = natural_probabilities(
                        rng, size, plane, reference, slot // 6, slot % 6)

    values = {}
    for key, triple in frame0.items():
        values[(0,) + key] = list(triple)
        values[(1,) + key] = [clip(p + rng.gauss(0, 28), 2, 254) for p in triple]

    # odd bytes: 0 (read as 1), 1 and 255
    slots = used_slots()
    for frame in range(2):
        for count in range(specials):
            size = count % 4
            key = (frame, size, rng.randrange(2), rng.randrange(2), rng.choice(slots[3:15]))
            values[key][rng.randrange(3)] = (0, 1, 255)[count % 3]

    for (frame, size, plane, reference, slot), triple in values.items():
        address = model.probability_address(frame, size, plane, reference, slot // 5)
        for k, p in enumerate(triple):
            words[address] = set_byte(words[address], 3 * (slot % 5) + k, p)
    return words


def make_pareto_table(rng):
    words = []
    for p2 in range(1, 256):
        top = 0.55 * p2 + 100 + rng.gauss(0, 6)
        row = [clip(top * (1 - 0.075 * k) + rng.gauss(0, 5)) for k in range(8)]
        word = 0
        for k, n in enumerate(row):
            word = set_byte(word, k, n)
        words.append(word)

    # odd bytes: 0 (read as 1), 1 and 255
    for count in range(9):
        row = rng.randrange(255)
        words[row] = set_byte(words[row], rng.randrange(8), (0, 1, 255)[count % 3])
    words.append(rng.getrandbits(64))
    return words


def make_tables(seed):
    rng = random.Random(seed)
    return make_prob_table(rng), make_pareto_table(rng)


# levels

def natural_levels(rng, eob):
    levels = []
    for c in range(eob):
        t = c / max(1, eob)
        if rng.random() < 0.08 + 0.5 * t:
            levels.append(0)
            continue
        mean = 1 + 7 * (1 - t) ** 2
        mag = 1 + int(rng.expovariate(1 / mean))
        roll = rng.random()
        if roll < 0.004:
            mag = rng.randint(67, model.MAX_LEVEL)
        elif roll < 0.03:
            mag = rng.randint(11, 300)
        levels.append(mag if rng.random() < 0.5 else -mag)
    if levels and levels[-1] == 0:
        levels[-1] = rng.choice((1, -1, 1, 2, -3))
    return levels


CLASS_MAGNITUDES = ((0, 0), (1, 1), (2, 2), (3, 4), (5, 10), (11, 400))


def dense_levels(rng, eob, zero_share=0.25):
    """Levels that spread over every energy class, for context tests."""
    levels = []
    for _ in range(eob):
        if rng.random() < zero_share:
            levels.append(0)
            continue
        low, high = CLASS_MAGNITUDES[rng.randrange(1, 6)]
        mag = rng.randint(low, high)
        levels.append(mag if rng.random() < 0.5 else -mag)
    if levels and levels[-1] == 0:
        levels[-1] = rng.choice((1, -2, 5, -12))
    return levels


def pick_eob(rng, lane, kind):
    size = model.SIZES[lane] ** 2
    if kind == "empty":
        return 0
    if kind == "short":
        return rng.randint(1, 4)
    if kind == "mid":
        return rng.randint(5, max(5, size // 3))
    if kind == "long":
        return rng.randint(size // 3 + 1, size - 1)
    return size


def pick_kind(rng, mix=EOB_MIX):
    return rng.choices([kind for kind, _ in mix], [weight for _, weight in mix])[0]


# blocks and cases

class Block:
    def __init__(self, levels, plane=0, reference=0, scan=0, ctx0=0):
        self.levels = list(levels)
        self.plane = plane
        self.reference = reference
        self.scan = scan
        self.ctx0 = ctx0


def random_block(rng, lane, kind, scan_choices=(0, 0, 1, 2), ctx_choices=(0, 1, 2)):
    eob = pick_eob(rng, lane, kind)
    return Block(natural_levels(rng, eob), rng.randrange(2), rng.randrange(2),
                 rng.choice(scan_choices), rng.choice(ctx_choices))


def empties_first(blocks):
    return [b for b in blocks if not b.levels] + [b for b in blocks if b.levels]


class Case:
    def __init__(self, name, frame, tables, purpose, junk_seed=None, one_at_a_time=False):
        self.name = name
        self.frame = frame
        self.prob, self.pareto = tables
        self.purpose = purpose
        self.junk = random.Random(junk_seed) if junk_seed is not None else None
        self.one_at_a_time = one_at_a_time
        self.streams = [[] for _ in range(model.STREAMS)]
        self.cids = [[] for _ in range(model.STREAMS)]
        self.candidates = []
        self.clock = [[0] * model.LANES for _ in range(model.SLICES)]
        self.tag_free = [[0] * 16 for _ in range(model.SLICES)]

    def lane_clock(self, slice_index, lane):
        return self.clock[slice_index][lane]

    def add(self, slice_index, lanes, tag=None):
        """Adds a candidate: lanes maps a lane to its blocks in order."""
        lanes = {lane: blocks for lane, blocks in lanes.items() if blocks}
        if not lanes:
            raise ValueError("candidate without blocks")
        mask = sum(1 << lane for lane in lanes)
        if tag is None:
            free = self.tag_free[slice_index]
            tag = min(range(16), key=lambda t: (free[t], t))
        cid = len(self.candidates)
        self.candidates.append((slice_index, tag, mask))

        end = 0
        for lane, blocks in lanes.items():
            if blocks != empties_first(blocks):
                raise ValueError("%s: empty block after a level on lane %d" % (self.name, lane))
            stream = 4 * slice_index + lane
            for index, block in enumerate(blocks):
                words = self.block_words(lane, block, tag, mask, index == len(blocks) - 1)
                self.streams[stream].extend(words)
                self.cids[stream].extend([cid] * len(words))
                self.clock[slice_index][lane] += len(words)
            end = max(end, self.clock[slice_index][lane])
        self.tag_free[slice_index][tag] = end + LATENCY
        return cid

    def block_words(self, lane, block, tag, mask, last):
        size = model.SIZES[lane] ** 2
        if len(block.levels) > size:
            raise ValueError("too many levels for lane %d" % lane)
        head = (block.ctx0 << 30) | (block.scan << 28) | (block.reference << 27) \
            | (block.plane << 26) | (mask << 22) | (tag << 18) | (last << 17)
        words = []
        for level in block.levels:
            words.append(self.upper(head, not words) | (level & 0xFFFF))
        if len(block.levels) < size:
            level_bits = self.junk.getrandbits(16) if self.junk else 0
            words.append(self.upper(head, not words) | model.EOB_BIT | level_bits)
        return words

    def upper(self, head, first):
        """Bits 31:17 of a word; they are read on a block's first word only."""
        if first or self.junk is None:
            return head
        return self.junk.getrandbits(15) << 17

    def expected(self, frame=None):
        frame = self.frame if frame is None else frame
        return model.case_rates(self.streams, self.cids, len(self.candidates),
                                self.prob, self.pareto, frame)


# schedule estimate

def estimate_cycles(case):
    """Cycles to play a case as the testbench does, with no gaps and rates
    back LATENCY cycles after a candidate's last word, and the lowest share
    of cycles with a word between a stream's first and last word."""
    count = len(case.candidates)
    before = [None] * count
    if case.one_at_a_time:
        before = [cid - 1 if cid else None for cid in range(count)]
    else:
        latest = {}
        for cid, (slice_index, tag, _) in enumerate(case.candidates):
            before[cid] = latest.get((slice_index, tag))
            latest[slice_index, tag] = cid
    left = [0] * count
    for cids in case.cids:
        for cid in cids:
            left[cid] += 1
    done = [None] * count
    position = [0] * model.STREAMS
    first = [None] * model.STREAMS
    last = [None] * model.STREAMS
    cycle = 0
    idle_cycles = 0
    while any(position[s] < len(case.cids[s]) for s in range(model.STREAMS)):
        moved = False
        for s in range(model.STREAMS):
            if position[s] >= len(case.cids[s]):
                continue
            cid = case.cids[s][position[s]]
            waits = before[cid]
            if waits is not None and (done[waits] is None or done[waits] > cycle):
                continue
            position[s] += 1
            moved = True
            if first[s] is None:
                first[s] = cycle
            last[s] = cycle
            left[cid] -= 1
            if not left[cid]:
                done[cid] = cycle + LATENCY
        idle_cycles = 0 if moved else idle_cycles + 1
        if idle_cycles > 4 * LATENCY:
            raise RuntimeError("%s: streams deadlock at cycle %d" % (case.name, cycle))
        cycle += 1
    shares = [len(case.cids[s]) / (last[s] - first[s] + 1)
              for s in range(model.STREAMS) if case.cids[s]]
    return max(done) + 1, min(shares)


# cases

def case_smoke(tables):
    rng = random.Random(101)
    case = Case("smoke", 0, tables, "a handful of small candidates on a few streams")
    case.add(0, {0: [Block([3, 0, -1])]})
    case.add(0, {1: [Block([1, 2, 0, 0, -1], plane=1)]})
    case.add(0, {0: [Block([2, -1], reference=1)], 1: [Block([], ctx0=1), Block([5, 1, 0, 1])]})
    case.add(1, {2: [Block(natural_levels(rng, 12), scan=1, ctx0=2)]})
    case.add(3, {3: [Block(natural_levels(rng, 20), plane=1, reference=1)]})
    case.add(2, {0: [Block([])]})
    case.add(2, {0: [Block([-7, 12, 0, 1], scan=2)], 2: [Block([1], ctx0=1)]})
    return case


def case_isolated(tables):
    rng = random.Random(202)
    case = Case("isolated", 0, tables,
                "candidates sent one at a time, for the latency figure", one_at_a_time=True)
    for slice_index in range(4):
        for lane in range(4):
            # full block, nonzero at the end
            block = random_block(rng, lane, "full")
            block.levels[-1] = rng.choice((1, -1, 3, -9))
            case.add(slice_index, {lane: [block]})

            # short and single-level blocks
            case.add(slice_index, {lane: [random_block(rng, lane, "short")]})
            case.add(slice_index, {lane: [Block([rng.choice((1, -1, 2))], ctx0=rng.randrange(3))]})

            # several blocks on one lane, empty ones first
            blocks = [random_block(rng, lane, kind) for kind in ("empty", "empty", "short", "mid", "mid")]
            case.add(slice_index, {lane: empties_first(blocks)})

        # blocks on all four lanes
        case.add(slice_index, {lane: [random_block(rng, lane, rng.choice(("short", "mid")))]
                               for lane in range(4)})
        case.add(slice_index, {lane: empties_first([random_block(rng, lane, kind)
                                                    for kind in ("empty", "mid", "long")])
                               for lane in range(4)})
        case.add(slice_index, {lane: [random_block(rng, lane, "full")] for lane in range(4)})

        # all-zero chroma ahead of the luma
        chroma = [Block([], plane=1, ctx0=rng.randrange(3)) for _ in range(6)]
        case.add(slice_index, {0: chroma + [random_block(rng, 0, "mid")],
                               2: [Block([], plane=1)] * 3 + [random_block(rng, 2, "long")]})

        # lanes 1 and 3 only, and a candidate without any level
        case.add(slice_index, {1: [random_block(rng, 1, "long")], 3: [random_block(rng, 3, "mid")]})
        case.add(slice_index, {lane: [Block([])] * (lane + 1) for lane in range(4)})
    return case


def blocks_until(rng, lane, room):
    """Natural blocks that fill close to room words on one lane."""
    size = model.SIZES[lane] ** 2
    blocks = []
    while room > 0 and len(blocks) < 64:
        block = random_block(rng, lane, pick_kind(rng))
        words = min(len(block.levels) + 1, size)
        if words > room:
            block.levels = natural_levels(rng, room - 1)
            words = room
        blocks.append(block)
        room -= words
    return empties_first(blocks)


def fill_natural(case, rng, target, window=48, lane_weights=(55, 20, 10, 15), spread=200, duration=60):
    """Keeps every lane of every slice busy up to target words.

    A candidate on several lanes fills each of them up to a common end, so
    the lanes stay close in time and reused tags seldom hold a stream back.
    """
    for slice_index in range(4):
        while True:
            clocks = case.clock[slice_index]
            open_lanes = [lane for lane in range(4) if clocks[lane] < target]
            if not open_lanes:
                break
            lowest = min(open_lanes, key=lambda lane: clocks[lane])
            width = rng.choices((1, 2, 3, 4), lane_weights)[0]
            if width == 4 and len(open_lanes) == 4 and max(clocks) - min(clocks) <= spread:
                chosen = open_lanes
            else:
                near = [lane for lane in open_lanes
                        if lane != lowest and clocks[lane] <= clocks[lowest] + window]
                chosen = [lowest] + rng.sample(near, min(len(near), width - 1))

            if len(chosen) == 1:
                count = rng.choices((1, 2, 3, 4), (70, 18, 8, 4))[0]
                blocks = []
                room = target - clocks[lowest]
                while len(blocks) < count and room > 0:
                    blocks.append(random_block(rng, lowest, pick_kind(rng)))
                    room -= min(len(blocks[-1].levels) + 1, model.SIZES[lowest] ** 2)
                lanes = {lowest: empties_first(blocks)}
            else:
                end = max(clocks[lane] for lane in chosen) + rng.randint(8, duration)
                lanes = {lane: blocks_until(rng, lane, end - clocks[lane]) for lane in chosen}
            case.add(slice_index, lanes)


def case_workload(tables):
    rng = random.Random(303)
    case = Case("workload", 0, tables, "all sixteen streams busy, mixed traffic, tags reused",
                junk_seed=304)
    fill_natural(case, rng, 6000)
    return case


def case_backpressure(tables):
    rng = random.Random(404)
    case = Case("backpressure", 1, tables, "shorter workload for egress back-pressure",
                junk_seed=405)
    fill_natural(case, rng, 2000)
    return case


def case_turns(tables):
    rng = random.Random(1212)
    case = Case("turns", 1, tables, "slices 1 to 3 keep short candidates waiting while slice 0 sends one "
                "at a time, for the slices' turns at egress")

    # slice 0 reuses one tag, so the testbench holds each candidate back
    # until the one before has had its rate
    for _ in range(40):
        chosen = rng.sample(range(4), rng.randint(1, 2))
        lanes = {lane: blocks_until(rng, lane, rng.randint(12, 40)) for lane in chosen}
        case.add(0, lanes, tag=0)

    for slice_index in range(1, 4):
        for _ in range(160):
            chosen = rng.sample(range(4), rng.choice((1, 1, 1, 2)))
            case.add(slice_index, {lane: [random_block(rng, lane, "short")] for lane in chosen})
    return case


def case_frames(tables):
    rng = random.Random(505)
    streams = Case("frame_a", 0, tables, "same streams as frame_b, rates from frame 0")
    fill_natural(streams, rng, 700)
    other = Case("frame_b", 1, tables, "same streams as frame_a, rates from frame 1")
    other.streams, other.cids, other.candidates = streams.streams, streams.cids, streams.candidates
    return streams, other


def case_neighbours(tables):
    rng = random.Random(606)
    case = Case("neighbours", 1, tables,
                "dense blocks, every scan and position-0 context, block edges")
    for slice_index in range(4):
        pending = {lane: [] for lane in range(4)}
        for lane in range(4):
            size = model.SIZES[lane] ** 2
            pairs = [(scan, ctx0) for scan in range(4) for ctx0 in range(4)]
            if lane == 3:
                pairs = [(scan, (scan + slice_index) % 4) for scan in range(4)]
            for scan, ctx0 in pairs:
                eob = size if rng.random() < 0.6 else rng.randint(size // 2, size - 1)
                pending[lane].append(Block(dense_levels(rng, eob), rng.randrange(2),
                                           rng.randrange(2), scan, ctx0))

            # short blocks put the EOB next to the first positions
            for eob in range(1, 6):
                pending[lane].append(Block(dense_levels(rng, eob, 0.4), rng.randrange(2),
                                           rng.randrange(2), rng.randrange(4), rng.randrange(4)))
            rng.shuffle(pending[lane])

        # two blocks a candidate, on the lane that is furthest behind
        while any(pending.values()):
            lane = min((lane for lane in range(4) if pending[lane]),
                       key=lambda lane: case.lane_clock(slice_index, lane))
            blocks, pending[lane] = pending[lane][:2], pending[lane][2:]
            case.add(slice_index, {lane: blocks})
    return case


def boundary_levels():
    levels = []
    for mag in (4, 5, 6, 7, 10, 11, 18, 19, 34, 35, 66, 67):
        levels += [mag, -mag]
    return levels


LARGEST = (16450, -16450, 16451, -16451, 20000, -20000, 32767, -32768)


def case_maxlevels(tables):
    rng = random.Random(707)
    case = Case("maxlevels", 0, tables,
                "category boundaries, levels of 16,450 and above, a full 32x32 of the largest")
    boundaries = boundary_levels() + [16449, -16449] + list(LARGEST) + [1, -1, 2, -2, 3, -3]
    for slice_index in range(4):
        for lane in range(4):
            size = model.SIZES[lane] ** 2
            blocks = []

            # every boundary, in order and shuffled, with zeros between
            mixed = list(boundaries)
            rng.shuffle(mixed)
            sequence = boundaries + mixed + [level for pair in zip(mixed, [0] * len(mixed))
                                             for level in pair]
            while sequence:
                chunk, sequence = sequence[:size], sequence[size:]
                if chunk[-1] == 0:
                    chunk[-1] = 67
                blocks.append(Block(chunk, rng.randrange(2), rng.randrange(2),
                                    rng.randrange(3), rng.randrange(3)))
            case.add(slice_index, {lane: blocks})

            # a full block of the largest levels
            largest = [rng.choice(LARGEST) for _ in range(size)]
            case.add(slice_index, {lane: [Block(largest, rng.randrange(2), rng.randrange(2))]})
    return case


def saturating_lanes(length):
    """Four lanes of exactly length words of the largest levels."""
    lanes = {}
    for lane in range(4):
        size = model.SIZES[lane] ** 2
        blocks = []
        remainder = length % size
        if remainder:
            blocks.append(Block([16450, -16450] * ((remainder - 1) // 2) + [16450] * ((remainder - 1) % 2),
                                plane=1, reference=1))
        for _ in range(length // size):
            blocks.append(Block([(-1) ** k * 16450 for k in range(size)], plane=1, reference=1))
        lanes[lane] = blocks
    return lanes


def saturate_tables(tables):
    """Sets the chroma inter groups of frame 0 to 255, which makes every
    token as dear as the tables allow."""
    prob, pareto = list(tables[0]), list(tables[1])
    for size in range(4):
        for word in range(8):
            address = model.probability_address(0, size, 1, 1, word)
            for byte in range(15):
                prob[address] = set_byte(prob[address], byte, 255)
    pareto[254] = (1 << 64) - 1
    return prob, pareto


def case_saturate(tables):
    tables = saturate_tables(tables)
    plain = model.expand(tables[0], tables[1], 0)

    # shortest length whose sum passes 2^26 - 1
    def total(length):
        lanes = saturating_lanes(length)
        rates = 0
        for lane, blocks in lanes.items():
            for block in blocks:
                rates += model.block_rate(block.levels, lane, 1, 1, 0, 0, plain[lane])
        return rates

    low, high = 1, 1 << 16
    while low < high:
        middle = (low + high) // 2
        if total(middle) > model.CANDIDATE_RATE_MAX:
            high = middle
        else:
            low = middle + 1
    case = Case("saturate", 0, tables, "one candidate past the 26-bit rate, then the same tag again")
    case.saturating_length = low
    case.saturating_sum = total(low)
    case.add(1, saturating_lanes(low), tag=5)

    # the tag's accumulator must start again from zero
    case.add(1, {0: [Block([1, -2, 0, 1])], 3: [Block([5, 0, 0, -1], plane=1, reference=1)]}, tag=5)
    case.add(2, {2: [Block([3, 1, 1])]}, tag=5)
    return case


def case_eob_one(tables):
    rng = random.Random(808)
    case = Case("eob_one", 0, tables, "blocks of eob 0 and 1 back to back on every lane")

    def small_block(eob):
        levels = [rng.choice((1, -1, 2, -3, 7, -40, 300))] if eob else []
        return Block(levels, rng.randrange(2), rng.randrange(2), rng.randrange(3), rng.randrange(3))

    def fill(room):
        empties = rng.randint(0, 2)
        if (room - empties) % 2:
            empties += 1
        empties = min(empties, room)
        ones = (room - empties) // 2
        return [small_block(0) for _ in range(empties)] + [small_block(1) for _ in range(ones)]

    # lanes filled to a common end stay in step, so no lane waits for a tag
    for slice_index in range(4):
        clocks = case.clock[slice_index]
        while min(clocks) < 300:
            if rng.random() < 0.7:
                end = max(clocks) + rng.randint(4, 14)
                case.add(slice_index, {lane: fill(end - clocks[lane]) for lane in range(4)})
            else:
                lane = min(range(4), key=lambda lane: clocks[lane])
                case.add(slice_index, {lane: fill(rng.randint(1, 6))})
    return case


def case_fields(tables):
    rng = random.Random(909)
    case = Case("fields", 0, tables,
                "scan 3, position-0 context 3, junk in ignored bits, a zero last level",
                junk_seed=910)
    for slice_index in range(4):
        for scan in range(4):
            for ctx0 in range(4):
                for lane in range(4):
                    eob = min(rng.choice((0, 1, 3, 9, 17)), model.SIZES[lane] ** 2)
                    levels = dense_levels(rng, eob)
                    case.add(slice_index, {lane: [Block(levels, rng.randrange(2), rng.randrange(2),
                                                        scan, ctx0)]})

        # last level zero: an EOB after a ZERO
        for lane in range(4):
            levels = natural_levels(rng, 6) + [0]
            case.add(slice_index, {lane: [Block(levels, scan=rng.randrange(4))]})
            case.add(slice_index, {lane: [Block([0])]})
    return case


# Levels for the lanes' queues and level buffers. A lane holds a block's first
# words only while an EXPAND waits, so the testbench sends these streams two
# words at a time, and each held word should reach every bit of the buffers.
HELD_LEVELS = (16383, -16383, 16450, -16450, 16447, -1, 32767, -32768, 1023, -1023, 682, -341,
               5461, -10922, 512, -513)


def held_level(rng):
    roll = rng.random()
    if roll < 0.25:
        return rng.choice(HELD_LEVELS)
    if roll < 0.5:
        mag = rng.getrandbits(14) | 0x200
    elif roll < 0.65:
        mag = rng.randint(0, model.MAX_LEVEL)
    elif roll < 0.9:
        mag = rng.randint(1, 66)
    else:
        return 0
    return mag if rng.random() < 0.5 else -mag


def held_block(rng):
    roll = rng.random()
    if roll < 0.12:
        eob = 0
    elif roll < 0.27:
        eob = 1
    else:
        eob = rng.randint(2, 4)
    levels = [held_level(rng) for _ in range(eob)]
    if levels and levels[-1] == 0:
        levels[-1] = rng.choice((16383, -1, 600, -7))
    return Block(levels, rng.randrange(2), rng.randrange(2), rng.randrange(4), rng.randrange(4))


def case_holds(tables):
    rng = random.Random(1010)
    case = Case("holds", 0, tables, "short blocks of bit-rich levels on every stream, two words at a "
                "time into an EXPAND's hold")
    for slice_index in range(4):
        blocks_left = [420] * 4
        while any(blocks_left):
            lanes = [lane for lane in range(4) if blocks_left[lane]]
            chosen = rng.sample(lanes, rng.randint(1, len(lanes)))
            candidate = {}
            for lane in chosen:
                count = min(blocks_left[lane], rng.choice((1, 1, 2)))
                blocks_left[lane] -= count
                candidate[lane] = empties_first([held_block(rng) for _ in range(count)])
            case.add(slice_index, candidate)
    return case


# blocks that end in zeros
#
# A block is charged only up to its last nonzero level, so these cases put the
# charged length L where the lanes can get it wrong: at every band edge, just
# after the neighbours of position L, at 0 with zeros only, and with zero
# levels that fill the block so that no EOB word follows.

def band_edges(lane):
    """Scan indices at both ends of every band, and one inside the last."""
    size = model.SIZES[lane] ** 2
    edges = {0, 1, 2, 3, 5, 6, 9, 10, size - 1}
    if size == 16:
        edges |= {12, 13}
    else:
        edges |= {20, 21, size // 2}
    return sorted(edges)


def random_fields(rng, scan=None):
    return {"plane": rng.randrange(2), "reference": rng.randrange(2),
            "scan": rng.randrange(4) if scan is None else scan, "ctx0": rng.randrange(4)}


def ended_block(rng, charged, zeros, scan=None, zero_share=0.25):
    """Dense levels whose last nonzero one is at charged - 1, then zeros."""
    levels = dense_levels(rng, charged, zero_share) + [0] * zeros
    return Block(levels, **random_fields(rng, scan))


def zero_block(rng, count):
    return Block([0] * count, **random_fields(rng))


def trimmed_blocks(rng, lane):
    """Blocks of one lane that end in zeros, shuffled among blocks that do not."""
    size = model.SIZES[lane] ** 2
    blocks = []

    # charged length at every band edge, then few or many zeros
    for charged in band_edges(lane):
        room = size - charged
        counts = {1, min(2, room), rng.randint(1, min(room, 40))}
        if lane < 3 or charged in (0, 1, size // 2):
            counts.add(room)
        for zeros in sorted(counts):
            blocks.append(ended_block(rng, charged, zeros, scan=len(blocks) % 4))
        if charged:
            blocks.append(ended_block(rng, charged, 0))
    blocks.append(ended_block(rng, size, 0))

    # the examples of the interface specification
    if lane == 0:
        blocks.append(Block([3, 0, 1, 0, 0], **random_fields(rng, scan=0)))
        blocks.append(ended_block(rng, 12, 4, scan=0))
        blocks.append(ended_block(rng, 16, 0, scan=0))

    # zeros only
    for count in sorted({1, 2, 3, size // 2, size - 1, size}):
        blocks.append(zero_block(rng, count))

    # a zero first
    for zeros in (0, 1, 3):
        levels = [0] + dense_levels(rng, rng.randint(1, min(size - 4, 24))) + [0] * zeros
        blocks.append(Block(levels, **random_fields(rng)))
    blocks.append(Block([0, 0, 0, rng.choice((1, -2, 40))], **random_fields(rng)))
    blocks.append(Block([0] * (min(size, 64) - 1) + [rng.choice((1, -1, 7))], **random_fields(rng)))

    # the largest levels just before the zeros, -32768 among them
    for level in (-32768, rng.choice(LARGEST)):
        levels = dense_levels(rng, rng.randint(0, 6)) + [level] + [0] * rng.randint(1, 3)
        blocks.append(Block(levels, **random_fields(rng)))

    rng.shuffle(blocks)
    return blocks


def near_neighbour_places(lane, scan):
    """Scan indices whose nearer neighbour lies one or two places back."""
    n = model.SIZES[lane]
    scan = model.lane_scan(lane, scan)
    order = model.scan_order(n, scan)
    place = {position: c for c, position in enumerate(order)}
    found = {1: [], 2: []}
    for c in range(1, n * n):
        a, b = model.neighbours(n, scan, order[c])
        back = c - max(place[a], place[b])
        if back in found:
            found[back].append(c)
    return found


def neighbour_blocks(rng, lane):
    """Blocks charged up to a place whose nearer neighbour was coded one or
    two places before it, with a level of class 1 to 5 at both neighbours."""
    n = model.SIZES[lane]
    size = n * n
    blocks = []
    for scan in range(2 if lane == 3 else 4):
        used = model.lane_scan(lane, scan)
        order = model.scan_order(n, used)
        place = {position: c for c, position in enumerate(order)}
        for places in near_neighbour_places(lane, scan).values():
            if lane > 0:
                places = sorted(set(places[:3] + places[-1:] + rng.sample(places, min(1, len(places)))))
            for charged in places:
                levels = dense_levels(rng, charged, 0.2)
                for neighbour in model.neighbours(n, used, order[charged]):
                    low, high = CLASS_MAGNITUDES[rng.randrange(1, 6)]
                    levels[place[neighbour]] = rng.randint(low, high) * rng.choice((1, -1))
                room = size - charged
                zeros = rng.choice((1, 1, 2, 3, rng.randint(1, room), room))
                blocks.append(Block(levels + [0] * min(zeros, room), **random_fields(rng, scan)))
    rng.shuffle(blocks)
    return blocks


SHORT_SHAPES = ((), (1,), (0,), (1, 0), (0, 0), (0, 1), (1, 1), (1, 0, 0), (0, 1, 0), (0, 0, 0),
                (1, 1, 0), (0, 0, 1))


def short_block(rng, words):
    """A block of one to four words, often ending in zeros."""
    shape = rng.choice([shape for shape in SHORT_SHAPES if len(shape) == words - 1])
    levels = [rng.choice((1, -1, 2, -3, 7, -40, 300)) if nonzero else 0 for nonzero in shape]
    return Block(levels, **random_fields(rng))


def end_in_zeros(rng, block, share):
    """Block with its last levels set to zero, and with its words kept."""
    count = len(block.levels)
    if not count or rng.random() >= share:
        return block
    roll = rng.random()
    if roll < 0.45:
        zeros = 1
    elif roll < 0.65:
        zeros = 2
    elif roll < 0.85:
        zeros = rng.randint(3, max(3, count // 2))
    elif roll < 0.95:
        zeros = rng.randint(count // 2, count)
    else:
        zeros = count
    zeros = min(zeros, count)
    levels = block.levels[:count - zeros] + [0] * zeros
    return Block(levels, block.plane, block.reference, block.scan, block.ctx0)


class TrailingCase(Case):
    """Case whose blocks end in zeros at random, for the natural fills."""

    def __init__(self, name, frame, tables, purpose, trailing_seed, share=0.6, **options):
        super().__init__(name, frame, tables, purpose, **options)
        self.trailing = random.Random(trailing_seed)
        self.share = share

    def add(self, slice_index, lanes, tag=None):
        lanes = {lane: [end_in_zeros(self.trailing, block, self.share) for block in blocks]
                 for lane, blocks in lanes.items()}
        return super().add(slice_index, lanes, tag)


def add_by_lane_clock(case, slice_index, pending, count=1):
    """Adds candidates of count blocks, each on the lane furthest behind."""
    while any(pending.values()):
        lane = min((lane for lane in pending if pending[lane]),
                   key=lambda lane: case.lane_clock(slice_index, lane))
        blocks, pending[lane] = pending[lane][:count], pending[lane][count:]
        case.add(slice_index, {lane: empties_first(blocks)})


def case_trim_blocks(tables):
    rng = random.Random(1401)
    case = Case("trim_blocks", 0, tables,
                "blocks ending in zeros, charged up to every band edge on every lane and scan, zeros "
                "only, a zero first, the specification's examples", junk_seed=1402)
    pending = [{lane: [] for lane in range(4)} for _ in range(4)]
    for lane in range(4):
        for index, block in enumerate(trimmed_blocks(rng, lane)):
            pending[index % 4][lane].append(block)
    for slice_index in range(4):
        add_by_lane_clock(case, slice_index, pending[slice_index])

        # trimmed and untrimmed blocks in one candidate on all four lanes
        for _ in range(3):
            lanes = {}
            for lane in range(4):
                size = model.SIZES[lane] ** 2
                charged = rng.randint(1, min(size - 1, 30))
                blocks = [ended_block(rng, charged, rng.randint(1, min(3, size - charged))),
                          ended_block(rng, charged, 0),
                          zero_block(rng, rng.randint(1, 4))]
                rng.shuffle(blocks)
                lanes[lane] = blocks[:rng.randint(2, 3)]
            case.add(slice_index, lanes)
    return case


def case_trim_neighbours(tables):
    rng = random.Random(1411)
    case = Case("trim_neighbours", 1, tables,
                "blocks ending in zeros whose first zero has its neighbours coded one and two places "
                "before it, every scan")
    pending = [{lane: [] for lane in range(4)} for _ in range(4)]
    for lane in range(4):
        for index, block in enumerate(neighbour_blocks(rng, lane)):
            pending[index % 4][lane].append(block)
    for slice_index in range(4):
        add_by_lane_clock(case, slice_index, pending[slice_index], count=2)
    return case


def case_trim_short(tables):
    rng = random.Random(1421)
    case = Case("trim_short", 0, tables, "blocks of one to four words back to back on every lane, "
                "most ending in zeros")

    def fill(room):
        blocks = []
        while room:
            words = rng.randint(1, min(4, room))
            blocks.append(short_block(rng, words))
            room -= words
        return empties_first(blocks)

    for slice_index in range(4):
        clocks = case.clock[slice_index]
        while min(clocks) < 300:
            if rng.random() < 0.7:
                end = max(clocks) + rng.randint(4, 14)
                case.add(slice_index, {lane: fill(end - clocks[lane]) for lane in range(4)})
            else:
                lane = min(range(4), key=lambda lane: clocks[lane])
                case.add(slice_index, {lane: fill(rng.randint(1, 6))})
    return case


def case_trim_isolated(tables):
    rng = random.Random(1431)
    case = Case("trim_isolated", 0, tables,
                "candidates ending in zeros sent one at a time, for the latency figure", one_at_a_time=True)
    for slice_index in range(4):
        for lane in range(4):
            size = model.SIZES[lane] ** 2
            case.add(slice_index, {lane: [ended_block(rng, rng.randint(1, 4), rng.randint(1, 3))]})
            case.add(slice_index, {lane: [zero_block(rng, rng.randint(1, 3))]})
            charged = rng.randint(size // 2, size - 1)
            case.add(slice_index, {lane: [ended_block(rng, charged, size - charged)]})

            # the longest run of zeros, alone or after a level, in two slices each
            if lane < 3 or slice_index % 2:
                case.add(slice_index, {lane: [ended_block(rng, 1, size - 1)]})
            if lane < 3 or not slice_index % 2:
                case.add(slice_index, {lane: [zero_block(rng, size)]})

            blocks = [Block([]), ended_block(rng, 3, 2), ended_block(rng, 5, 0), zero_block(rng, 2)]
            case.add(slice_index, {lane: blocks})

        # all four lanes
        case.add(slice_index, {lane: [ended_block(rng, rng.randint(1, 12), rng.randint(1, 4))]
                               for lane in range(4)})
        case.add(slice_index, {lane: [zero_block(rng, rng.randint(1, 6))] for lane in range(4)})
        case.add(slice_index, {lane: [ended_block(rng, 1, 1)] if lane % 2 else [ended_block(rng, 2, 0)]
                               for lane in range(4)})
    return case


def case_trim_workload(tables):
    rng = random.Random(1441)
    case = TrailingCase("trim_workload", 0, tables,
                        "all sixteen streams busy with natural traffic, most blocks ending in zeros",
                        1442, junk_seed=1443)
    fill_natural(case, rng, 2500)
    return case


# slice cases
#
# The slice bench drives one slice at its own ports: four lane streams, the
# cost table words of each lane over tbl_, and the block rate words expected
# on blk_data, in order on each lane. Block fields pass through the slice
# untouched, so tag, mask and last are drawn at random and the candidate rules
# of the top do not apply.

def lane_tables(tables, frame, rng):
    """Cost words of the four lanes for one frame, as expansion writes them.

    Words that expansion leaves alone (context 6 and 7, band 6 and 7) hold
    random costs, which no lane may read.
    """
    lanes = []
    for entries in model.expand(tables[0], tables[1], frame):
        lanes.append([model.pack_cost_word(entry) if entry is not None else rng.getrandbits(117)
                      for entry in entries])
    return lanes


def dear_tables():
    """Every cost at 511, the largest that a cost word holds."""
    word = model.pack_cost_word((model.COST_MAX,) * 13)
    return [[word] * 256 for _ in range(model.LANES)]


class SliceCase:
    def __init__(self, name, tables, source, purpose, seed, junk_seed=None):
        self.name = name
        self.tables = tables
        self.source = source
        self.purpose = purpose
        self.rng = random.Random(seed)
        self.junk = random.Random(junk_seed) if junk_seed is not None else None
        self.streams = [[] for _ in range(model.LANES)]

    block_words = Case.block_words
    upper = Case.upper

    def add(self, lane, block):
        tag = self.rng.randrange(16)
        mask = self.rng.randrange(16) | (1 << lane)
        last = self.rng.randrange(2)
        self.streams[lane].extend(self.block_words(lane, block, tag, mask, last))

    def expected(self):
        rates = []
        for lane in range(model.LANES):
            table = [model.unpack_cost_word(word) for word in self.tables[lane]]
            words = []
            for _, fields, levels in model.split_blocks(self.streams[lane], lane):
                rate = model.block_rate(levels, lane, fields["plane"], fields["reference"],
                                        fields["scan"], fields["ctx0"], table)
                words.append(model.pack_block_word(fields["tag"], fields["mask"], fields["last"], rate))
            rates.append(words)
        return rates


def fill_lane(case, rng, lane, target, kinds=EOB_MIX):
    while len(case.streams[lane]) < target:
        case.add(lane, random_block(rng, lane, pick_kind(rng, kinds)))


def slice_workload(tables):
    rng = random.Random(1301)
    case = SliceCase("slice_workload", lane_tables(tables, 0, rng), "frame 0",
                     "every lane busy with natural traffic", 1302, junk_seed=1303)
    for lane in range(model.LANES):
        fill_lane(case, rng, lane, 4000)
    return case


def slice_scans(tables):
    rng = random.Random(1311)
    case = SliceCase("slice_scans", lane_tables(tables, 1, rng), "frame 1",
                     "dense blocks in every scan and position-0 context, eob 0 and 1 back to back, "
                     "zero last levels", 1312, junk_seed=1313)
    for lane in range(model.LANES):
        size = model.SIZES[lane] ** 2
        blocks = []
        pairs = [(scan, ctx0) for scan in range(4) for ctx0 in range(4)]
        if lane == 3:
            pairs = [(scan, (scan + 1) % 4) for scan in range(4)]
        for scan, ctx0 in pairs:
            eob = size if rng.random() < 0.6 else rng.randint(size // 2, size - 1)
            blocks.append(Block(dense_levels(rng, eob), rng.randrange(2), rng.randrange(2), scan, ctx0))

        # the EOB next to the first positions
        for eob in range(1, 6):
            blocks.append(Block(dense_levels(rng, eob, 0.4), rng.randrange(2), rng.randrange(2),
                                rng.randrange(4), rng.randrange(4)))

        # last level zero, an EOB after a ZERO
        for _ in range(3):
            blocks.append(Block(natural_levels(rng, rng.randint(1, 9)) + [0], rng.randrange(2),
                                rng.randrange(2), rng.randrange(4), rng.randrange(4)))
        rng.shuffle(blocks)
        for block in blocks:
            case.add(lane, block)

        # blocks of eob 0 and 1 back to back
        for _ in range(40):
            levels = [rng.choice((1, -1, 2, -3, 7, -40, 300, 0))] if rng.random() < 0.6 else []
            case.add(lane, Block(levels, rng.randrange(2), rng.randrange(2), rng.randrange(4),
                                 rng.randrange(4)))
    return case


def slice_maxlevels(tables):
    rng = random.Random(1321)
    case = SliceCase("slice_maxlevels", lane_tables(tables, 0, rng), "frame 0",
                     "category boundaries, levels of 16,450 and above, full blocks of the largest",
                     1322)
    boundaries = boundary_levels() + [16449, -16449] + list(LARGEST) + [1, -1, 2, -2, 3, -3]
    for lane in range(model.LANES):
        size = model.SIZES[lane] ** 2
        mixed = list(boundaries)
        rng.shuffle(mixed)
        sequence = boundaries + mixed + [level for pair in zip(mixed, [0] * len(mixed)) for level in pair]
        while sequence:
            chunk, sequence = sequence[:size], sequence[size:]
            if chunk[-1] == 0:
                chunk[-1] = 67
            case.add(lane, Block(chunk, rng.randrange(2), rng.randrange(2), rng.randrange(3),
                                 rng.randrange(3)))
        case.add(lane, Block([rng.choice(LARGEST) for _ in range(size)], rng.randrange(2),
                             rng.randrange(2)))
    return case


def slice_dear(tables):
    rng = random.Random(1331)
    case = SliceCase("slice_dear", dear_tables(), "every cost 511",
                     "every cost at 511 and full blocks of the largest levels, the largest block rates",
                     1332)
    for lane in range(model.LANES):
        size = model.SIZES[lane] ** 2
        case.add(lane, Block([rng.choice(LARGEST) for _ in range(size)], 1, 1))
        case.add(lane, Block([(16450, 0)[k % 2] for k in range(size - 1)] + [-16450], 0, 1, 1, 2))
        case.add(lane, Block([0] * size, 1, 0, 2, 1))
        case.add(lane, Block([-32768] * (size // 2), 0, 0, 0, 0))
    return case


def bit_rich_block(rng, lane, eob):
    levels = [held_level(rng) for _ in range(eob)]
    if levels and levels[-1] == 0:
        levels[-1] = rng.choice((16383, -1, 600, -7))
    return Block(levels, rng.randrange(2), rng.randrange(2), rng.randrange(4), rng.randrange(4))


def slice_holds(tables):
    rng = random.Random(1341)
    case = SliceCase("slice_holds", lane_tables(tables, 0, rng), "frame 0",
                     "full blocks of bit-rich levels to fill every level buffer under lane_hold, "
                     "a few shorter ones", 1342)
    targets = (4000, 4000, 8000, 12000)
    for lane in range(model.LANES):
        size = model.SIZES[lane] ** 2
        while len(case.streams[lane]) < targets[lane]:
            roll = rng.random()
            if roll < 0.9:
                eob = size
            elif roll < 0.95:
                eob = rng.randint(size // 2, size - 1)
            else:
                eob = rng.randint(0, 5)
            case.add(lane, bit_rich_block(rng, lane, eob))
    return case


def slice_catches(tables):
    rng = random.Random(1361)
    case = SliceCase("slice_catches", lane_tables(tables, 0, rng), "frame 0",
                     "short blocks of bit-rich levels, a few words at a time into a hold", 1362)
    for lane in range(model.LANES):
        size = model.SIZES[lane] ** 2
        for _ in range(500):
            roll = rng.random()
            if roll < 0.1:
                eob = 0
            elif roll < 0.25:
                eob = 1
            elif roll < 0.7:
                eob = rng.randint(2, 5)
            else:
                eob = rng.randint(6, min(size, 24))
            case.add(lane, bit_rich_block(rng, lane, eob))
    return case


def slice_frames(tables):
    rng = random.Random(1351)
    frame_a = lane_tables(tables, 0, rng)
    frame_b = lane_tables(tables, 1, rng)
    first = SliceCase("slice_frame_a", frame_a, "frame 0", "natural traffic for the table writes",
                      1352, junk_seed=1353)
    for lane in range(model.LANES):
        fill_lane(first, rng, lane, 800)
    second = SliceCase("slice_frame_b", frame_b, "frame 1", "streams of slice_frame_a", 1352)
    mixed = SliceCase("slice_mixed", [frame_b[0], frame_a[1], frame_b[2], frame_a[3]],
                      "frames 1, 0, 1, 0", "streams of slice_frame_a, each lane's table of its own frame", 1352)
    second.streams = mixed.streams = first.streams
    return first, second, mixed


class TrailingSliceCase(SliceCase):
    """Slice case whose blocks end in zeros at random, for the natural fills."""

    def __init__(self, name, tables, source, purpose, seed, trailing_seed, share=0.6, junk_seed=None):
        super().__init__(name, tables, source, purpose, seed, junk_seed)
        self.trailing = random.Random(trailing_seed)
        self.share = share

    def add(self, lane, block):
        super().add(lane, end_in_zeros(self.trailing, block, self.share))


def slice_trim_blocks(tables):
    rng = random.Random(1451)
    case = SliceCase("slice_trim_blocks", lane_tables(tables, 1, rng), "frame 1",
                     "blocks ending in zeros, charged up to every band edge in every scan, zeros only, "
                     "a zero first, the specification's examples", 1452, junk_seed=1453)
    for lane in range(model.LANES):
        for block in trimmed_blocks(rng, lane):
            case.add(lane, block)
    return case


def slice_trim_neighbours(tables):
    rng = random.Random(1461)
    case = SliceCase("slice_trim_neighbours", lane_tables(tables, 0, rng), "frame 0",
                     "blocks ending in zeros whose first zero has its neighbours coded one and two places "
                     "before it", 1462)
    for lane in range(model.LANES):
        for block in neighbour_blocks(rng, lane):
            case.add(lane, block)
    return case


def slice_trim_short(tables):
    rng = random.Random(1471)
    case = SliceCase("slice_trim_short", lane_tables(tables, 0, rng), "frame 0",
                     "blocks of one to four words back to back, most ending in zeros", 1472)
    for lane in range(model.LANES):
        for _ in range(250):
            case.add(lane, short_block(rng, rng.randint(1, 4)))
    return case


def slice_trim_workload(tables):
    rng = random.Random(1481)
    case = TrailingSliceCase("slice_trim_workload", lane_tables(tables, 0, rng), "frame 0",
                             "every lane busy with natural traffic, most blocks ending in zeros", 1482, 1483,
                             junk_seed=1484)
    for lane in range(model.LANES):
        fill_lane(case, rng, lane, 3000)
    return case


def small_level(rng):
    return rng.choice((1, -1, 2, -2, 3, -3))


def slice_backlog(tables):
    rng = random.Random(1491)
    case = SliceCase("slice_backlog", lane_tables(tables, 0, rng), "frame 0",
                     "full blocks of levels 1 to 3 and empty ones in turn (0 to 2 levels on the 32x32 lane), "
                     "played on at once after a hold", 1492)
    for lane in range(model.LANES):
        size = model.SIZES[lane] ** 2
        while len(case.streams[lane]) < 7200:
            case.add(lane, Block([small_level(rng) for _ in range(size)], rng.randrange(2), rng.randrange(2),
                                 rng.randrange(3), rng.randrange(3)))
            short = rng.randint(0, 2) if lane == 3 else 0
            case.add(lane, Block([small_level(rng) for _ in range(short)], rng.randrange(2), rng.randrange(2),
                                 rng.randrange(3), rng.randrange(3)))
    return case


SLICE_BUILDERS = {
    "slice_workload": slice_workload,
    "slice_scans": slice_scans,
    "slice_maxlevels": slice_maxlevels,
    "slice_dear": slice_dear,
    "slice_holds": slice_holds,
    "slice_catches": slice_catches,
    "slice_frames": slice_frames,
    "slice_trim_blocks": slice_trim_blocks,
    "slice_trim_neighbours": slice_trim_neighbours,
    "slice_trim_short": slice_trim_short,
    "slice_trim_workload": slice_trim_workload,
    "slice_backlog": slice_backlog,
}


# output

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(case, expected):
    folder = os.path.join(CASES_DIR, case.name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    write_lines(os.path.join(folder, "prob.hex"), case.prob, 32)
    write_lines(os.path.join(folder, "pareto.hex"), case.pareto, 16)
    counts = [len(case.candidates), case.frame] + [len(words) for words in case.streams]
    write_lines(os.path.join(folder, "counts.hex"), counts, 8)
    for s in range(model.STREAMS):
        write_lines(os.path.join(folder, "stream_%d.hex" % s), case.streams[s] or [0], 8)
        write_lines(os.path.join(folder, "cid_%d.hex" % s), case.cids[s] or [0], 4)
    write_lines(os.path.join(folder, "expected.hex"), expected, 8)



def write_slice_case(case, expected):
    folder = os.path.join(CASES_DIR, case.name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    counts = [len(words) for words in case.streams] + [len(words) for words in expected]
    write_lines(os.path.join(folder, "counts.hex"), counts, 8)
    for lane in range(model.LANES):
        write_lines(os.path.join(folder, "table_%d.hex" % lane), case.tables[lane], 32)
        write_lines(os.path.join(folder, "stream_%d.hex" % lane), case.streams[lane], 8)
        write_lines(os.path.join(folder, "blocks_%d.hex" % lane), expected[lane], 8)


def slice_summary(case, expected):
    rates = [word & model.BLOCK_RATE_MAX for words in expected for word in words]
    return {
        "name": case.name,
        "source": case.source,
        "words": [len(words) for words in case.streams],
        "blocks": [len(words) for words in expected],
        "largest": max(rates),
        "purpose": case.purpose,
    }

def case_summary(case, expected):
    lengths = [len(words) for words in case.streams]
    busy = [n for n in lengths if n]
    rates = [word & model.CANDIDATE_RATE_MAX for word in expected]
    cycles, occupancy = estimate_cycles(case)
    return {
        "name": case.name,
        "frame": case.frame,
        "candidates": len(case.candidates),
        "streams": len(busy),
        "min_words": min(busy),
        "max_words": max(busy),
        "words": sum(lengths),
        "cycles": cycles,
        "occupancy": occupancy,
        "saturated": sum(rate == model.CANDIDATE_RATE_MAX for rate in rates),
        "purpose": case.purpose,
    }


README_HEAD = """\
Test cases
==========

These cases are generated by ``model/make_cases.py`` from fixed seeds, with
the expected rates from the reference model in ``model/rate_model.py``. Do not
edit them by hand. To regenerate every case, run this from the repository
root::

    python3 model/make_cases.py

Each folder holds ``prob.hex``, ``pareto.hex``, ``counts.hex``,
``stream_<s>.hex`` and ``cid_<s>.hex`` for s = 0 to 15, and ``expected.hex``,
all for ``$readmemh``. Every case uses the same tables except ``saturate``,
whose chroma inter groups of frame 0 and the Pareto word for p2 = 255 hold
255 everywhere, so that its candidate reaches the 26-bit limit in as few
cycles as the four lanes allow. In ``workload``, ``backpressure``,
``fields``, ``trim_blocks`` and ``trim_workload`` the bits that a lane ignores
(bits 31 to 17 after a block's first word, and the level of an EOB word) hold
random values. The ``trim_`` cases end blocks in zero levels, which cost
nothing after a block's last nonzero level.

Words are counted per busy stream. Cycles and busy share are estimates for
the testbench playing the case with no gaps and every rate back 18 cycles
after its candidate's last word, and ``isolated`` and ``trim_isolated`` one
candidate at a time. The busy share is the lowest share of cycles, over the
streams, with a word taken between a stream's first and last word. Where it is
100%, no stream waits for a reused tag, so any lower figure in simulation
comes from the design or the testbench.

"""


def rst_table(rows):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


SLICE_README_HEAD = """
Slice cases
-----------

The ``slice_`` cases drive one slice at its own ports. Each folder holds
``counts.hex`` (the words of lanes 0 to 3, then their blocks),
``table_<l>.hex`` with the 256 cost words of lane l, ``stream_<l>.hex`` with
its words and ``blocks_<l>.hex`` with the block rate words that lane l must
send on ``blk_data``, in order. Each lane's table is the expansion of the
frame given below, and the words that expansion never writes (contexts 6 and
7, bands 6 and 7) hold random costs that no lane may read. Tag, mask and last
are random in every block, since the slice only passes them on. In
``slice_workload``, ``slice_scans``, ``slice_frame_a``, ``slice_trim_blocks``
and ``slice_trim_workload`` the bits that a lane ignores hold random values.
``slice_frame_b`` and ``slice_mixed`` play the streams of ``slice_frame_a``
with other tables.

"""


def write_readme(summaries, slice_summaries):
    rows = [("Case", "Frame", "Candidates", "Busy streams", "Words", "Cycles", "Busy share",
             "Contents")]
    for item in summaries:
        words = "%d to %d" % (item["min_words"], item["max_words"])
        if item["min_words"] == item["max_words"]:
            words = str(item["min_words"])
        rows.append(("``%s``" % item["name"], str(item["frame"]), str(item["candidates"]),
                     str(item["streams"]), words, str(item["cycles"]),
                     "%.1f%%" % (100 * item["occupancy"]), item["purpose"]))
    slice_rows = [("Case", "Tables", "Words per lane", "Blocks per lane", "Largest rate", "Contents")]
    for item in slice_summaries:
        slice_rows.append(("``%s``" % item["name"], item["source"], ", ".join(str(n) for n in item["words"]),
                           ", ".join(str(n) for n in item["blocks"]), str(item["largest"]),
                           item["purpose"]))
    with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
        handle.write(README_HEAD)
        handle.write(rst_table(rows))
        handle.write(SLICE_README_HEAD)
        handle.write(rst_table(slice_rows))


BUILDERS = {
    "smoke": case_smoke,
    "isolated": case_isolated,
    "workload": case_workload,
    "neighbours": case_neighbours,
    "maxlevels": case_maxlevels,
    "saturate": case_saturate,
    "frames": case_frames,
    "backpressure": case_backpressure,
    "turns": case_turns,
    "eob_one": case_eob_one,
    "fields": case_fields,
    "holds": case_holds,
    "trim_blocks": case_trim_blocks,
    "trim_neighbours": case_trim_neighbours,
    "trim_short": case_trim_short,
    "trim_isolated": case_trim_isolated,
    "trim_workload": case_trim_workload,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", nargs="*", help="build just these builders (README is left alone)")
    options = parser.parse_args()

    tables = make_tables(2024)
    summaries = []
    for builder_name, builder in BUILDERS.items():
        if options.only and builder_name not in options.only:
            continue
        built = builder(tables)
        for case in built if isinstance(built, tuple) else (built,):
            expected = case.expected()
            write_case(case, expected)
            summary = case_summary(case, expected)
            summaries.append(summary)
            note = ""
            if case.name == "saturate":
                note = "  saturating length %d cycles, sum %d" % (case.saturating_length,
                                                               case.saturating_sum)
            print("%-13s M=%-5d words %5d to %5d  cycles %6d  occupancy %5.1f%%  saturated %d%s" % (
                case.name, summary["candidates"], summary["min_words"], summary["max_words"],
                summary["cycles"], 100 * summary["occupancy"], summary["saturated"], note))

    slice_summaries = []
    for builder_name, builder in SLICE_BUILDERS.items():
        if options.only and builder_name not in options.only:
            continue
        built = builder(tables)
        for case in built if isinstance(built, tuple) else (built,):
            expected = case.expected()
            write_slice_case(case, expected)
            summary = slice_summary(case, expected)
            slice_summaries.append(summary)
            print("%-16s words %s  blocks %s  largest rate %d" % (
                case.name, summary["words"], summary["blocks"], summary["largest"]))
    if not options.only:
        write_readme(summaries, slice_summaries)


if __name__ == "__main__":
    main()
