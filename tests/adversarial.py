"""Legal code blocks built against the MQ coder: one whose stream outgrows the ring, one that holds the coder loop."""

import math

from model.lane import SIZE, Block, State, cell
from model.mq import CONTEXT_MR, CONTEXT_RL, CONTEXT_UNI, STATES, Encoder, initial_contexts

TOP = 10
PLANES = 11
LATER_REFINEMENT = CONTEXT_MR + 2

# state indices that an MPS renormalization walks through from state 0 up to 43
CLIMB = [0, 1, 2, 3, 4, 5, 38, 39, 40, 41, 42, 43]
CLIMB_RANK = dict((state, rank) for rank, state in enumerate(CLIMB))
CLIMB_RANK[44] = CLIMB_RANK[45] = CLIMB_RANK[43]


def renormalize(index, interval, lps):
    """state index, interval and shift count after one decision"""
    qe, next_mps, next_lps, _ = STATES[index]
    interval -= qe
    if not lps:
        if interval >= 0x8000:
            return index, interval, 0
        interval = max(interval, qe)
        index = next_mps
    else:
        interval = min(interval, qe)
        index = next_lps
    shifts = 0
    while interval < 0x8000:
        interval <<= 1
        shifts += 1
    return index, interval, shifts


class Path:
    """a block under construction: its pass state, the coder's contexts and interval, and the shifts so far"""

    def __init__(self):
        self.state = State([0] * (SIZE * SIZE))
        self.index, self.mps = initial_contexts()
        self.interval = 0x8000
        self.shifts = 0
        self.skip = 0

    def copy(self):
        other = Path.__new__(Path)
        state = State.__new__(State)
        for name in ('magnitude', 'sign', 'sigma', 'coded', 'refined'):
            setattr(state, name, getattr(self.state, name)[:])
        other.state = state
        other.index = self.index[:]
        other.mps = self.mps[:]
        other.interval = self.interval
        other.shifts = self.shifts
        other.skip = self.skip
        return other

    def code(self, context, bit):
        lps = int(bit != self.mps[context])
        if lps and STATES[self.index[context]][3]:
            self.mps[context] ^= 1
        self.index[context], self.interval, shifts = renormalize(self.index[context], self.interval, lps)
        self.shifts += shifts

    def score(self):
        # a lower interval is nearer its next shift
        return self.shifts - math.log2(self.interval / 0x8000)

    def words(self):
        return [self.state.magnitude[i] | (self.state.sign[cell(i // SIZE, i % SIZE)] << 15)
                if self.state.magnitude[i] else 0 for i in range(SIZE * SIZE)]


def plan(contexts, path, width, climb, weight):
    """LPS flags for a fixed sequence of contexts that give the most shifts, from the path's coder state

    The beam keeps one entry for each distinct coder state. While the context named by climb still has to reach
    state 43, its progress along CLIMB counts weight shifts a step, because that progress pays only later.
    """
    used = sorted(set(contexts))
    slot = dict((context, number) for number, context in enumerate(used))
    beams = {(tuple(path.index[c] for c in used), path.interval): (0, None)}
    history = []

    def rank(item):
        (indices, _), (shifts, _) = item
        if climb not in slot:
            return shifts
        return shifts + weight * CLIMB_RANK.get(indices[slot[climb]], 0)

    for context in contexts:
        number = slot[context]
        children = {}
        for (indices, interval), (shifts, _) in beams.items():
            for lps in (0, 1):
                index, after, added = renormalize(indices[number], interval, lps)
                key = (indices[:number] + (index,) + indices[number + 1:], after)
                if key not in children or children[key][0] < shifts + added:
                    children[key] = (shifts + added, ((indices, interval), lps))
        if len(children) > width:
            children = dict(sorted(children.items(), key=rank, reverse=True)[:width])
        history.append(children)
        beams = children

    key = max(beams, key=lambda item: beams[item][0])
    flags = []
    for children in reversed(history):
        _, (key, lps) = children[key]
        flags.append(lps)
    return flags[::-1]


class Builder:
    """Builds a block from the plane at which each coefficient becomes significant.

    Every bit above that plane is 0 and the bit at it is 1, so the passes that code each coefficient are fixed. The sign
    and refinement bits are free. Signs are chosen by a beam over whole paths, and the bits of each refinement pass by
    plan() over the pass's contexts, which its members fix in advance.
    """

    def __init__(self, first_plane, paired_planes, width=16, plan_width=200, weight=40):
        self.first_plane = first_plane
        self.paired_planes = paired_planes
        self.width = width
        self.plan_width = plan_width
        self.weight = weight

    def significant(self, path, index, plane):
        context, xor = path.state.sign_context(index)
        paths = []
        for bit in (0, 1):
            other = path.copy()
            other.state.sign[cell(index // SIZE, index % SIZE)] = bit ^ xor
            other.code(context, bit)
            other.state.magnitude[index] |= 1 << plane
            other.state.set_significant(index)
            paths.append(other)
        return paths

    def zero_coding(self, path, index, plane):
        bit = int(self.first_plane[index] == plane)
        other = path.copy()
        other.code(other.state.zero_context(index), bit)
        other.state.coded[index] = 1
        return self.significant(other, index, plane) if bit else [other]

    def significance_step(self, path, index, plane, row, indices):
        state = path.state
        if state.is_significant(index) or state.zero_context(index) == 0:
            return [path]
        return self.zero_coding(path, index, plane)

    def cleanup_step(self, path, index, plane, row, indices):
        state = path.state
        if row == 0:
            path.skip = 0
            if all(not state.is_significant(i) and not state.coded[i] and state.zero_context(i) == 0 for i in indices):
                rows = [r for r in range(4) if self.first_plane[indices[r]] == plane]
                other = path.copy()
                if not rows:
                    other.code(CONTEXT_RL, 0)
                    other.skip = 4
                    return [other]
                other.code(CONTEXT_RL, 1)
                other.code(CONTEXT_UNI, rows[0] >> 1)
                other.code(CONTEXT_UNI, rows[0] & 1)
                other.skip = rows[0] + 1
                return self.significant(other, indices[rows[0]], plane)
        if row < path.skip or state.is_significant(index) or state.coded[index]:
            return [path]
        return self.zero_coding(path, index, plane)

    def sign_pass(self, paths, step, plane):
        for stripe in range(SIZE // 4):
            for column in range(SIZE):
                indices = [(4 * stripe + row) * SIZE + column for row in range(4)]
                for row, index in enumerate(indices):
                    children = []
                    for path in paths:
                        children += step(path, index, plane, row, indices)
                    if len(children) > self.width:
                        children.sort(key=Path.score, reverse=True)
                        children = children[:self.width]
                    paths = children
        return paths

    def refinement_pass(self, path, plane):
        state = path.state
        members = [(4 * stripe + row) * SIZE + column for stripe in range(SIZE // 4) for column in range(SIZE)
                   for row in range(4)]
        members = [i for i in members if state.is_significant(i) and not state.coded[i]]
        contexts = [state.refinement_context(i) for i in members]
        climb = LATER_REFINEMENT if plane in self.paired_planes else None
        for index, context, lps in zip(members, contexts, plan(contexts, path, self.plan_width, climb, self.weight)):
            bit = path.mps[context] ^ lps
            path.code(context, bit)
            state.magnitude[index] |= bit << plane
            state.refined[index] = 1

    def build(self):
        paths = [Path()]
        for plane in range(TOP, TOP - PLANES, -1):
            if plane < TOP:
                paths = self.sign_pass(paths, self.significance_step, plane)
                path = max(paths, key=Path.score)
                self.refinement_pass(path, plane)
                paths = [path]
            paths = self.sign_pass(paths, self.cleanup_step, plane)
            for path in paths:
                path.state.coded = [0] * (SIZE * SIZE)
        return max(paths, key=lambda path: path.shifts).words()


def scan_index(position):
    """coefficient at a position of the scan order (stripe, column, row)"""
    stripe, rest = divmod(position, 4 * SIZE)
    column, row = divmod(rest, 4)
    return (4 * stripe + row) * SIZE + column


def nested_planes(pattern, offsets):
    """first planes such that each of len(offsets) refinement passes follows pattern in scan order

    In each pass the members marked N are refined for the first time (context 15) and those marked O once more
    (context 16). Every N of the outer pass becomes significant one plane later than all the members of the inner
    passes.
    """
    first_plane = [TOP] * (SIZE * SIZE)
    positions = list(range(SIZE * SIZE))
    for level, offset in zip(range(len(offsets), 0, -1), offsets):
        kept = []
        for number, position in enumerate(positions):
            if pattern[(number + offset) % len(pattern)] == 'O':
                kept.append(position)
            else:
                first_plane[scan_index(position)] = TOP - level
        positions = kept
    return first_plane


def overflow_block():
    """A block whose stream is longer than 2,048 bytes.

    One context alone settles at 8 shifts in 6 decisions. Two contexts that alternate as 16, 16, 16, 15, 15, 15, 15
    give 20 shifts in 7 decisions once context 16 reaches state 45. Its LPS there shifts 15 times and leaves A at
    0x8000, so its next MPS renormalizes at state 43. The four decisions of context 15 in states 19 and 20 then bring
    A to 0x8003, so its MPS at state 44 renormalizes as well. The refinement passes of planes 8 and 7 are built to
    follow that order.
    """
    return Builder(nested_planes('OOONNNN', (0, 4)), paired_planes={TOP - 3, TOP - 2}).build()


def late_cleanup_block():
    """A block that the 2,048-byte rule ends in its last refinement pass while its last cleanup pass still codes.

    The last coefficient in scan order and its three neighbours before it stay zero, so that coefficient has no
    significant neighbour in any significance propagation pass and is coded in every cleanup pass. With those four
    out of the refinement passes, a plan weight of 50 still ends the last refinement pass at n = 2,047.
    """
    first_plane = nested_planes('OOONNNN', (0, 4))
    for row, column in ((SIZE - 2, SIZE - 2), (SIZE - 2, SIZE - 1), (SIZE - 1, SIZE - 2), (SIZE - 1, SIZE - 1)):
        first_plane[row * SIZE + column] = -1
    return Builder(first_plane, paired_planes={TOP - 3, TOP - 2}, weight=50).build()


def ending_at(words, byteouts):
    """the block with bit 0 cleared in its last coefficients in scan order, so that its last refinement pass ends after
    exactly byteouts BYTEOUT calls"""
    trimmed = list(words)
    for position in reversed(range(SIZE * SIZE)):
        trimmed[scan_index(position)] &= ~1
        count = Block(trimmed, PLANES, ring=4096).passes[-2].byteouts
        if count <= byteouts:
            break
    assert count == byteouts, count
    return trimmed


def stall_block():
    """A block with the most coder entries whose refinement pass of plane 8 follows the order of overflow_block().

    Every even column breaks its run at row 0 in the top plane, with rows 1 and 2 significant there as well and row 3
    two planes later. The odd columns become significant in plane 9, so the refinement pass of plane 8 meets three
    members of context 16 and four of context 15 in each pair of columns. Each LPS at state 45 is one operation of 15
    shifts, which takes the byte stage two cycles.
    """
    first_plane = [0] * (SIZE * SIZE)
    for index in range(SIZE * SIZE):
        row, column = divmod(index, SIZE)
        if column % 2:
            first_plane[index] = TOP - 1
        else:
            first_plane[index] = TOP - 2 if row % 4 == 3 else TOP
    return Builder(first_plane, paired_planes={TOP - 3, TOP - 2}).build()


def wide_step_block():
    """A block with one step whose two LPS decisions shift 18 times with 1 bit left in the counter.

    Row 0 of every column becomes significant in the top plane, except for the odd columns of the last two stripes,
    whose row 0 coefficients train sign context 9 with positive signs. Rows 2 and 3 then give zero coding context 0
    two decisions a column in every cleanup pass. In plane 0 one negative coefficient in row 2 meets context 0 at
    state 44 and sign context 9 at state 4, so its step shifts 13 and 5 times and leaves 17 shifts after the first
    BYTEOUT.
    """
    words = row_zero_words()
    words[(4 * 3 + 2) * SIZE + 30] = 0x8001
    return words


def row_zero_words():
    """row 0 of every column significant in the top plane, except for the odd columns of the last two stripes"""
    words = [0] * (SIZE * SIZE)
    for stripe in range(SIZE // 4):
        for column in range(SIZE):
            if stripe < 6 or column % 2 == 0:
                words[4 * stripe * SIZE + column] = 1 << TOP
    return words


# (row, column, word) in place of those of row_zero_words()
QUEUE_CHANGES = (
    (0, 1, 0x0420), (0, 4, 0x0440), (0, 28, 0x0420), (0, 30, 0x0401), (4, 5, 0x0402), (4, 17, 0x0480),
    (4, 23, 0x04C0), (4, 25, 0x0401), (4, 28, 0x0410), (8, 2, 0x0440), (8, 4, 0x0420), (8, 8, 0x0402),
    (8, 17, 0x0408), (8, 20, 0x0411), (8, 21, 0x0401), (8, 29, 0x0401), (8, 31, 0x0404), (12, 2, 0x0480),
    (12, 4, 0x0420), (12, 6, 0x0402), (12, 7, 0x0402), (12, 10, 0x0480), (12, 19, 0x0480), (12, 24, 0x0420),
    (12, 26, 0x0480), (16, 3, 0x0402), (16, 5, 0x0420), (16, 6, 0x0440), (16, 19, 0x0410), (16, 22, 0x0410),
    (16, 26, 0x0420), (18, 12, 0x8001), (18, 27, 0x8010), (19, 14, 0x0001), (19, 29, 0x0010), (20, 4, 0x0444),
    (20, 6, 0x04A1), (20, 11, 0x0480), (20, 17, 0x0410), (20, 18, 0x0420), (20, 19, 0x0500), (20, 24, 0x0580),
    (20, 27, 0x0500), (24, 14, 0x0420), (24, 18, 0x0441), (28, 22, 0x0402), (28, 24, 0x0402), (30, 3, 0x0020),
    (30, 14, 0x8100), (31, 4, 0x0004),
)


def queue_block():
    """A block whose byte stage fills the coder's operation queue twice.

    Rows 2 and 3 train zero coding context 0 as in wide_step_block(), and the refinement bits of row 0 steer the
    interval and the counter. In planes 8, 5, 4 and 0 a coefficient in row 2 or 3 becomes significant with a zero
    coding LPS at state 43 to 45 and a sign decision that renormalizes, 16 or 17 shifts with 1 bit left in the
    counter. Each of these steps takes one more byte stage cycle, and the loop fires in every cycle from the first to
    the last, so the queue is full after the third and the fourth. Both steps held there code a positive sign, the MPS
    of sign context 9, so that the loop subtracts their second Qe. QUEUE_CHANGES comes from tests/queue_search.py.
    """
    words = row_zero_words()
    for row, column, word in QUEUE_CHANGES:
        words[row * SIZE + column] = word
    return words


# (row, column, word) in place of those of row_zero_words(): tests/queue_search.py with --seed 31 --trials 150, then the
# coefficient of the held step (row 30, column 6) made negative
HELD_CHANGES = (
    (0, 2, 0x0460), (0, 5, 0x0480), (0, 6, 0x0401), (0, 12, 0x0500), (0, 14, 0x0408), (0, 17, 0x0440),
    (0, 21, 0x0480), (0, 28, 0x0420), (4, 1, 0x0408), (4, 2, 0x0408), (4, 3, 0x0410), (4, 7, 0x04B0),
    (4, 9, 0x0410), (4, 10, 0x0500), (4, 20, 0x0402), (4, 25, 0x0500), (8, 7, 0x0410), (8, 11, 0x0440),
    (8, 22, 0x0420), (8, 25, 0x0440), (8, 28, 0x0410), (12, 0, 0x0480), (12, 10, 0x0404), (12, 14, 0x0500),
    (12, 19, 0x0401), (12, 20, 0x0410), (12, 24, 0x0482), (12, 31, 0x0502), (14, 1, 0x8100), (15, 0, 0x0080),
    (16, 1, 0x0410), (16, 6, 0x0402), (16, 10, 0x0500), (16, 11, 0x0440), (16, 21, 0x0411), (16, 27, 0x0402),
    (20, 5, 0x0408), (20, 7, 0x0540), (20, 13, 0x0410), (20, 24, 0x0480), (20, 28, 0x04C0), (24, 2, 0x0428),
    (24, 4, 0x0440), (24, 6, 0x0440), (24, 18, 0x0406), (24, 20, 0x0440), (24, 24, 0x0408), (27, 30, 0x8008),
    (28, 4, 0x0402), (28, 10, 0x0408), (28, 14, 0x0500), (28, 18, 0x0401), (28, 28, 0x0518), (30, 1, 0x8040),
    (30, 6, 0x8008), (31, 2, 0x0020), (31, 3, 0x0010), (31, 5, 0x0004), (31, 7, 0x0002),
)


def held_block():
    """A block whose byte stage fills the coder's operation queue once, with a step that reads its contexts itself.

    Built as queue_block(). Long steps in planes 8, 6 and 3 fill the queue in the cleanup pass of plane 3, and the
    loop waits with the step of row 30, column 6: a zero coding LPS of context 0, which the step before it also
    codes, and a negative sign, an LPS of sign context 9 at state 27. No step before it in the queue codes context 9,
    so the loop takes that state, its shift count of 3 and its next LPS state 25 from what the step read itself,
    while the next step in the FIFO, a zero coding step of context 3, is offered below it.
    """
    words = row_zero_words()
    for row, column, word in HELD_CHANGES:
        words[row * SIZE + column] = word
    return words


def forward_block():
    """held_block() with row 31, column 5 significant in plane 3, a positive sign of sign context 9.

    That coefficient's step is the one before the held step, whose zero coding context becomes 1, and it still
    waits. Both steps code sign context 9, so the held step takes that context's state from the step before it, as
    that step wrote it, and its sign LPS uses that state's renormalized Qe.
    """
    words = held_block()
    words[31 * SIZE + 5] = 1 << 3
    return words


def weight_three_block():
    """A block whose refinement pass of plane 9 has weight 3 and level 11, one above what weight 1 gives.

    Behind wide_step_block() in the same lane its pass end is the lane's 11,633rd step entry, so it is written to entry
    16 of the step FIFO from slot 0. A budget one byte above T(11) cuts the block right after that pass.
    """
    words = [0] * (SIZE * SIZE)
    for row, column, word in ((4, 11, 0x0628), (5, 25, 0x82D6), (19, 20, 0x0096), (22, 7, 0x04E3), (30, 3, 0x0400)):
        words[row * SIZE + column] = word
    return words


class CountingEncoder(Encoder):
    """the reference encoder, counting the shifts of its renormalizations"""

    def __init__(self):
        super().__init__()
        self.shifts = 0

    def renormalize(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            self.ct -= 1
            self.shifts += 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break


def widest_step(words, plane_limit=PLANES):
    """most shifts left after the first BYTEOUT of any two-decision step of the block"""
    encoder = CountingEncoder()
    widest = 0
    for entry in Block(words, plane_limit, ring=1 << 20).steps():
        if entry >> 17:
            continue
        counter = encoder.ct
        encoder.shifts = 0
        encoder.encode((entry >> 11) & 31, (entry >> 10) & 1)
        if (entry >> 16) & 1:
            encoder.encode((entry >> 5) & 31, (entry >> 4) & 1)
            if encoder.shifts >= counter:
                widest = max(widest, encoder.shifts - counter)
    return widest
