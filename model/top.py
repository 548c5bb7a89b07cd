from collections import namedtuple

from .ingress import ConfigWord, parse, plane_limit_value
from .lane import Block

LANES = 8
THRESHOLDS = 17

PLANE_LIMIT = 0x01
FRAME_ID = 0x02
FLUSH = 0x03
STATUS_CLEAR = 0x04

Cut = namedtuple('Cut', 'length passes')
PacketBeat = namedtuple('PacketBeat', 'data keep last user')


def header_length(lanes=LANES):
    return 8 + 3 * lanes


class Round:
    def __init__(self, number, frame_id, lanes):
        self.number = number
        self.frame_id = frame_id
        self.blocks = [None] * lanes
        self.count = 0
        self.flushed = False


class Packet:
    def __init__(self, budget, data, round_=None, cuts=None, threshold=None):
        self.budget = budget
        self.data = data
        self.round = round_
        self.cuts = cuts
        self.threshold = threshold

    def beats(self):
        result = []
        for offset in range(0, len(self.data), 8):
            chunk = self.data[offset:offset + 8]
            last = offset + 8 >= len(self.data)
            result.append(PacketBeat(int.from_bytes(chunk, 'little'), (1 << len(chunk)) - 1, int(last), 0))
        return result


def cut_table(block):
    """len_b(t) and passes_b(t) for t = 0..16."""
    lengths = [0] * THRESHOLDS
    passes = [0] * THRESHOLDS
    if block is None:
        return lengths, passes
    for length, count, level in block.cuts():
        for threshold in range(level + 1):
            lengths[threshold] = length
            passes[threshold] = count
    return lengths, passes


def choose_cuts(blocks, budget, lanes=LANES):
    """Cuts of every lane for one round, the threshold t* and the fill bytes."""
    tables = [cut_table(block) for block in blocks]
    totals = [header_length(lanes) + sum(table[0][threshold] for table in tables)
              for threshold in range(THRESHOLDS)]
    chosen = next(threshold for threshold in range(THRESHOLDS) if totals[threshold] <= budget)
    room = budget - totals[chosen]

    cuts = []
    for lengths, passes in tables:
        own = next(threshold for threshold in range(chosen + 1)
                   if lengths[threshold] - lengths[chosen] <= room)
        room -= lengths[own] - lengths[chosen]
        cuts.append(Cut(lengths[own], passes[own]))
    return cuts, chosen, room


def block_field(block, cut):
    if block is None or block.top < 0:
        return 0
    return cut.length | (cut.passes << 12) | (block.top << 17)


def round_packet(round_, budget, lanes=LANES):
    cuts, chosen, fill = choose_cuts(round_.blocks, budget, lanes)
    header = bytearray()
    header += (round_.frame_id & 0xFFFF).to_bytes(2, 'little')
    header += budget.to_bytes(2, 'little')
    header += bytes([lanes, round_.number & 0xFF, int(round_.flushed), 0])
    for block, cut in zip(round_.blocks, cuts):
        header += block_field(block, cut).to_bytes(3, 'little')
    body = bytearray(header)
    for block, cut in zip(round_.blocks, cuts):
        if cut.length:
            body += block.stored[:cut.length]
    body += bytes(fill)
    assert len(body) == budget
    return Packet(budget, bytes(body), round_, cuts, chosen)


class Top:
    """Encoder top: input beats and budgets in, packets out, as seen at the ports."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.plane_limit = 11
        self.frame_id = 0
        self.error = 0
        self.rounds = []
        self.open = None
        self.blocks = []

    def configure(self, word):
        if word.address == PLANE_LIMIT:
            limit = plane_limit_value(word.value)
            if limit is None:
                self.error |= 2
            else:
                self.plane_limit = limit
        elif word.address == FRAME_ID:
            self.frame_id = word.value & 0xFFFF
        elif word.address == FLUSH:
            if self.open is not None:
                self.open.flushed = True
                self.close_round()
        elif word.address == STATUS_CLEAR:
            self.error &= ~word.value & 7
        else:
            self.error |= 2

    def close_round(self):
        self.rounds.append(self.open)
        self.open = None

    def take_block(self, event):
        if event.error:
            self.error |= 1
        if self.open is None:
            self.open = Round(len(self.rounds), self.frame_id, self.lanes)
        block = Block(event.words, self.plane_limit)
        if block.overflow:
            self.error |= 4
        self.open.blocks[self.open.count] = block
        self.open.count += 1
        self.blocks.append(block)
        if self.open.count == self.lanes:
            self.close_round()

    def feed(self, beats):
        for event in parse(beats):
            if isinstance(event, ConfigWord):
                self.configure(event)
            else:
                self.take_block(event)

    def packets(self, budgets):
        """Packets in output order. Budgets that find no round yet give no packet."""
        result = []
        waiting = list(self.rounds)
        for budget in budgets:
            if budget == 0:
                continue
            if budget < header_length(self.lanes):
                result.append(Packet(budget, bytes(budget)))
                continue
            if not waiting:
                break
            result.append(round_packet(waiting.pop(0), budget, self.lanes))
        return result


def run(beats, budgets, lanes=LANES):
    top = Top(lanes)
    top.feed(beats)
    return top, top.packets(budgets)
