"""Reference model of the coefficient rate estimator.

Every number here comes from the interface specification. A case is modelled
from its stream words, so the block fields are decoded the way the lanes read
them and not taken from the generator's intent.
"""

from functools import lru_cache

EOB_BIT = 1 << 16
LAST_BIT = 1 << 17
SIZES = (4, 8, 16, 32)
LANES = 4
SLICES = 4
STREAMS = LANES * SLICES
MAX_LEVEL = 16450
COST_MAX = 511
BLOCK_RATE_MAX = (1 << 23) - 1
CANDIDATE_RATE_MAX = (1 << 26) - 1
SIGN_COST = 8

LOG_STEP = (0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 8)


# costs

def read_probability(p):
    return 1 if p == 0 else p


def c0(p):
    p = read_probability(p)
    m = p.bit_length() - 1
    f = ((p << (7 - m)) >> 3) & 15
    return 8 * (8 - m) - LOG_STEP[f]


def c1(p):
    return c0(256 - read_probability(p))


# tokens

ZERO, ONE, TWO, THREE, FOUR, CAT1, CAT2, CAT3, CAT4, CAT5, CAT6 = range(11)
TOKEN_NAMES = ("ZERO", "ONE", "TWO", "THREE", "FOUR",
               "CAT1", "CAT2", "CAT3", "CAT4", "CAT5", "CAT6")
ENERGY_CLASS = (0, 1, 2, 3, 3, 4, 4, 5, 5, 5, 5)

CATEGORY_BASE = {CAT1: 5, CAT2: 7, CAT3: 11, CAT4: 19, CAT5: 35, CAT6: 67}
CATEGORY_PROBABILITIES = {
    CAT1: (159,),
    CAT2: (165, 145),
    CAT3: (173, 148, 140),
    CAT4: (176, 155, 140, 135),
    CAT5: (180, 157, 141, 134, 130),
    CAT6: (254, 254, 254, 252, 249, 243, 230, 196, 177, 153, 140, 133, 130,
           129),
}


def level_value(bits):
    bits &= 0xFFFF
    return bits - 0x10000 if bits & 0x8000 else bits


def magnitude(level):
    return min(abs(level_value(level)), MAX_LEVEL)


def token_of(mag):
    if mag <= 4:
        return mag
    for token in (CAT6, CAT5, CAT4, CAT3, CAT2, CAT1):
        if mag >= CATEGORY_BASE[token]:
            return token
    raise AssertionError(mag)


def energy_class(token):
    return ENERGY_CLASS[token]


def extra_cost(token, mag):
    if token < CAT1:
        return 0
    probabilities = CATEGORY_PROBABILITIES[token]
    extra = mag - CATEGORY_BASE[token]
    width = len(probabilities)
    if not 0 <= extra < (1 << width):
        raise ValueError("magnitude %d out of range for %s" % (mag, TOKEN_NAMES[token]))
    cost = 0
    for place, p in enumerate(probabilities):
        bit = (extra >> (width - 1 - place)) & 1
        cost += c1(p) if bit else c0(p)
    return cost


# scans, neighbours and bands

DEFAULT_SCAN, COLUMN_SCAN, ROW_SCAN = 0, 1, 2


def lane_scan(lane, scan):
    """Scan a lane actually uses for a scan field value."""
    if lane == 3 or scan == 3:
        return DEFAULT_SCAN
    return scan


@lru_cache(maxsize=None)
def scan_order(n, scan):
    if scan == DEFAULT_SCAN:
        cells = [(i, d - i) for d in range(2 * n - 1) for i in range(n) if 0 <= d - i < n]
    elif scan == COLUMN_SCAN:
        cells = [(i, j) for j in range(n) for i in range(n)]
    elif scan == ROW_SCAN:
        cells = [(i, j) for i in range(n) for j in range(n)]
    else:
        raise ValueError(scan)
    return tuple(i * n + j for i, j in cells)


def neighbours(n, scan, position):
    """Raster positions (a, b) whose classes set the context, None at (0, 0)."""
    i, j = divmod(position, n)
    above = (i - 1) * n + j
    left = i * n + j - 1
    if i > 0 and j > 0:
        if scan == COLUMN_SCAN:
            return above, above
        if scan == ROW_SCAN:
            return left, left
        return above, left
    if i > 0:
        return above, above
    if j > 0:
        return left, left
    return None


@lru_cache(maxsize=None)
def neighbour_table(n, scan):
    return tuple(neighbours(n, scan, position) for position in range(n * n))


def band(n, c):
    if c == 0:
        return 0
    if c <= 2:
        return 1
    if c <= 5:
        return 2
    if c <= 9:
        return 3
    if n == 4:
        return 4 if c <= 12 else 5
    return 4 if c <= 20 else 5


# probability and Pareto tables

def cost_address(plane, reference, band_index, context):
    return (plane << 7) | (reference << 6) | (band_index << 3) | context


def probability_address(frame, size, plane, reference, word):
    return (frame << 7) | (size << 5) | (plane << 4) | (reference << 3) | word


def word_byte(word, index):
    return (word >> (8 * index)) & 0xFF


def slot_probabilities(prob_words, frame, size, plane, reference, slot):
    word = prob_words[probability_address(frame, size, plane, reference, slot // 5)]
    first = 3 * (slot % 5)
    return tuple(word_byte(word, first + k) for k in range(3))


def pareto_row(pareto_words, p2):
    word = pareto_words[read_probability(p2) - 1]
    return tuple(word_byte(word, k) for k in range(8))


def context_costs(p0, p1, p2, row):
    n3, n4, n5, n6, n7, n8, n9, n10 = row
    nonzero = c1(p1)
    above_one = nonzero + c1(p2)
    above_two = above_one + c0(n3)
    above_four = above_one + c1(n3)
    above_cat2 = above_four + c1(n6)
    costs = (
        c0(p0),
        c1(p0),
        c0(p1),
        nonzero + c0(p2),
        above_two + c0(n4),
        above_two + c1(n4) + c0(n5),
        above_two + c1(n4) + c1(n5),
        above_four + c0(n6) + c0(n7),
        above_four + c0(n6) + c1(n7),
        above_cat2 + c0(n8) + c0(n9),
        above_cat2 + c0(n8) + c1(n9),
        above_cat2 + c1(n8) + c0(n10),
        above_cat2 + c1(n8) + c1(n10),
    )
    return tuple(min(cost, COST_MAX) for cost in costs)


EOB_COST, MORE_COST = 0, 1


def token_cost_index(token):
    return 2 + token


def pack_cost_word(costs):
    word = 0
    for k, cost in enumerate(costs):
        word |= (cost & 0x1FF) << (9 * k)
    return word


def unpack_cost_word(word):
    return tuple((word >> (9 * k)) & 0x1FF for k in range(13))


def expand(prob_words, pareto_words, frame):
    """Lane cost tables of one frame: four lists of 256 cost tuples (None where unwritten)."""
    tables = []
    for size in range(LANES):
        table = [None] * 256
        for plane in range(2):
            for reference in range(2):
                for slot in range(36):
                    p0, p1, p2 = slot_probabilities(prob_words, frame, size, plane, reference, slot)
                    costs = context_costs(p0, p1, p2, pareto_row(pareto_words, p2))
                    table[cost_address(plane, reference, slot // 6, slot % 6)] = costs
        tables.append(table)
    return tables


# stream words

def decode_fields(word):
    return {
        "last": (word >> 17) & 1,
        "tag": (word >> 18) & 15,
        "mask": (word >> 22) & 15,
        "plane": (word >> 26) & 1,
        "reference": (word >> 27) & 1,
        "scan": (word >> 28) & 3,
        "ctx0": (word >> 30) & 3,
    }


def split_blocks(words, lane):
    """Cut a lane's words into blocks: (first word index, fields, levels)."""
    n = SIZES[lane]
    blocks = []
    index = 0
    while index < len(words):
        start = index
        levels = []
        while True:
            if index >= len(words):
                raise ValueError("stream ends inside a block at word %d" % start)
            word = words[index]
            index += 1
            if word & EOB_BIT:
                break
            levels.append(word & 0xFFFF)
            if len(levels) == n * n:
                break
        blocks.append((start, decode_fields(words[start]), levels))
    return blocks


# block and candidate rates

def charged_length(levels):
    """One past the scan index of the last nonzero level, or 0."""
    for c in range(len(levels), 0, -1):
        if magnitude(levels[c - 1]):
            return c
    return 0


def block_rate(levels, lane, plane, reference, scan, ctx0, table):
    n = SIZES[lane]
    size = n * n
    if len(levels) > size:
        raise ValueError("block longer than its size")
    levels = levels[:charged_length(levels)]
    scan = lane_scan(lane, scan)
    order = scan_order(n, scan)
    pairs = neighbour_table(n, scan)
    ctx0 = min(ctx0, 2)
    energy = [None] * size

    def context(c):
        if c == 0:
            return ctx0
        a, b = pairs[order[c]]
        return (1 + energy[a] + energy[b]) >> 1

    def costs(c):
        entry = table[cost_address(plane, reference, band(n, c), context(c))]
        if entry is None:
            raise ValueError("cost table entry never written")
        return entry

    rate = 0
    previous_zero = False
    for c, level in enumerate(levels):
        entry = costs(c)
        mag = magnitude(level)
        token = token_of(mag)
        if not previous_zero:
            rate += entry[MORE_COST]
        rate += entry[token_cost_index(token)]
        if token != ZERO:
            rate += SIGN_COST + extra_cost(token, mag)
        energy[order[c]] = energy_class(token)
        previous_zero = token == ZERO
    if len(levels) < size:
        rate += costs(len(levels))[EOB_COST]
    return saturate_block(rate)


def saturate_block(rate):
    return min(rate, BLOCK_RATE_MAX)


def saturate_candidate(total):
    return min(total, CANDIDATE_RATE_MAX)


def candidate_rate(block_rates):
    return saturate_candidate(sum(block_rates))


def pack_rate_word(slice_index, tag, rate):
    return (slice_index << 30) | (tag << 26) | (rate & CANDIDATE_RATE_MAX)


def pack_block_word(tag, mask, last, rate):
    return (tag << 28) | (mask << 24) | (last << 23) | (rate & BLOCK_RATE_MAX)


# whole case

def case_rates(streams, cids, count, prob_words, pareto_words, frame):
    """Expected rate words of candidates 0 to count-1.

    streams[s] and cids[s] are the words of stream s and the candidate id of
    each word. Block fields are checked against the candidate rules as well.
    """
    tables = expand(prob_words, pareto_words, frame)
    sums = [0] * count
    owner = [None] * count
    finished = [set() for _ in range(count)]
    for stream in range(STREAMS):
        slice_index, lane = divmod(stream, LANES)
        words = streams[stream]
        open_cid = None
        for start, fields, levels in split_blocks(words, lane):
            length = min(len(levels) + 1, SIZES[lane] ** 2)
            block_cids = set(cids[stream][start:start + length])
            if len(block_cids) != 1:
                raise ValueError("stream %d: block at word %d spans candidates" % (stream, start))
            cid = block_cids.pop()
            if open_cid is not None and cid != open_cid:
                raise ValueError("stream %d: candidate %d interleaved" % (stream, open_cid))
            key = (slice_index, fields["tag"], fields["mask"])
            if owner[cid] is None:
                owner[cid] = key
            elif owner[cid] != key:
                raise ValueError("candidate %d: fields differ between blocks" % cid)
            if not fields["mask"] >> lane & 1:
                raise ValueError("candidate %d: block on lane %d outside its mask" % (cid, lane))
            if lane in finished[cid]:
                raise ValueError("candidate %d: block after the last on lane %d" % (cid, lane))
            rate = block_rate(levels, lane, fields["plane"], fields["reference"],
                              fields["scan"], fields["ctx0"], tables[lane])
            sums[cid] += rate
            if fields["last"]:
                finished[cid].add(lane)
                open_cid = None
            else:
                open_cid = cid
        if open_cid is not None:
            raise ValueError("stream %d ends inside candidate %d" % (stream, open_cid))
    words = []
    for cid in range(count):
        if owner[cid] is None:
            raise ValueError("candidate %d has no block" % cid)
        slice_index, tag, mask = owner[cid]
        if finished[cid] != {lane for lane in range(LANES) if mask >> lane & 1}:
            raise ValueError("candidate %d does not finish every lane of its mask" % cid)
        words.append(pack_rate_word(slice_index, tag, saturate_candidate(sums[cid])))
    return words
