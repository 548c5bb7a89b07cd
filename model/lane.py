from collections import namedtuple

from .mq import CONTEXT_MR, CONTEXT_RL, CONTEXT_UNI, Encoder

SIZE = 32
STRIPES = 8
RING_BYTES = 2048
MARGIN = 4

SIGNIFICANCE = 'significance'
REFINEMENT = 'refinement'
CLEANUP = 'cleanup'

Record = namedtuple('Record', 'pass_end block_end length level passes plane')

# sign context and xor bit by (horizontal, vertical) contribution
SIGN_CONTEXTS = {
    (1, 1): (13, 0), (1, 0): (12, 0), (1, -1): (11, 0),
    (0, 1): (10, 0), (0, 0): (9, 0), (0, -1): (10, 1),
    (-1, 1): (11, 1), (-1, 0): (12, 1), (-1, -1): (13, 1),
}

# padded grid, one cell of border, plus one cell that is never significant
WIDTH = SIZE + 2
ZERO_CELL = WIDTH * WIDTH


def cell(row, column):
    return (row + 1) * WIDTH + column + 1


def build_neighbours():
    table = []
    for row in range(SIZE):
        for column in range(SIZE):
            below_visible = row % 4 != 3
            left = cell(row, column - 1)
            right = cell(row, column + 1)
            up = cell(row - 1, column)
            down = cell(row + 1, column) if below_visible else ZERO_CELL
            diagonal = [cell(row - 1, column - 1), cell(row - 1, column + 1)]
            if below_visible:
                diagonal += [cell(row + 1, column - 1), cell(row + 1, column + 1)]
            table.append((left, right, up, down, tuple(diagonal)))
    return table


NEIGHBOURS = build_neighbours()


def decision(context, bit, context2=None, bit2=0):
    if context2 is None:
        return (context << 11) | (bit << 10)
    return (1 << 16) | (context << 11) | (bit << 10) | (context2 << 5) | (bit2 << 4)


def pass_end(last, plane, weight):
    return (1 << 17) | (last << 16) | (plane << 12) | weight


def split_step(entry):
    if entry >> 17:
        return ('end', (entry >> 16) & 1, (entry >> 12) & 15, entry & 0xFFF)
    decisions = [((entry >> 11) & 31, (entry >> 10) & 1)]
    if (entry >> 16) & 1:
        decisions.append(((entry >> 5) & 31, (entry >> 4) & 1))
    return ('decisions', decisions)


def msb(value):
    return value.bit_length() - 1


def slope_level(plane, weight, rate):
    if rate == 0:
        return 15
    if weight == 0:
        return 0
    return max(0, min(15, 2 * plane + msb(weight) - msb(rate) - 8))


class Pass:
    def __init__(self, kind, plane):
        self.kind = kind
        self.plane = plane
        self.steps = []
        self.columns = []
        self.new_significant = 0
        self.refinements = 0
        self.byteouts = None
        self.counter = None
        self.length = None
        self.rate = None
        self.level = None

    @property
    def weight(self):
        return 3 * self.new_significant + self.refinements


class State:
    def __init__(self, words):
        self.magnitude = [0] * (SIZE * SIZE)
        self.sign = [0] * (WIDTH * WIDTH + 1)
        self.sigma = [0] * (WIDTH * WIDTH + 1)
        self.coded = [0] * (SIZE * SIZE)
        self.refined = [0] * (SIZE * SIZE)
        for index, word in enumerate(words):
            magnitude = word & 0x7FFF
            self.magnitude[index] = magnitude
            if magnitude:
                self.sign[cell(index // SIZE, index % SIZE)] = word >> 15

    def zero_context(self, index):
        left, right, up, down, diagonal = NEIGHBOURS[index]
        sigma = self.sigma
        horizontal = sigma[left] + sigma[right]
        vertical = sigma[up] + sigma[down]
        if horizontal == 2:
            return 8
        if horizontal == 1:
            if vertical:
                return 7
            return 6 if any(sigma[d] for d in diagonal) else 5
        if vertical == 2:
            return 4
        if vertical == 1:
            return 3
        count = sum(sigma[d] for d in diagonal)
        return 2 if count >= 2 else count

    def contribution(self, position):
        if not self.sigma[position]:
            return 0
        return -1 if self.sign[position] else 1

    def sign_context(self, index):
        left, right, up, down, _ = NEIGHBOURS[index]
        horizontal = max(-1, min(1, self.contribution(left) + self.contribution(right)))
        vertical = max(-1, min(1, self.contribution(up) + self.contribution(down)))
        return SIGN_CONTEXTS[(horizontal, vertical)]

    def sign_decision(self, index):
        context, xor = self.sign_context(index)
        return context, self.sign[cell(index // SIZE, index % SIZE)] ^ xor

    def refinement_context(self, index):
        if self.refined[index]:
            return CONTEXT_MR + 2
        left, right, up, down, diagonal = NEIGHBOURS[index]
        sigma = self.sigma
        if sigma[left] or sigma[right] or sigma[up] or sigma[down] or any(sigma[d] for d in diagonal):
            return CONTEXT_MR + 1
        return CONTEXT_MR

    def set_significant(self, index):
        self.sigma[cell(index // SIZE, index % SIZE)] = 1

    def is_significant(self, index):
        return self.sigma[cell(index // SIZE, index % SIZE)]


def scan_columns():
    for stripe in range(STRIPES):
        for column in range(SIZE):
            yield stripe, column, [(4 * stripe + row) * SIZE + column for row in range(4)]


def significance_pass(state, plane):
    result = Pass(SIGNIFICANCE, plane)
    for stripe, column, indices in scan_columns():
        for index in indices:
            if state.is_significant(index):
                continue
            context = state.zero_context(index)
            if context == 0:
                continue
            bit = (state.magnitude[index] >> plane) & 1
            state.coded[index] = 1
            if bit:
                result.steps.append(decision(context, 1, *state.sign_decision(index)))
                state.set_significant(index)
                result.new_significant += 1
            else:
                result.steps.append(decision(context, 0))
            result.columns.append(stripe * SIZE + column)
    return result


def refinement_pass(state, plane):
    result = Pass(REFINEMENT, plane)
    for stripe, column, indices in scan_columns():
        for index in indices:
            if not state.is_significant(index) or state.coded[index]:
                continue
            bit = (state.magnitude[index] >> plane) & 1
            result.steps.append(decision(state.refinement_context(index), bit))
            result.columns.append(stripe * SIZE + column)
            state.refined[index] = 1
            result.refinements += 1
    return result


def code_zero(state, plane, index, result, where):
    context = state.zero_context(index)
    bit = (state.magnitude[index] >> plane) & 1
    if bit:
        result.steps.append(decision(context, 1, *state.sign_decision(index)))
        state.set_significant(index)
        result.new_significant += 1
    else:
        result.steps.append(decision(context, 0))
    result.columns.append(where)


def cleanup_pass(state, plane):
    result = Pass(CLEANUP, plane)
    for stripe, column, indices in scan_columns():
        where = stripe * SIZE + column
        run = all(not state.is_significant(index) and not state.coded[index]
                  and state.zero_context(index) == 0 for index in indices)
        first = 0
        if run:
            bits = [(state.magnitude[index] >> plane) & 1 for index in indices]
            if not any(bits):
                result.steps.append(decision(CONTEXT_RL, 0))
                result.columns.append(where)
                continue
            row = bits.index(1)
            index = indices[row]
            result.steps.append(decision(CONTEXT_RL, 1, CONTEXT_UNI, row >> 1))
            result.steps.append(decision(CONTEXT_UNI, row & 1, *state.sign_decision(index)))
            result.columns += [where, where]
            state.set_significant(index)
            result.new_significant += 1
            first = row + 1
        for index in indices[first:]:
            if not state.is_significant(index) and not state.coded[index]:
                code_zero(state, plane, index, result, where)
    for index in range(SIZE * SIZE):
        state.coded[index] = 0
    return result


def top_plane(words):
    combined = 0
    for word in words:
        combined |= word & 0x7FFF
    return msb(combined)


def model_passes(words, plane_limit):
    top = top_plane(words)
    if top < 0:
        return top, []
    planes = min(top + 1, plane_limit)
    state = State(words)
    passes = [cleanup_pass(state, top)]
    for plane in range(top - 1, top - planes, -1):
        passes.append(significance_pass(state, plane))
        passes.append(refinement_pass(state, plane))
        passes.append(cleanup_pass(state, plane))
    return top, passes


class Block:
    """Lane result for one code block, with the steps as the modeler pushes them."""

    def __init__(self, words, plane_limit=11, margin=None, ring=RING_BYTES):
        self.words = list(words)
        self.plane_limit = plane_limit
        self.top, self.passes = model_passes(self.words, plane_limit)
        self.records = []
        self.overflow = False
        self.stream = b''
        self.final_length = 0
        self.recorded = 0
        self.stored = b''
        if self.passes:
            self.code(MARGIN if margin is None else margin, ring)
        else:
            self.records.append(Record(0, 1, 0, 0, 0, 0))

    def code(self, margin, ring):
        encoder = Encoder()
        previous_length = 0
        previous_level = 15
        count = len(self.passes)
        for number, item in enumerate(self.passes):
            last = number == count - 1
            for entry in item.steps:
                context, bit = (entry >> 11) & 31, (entry >> 10) & 1
                encoder.encode(context, bit)
                if (entry >> 16) & 1:
                    encoder.encode((entry >> 5) & 31, (entry >> 4) & 1)
            item.byteouts = encoder.byteouts
            item.counter = encoder.ct
            if last:
                self.stream = encoder.flush()
                length = len(self.stream)
            else:
                length = item.byteouts + margin
            if length > ring:
                if not last:
                    self.stream = encoder.flush()
                self.overflow = True
                kept = min(previous_length, len(self.stream)) if number else 0
                self.records.append(Record(0, 1, kept, 0, number, self.top))
                break
            item.length = length
            item.rate = max(0, length - previous_length)
            item.level = min(slope_level(item.plane, item.weight, item.rate), previous_level)
            previous_length = length
            previous_level = item.level
            self.recorded = number + 1
            self.records.append(Record(1, int(last), length, item.level, number + 1, self.top))
        self.final_length = self.records[-1].length
        self.stored = self.stream[:ring]

    def steps(self):
        """FIFO entries in push order, pass ends included."""
        count = len(self.passes)
        for number, item in enumerate(self.passes):
            yield from item.steps
            yield pass_end(int(number == count - 1), item.plane, item.weight)

    def cuts(self):
        """(length, passes, level) of every recorded pass, lengths limited to the final length."""
        limit = self.final_length
        return [(min(record.length, limit), record.passes, record.level)
                for record in self.records if record.pass_end]
