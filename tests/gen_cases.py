#!/usr/bin/env python3
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, HERE)

import adversarial  # noqa: E402
import blocks  # noqa: E402
from busy_bound import busy_bound  # noqa: E402
from model.ingress import Beat, ConfigWord, block_beats, config_beats, parse, write_beat  # noqa: E402
from model.top import LANES, THRESHOLDS, Top, cut_table, header_length, run  # noqa: E402

CASES = os.path.join(HERE, 'cases')
H = header_length()

# pacing of a beat by the testbench: one idle cycle before it, or no random one
HELD = 1
STEADY = 2


class Case:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.budgets = []
        self.pacing = {}
        self.bounds = []

    def block(self, words):
        self.beats += block_beats(words)

    def config(self, *words):
        self.beats += config_beats(list(words))

    def pace(self, beat, pace):
        self.pacing[beat] = pace

    def totals(self):
        top = Top()
        top.feed(self.beats)
        return [[H + sum(cut_table(block)[0][threshold] for block in round_.blocks)
                 for threshold in range(THRESHOLDS)] for round_ in top.rounds]

    def write(self):
        top, packets = run(self.beats, self.budgets)
        rounds = sum(1 for budget in self.budgets if budget >= H)
        assert rounds == len(top.rounds), (self.name, rounds, len(top.rounds))
        directory = os.path.join(CASES, self.name)
        os.makedirs(directory, exist_ok=True)
        packet_beats = [beat for packet in packets for beat in packet.beats()]
        write_lines(os.path.join(directory, 'stream.hex'),
                    [write_beat(beat, self.pacing.get(number, 0)) for number, beat in enumerate(self.beats)])
        write_lines(os.path.join(directory, 'budgets.hex'), ['%04x' % budget for budget in self.budgets])
        write_lines(os.path.join(directory, 'packets.hex'),
                    ['%02x%x%016x' % (beat.keep, (beat.user << 1) | beat.last, beat.data) for beat in packet_beats])
        write_lines(os.path.join(directory, 'counts.hex'),
                    ['%08x' % count for count in (len(self.beats), len(self.budgets), len(packet_beats))])
        write_lines(os.path.join(directory, 'status.hex'), status_lines(self.beats, top))
        bound_path = os.path.join(directory, 'busy.hex')
        if self.bounds:
            write_lines(bound_path, ['%x%02x%05x' % bound for bound in self.bounds])
        elif os.path.exists(bound_path):
            os.remove(bound_path)
        return top, packets


def status_lines(beats, top):
    replay = Top()
    seen = 0
    for event in parse(beats):
        if isinstance(event, ConfigWord):
            replay.configure(event)
        else:
            replay.take_block(event)
        seen |= replay.error

    held = top.rounds + ([top.open] if top.open is not None else [])
    blocks = [sum(1 for round_ in held if round_.blocks[lane] is not None) for lane in range(LANES)]

    # every round has its budget (write() checks it), so only an open round keeps the top busy
    idle = int(top.open is None)
    return ['%x' % top.error, '%x' % seen, '%x' % idle] + ['%02x' % count for count in blocks]


def write_lines(path, lines):
    with open(path, 'w') as handle:
        for line in lines:
            handle.write(line + '\n')


def workload():
    rng = blocks.generator(101)
    case = Case('workload')
    special = {0: blocks.all_top_plane, 9: blocks.one_zero_per_word, 18: blocks.row_zero_breaks,
               27: blocks.all_top_plane, 12: blocks.row_zero_breaks, 30: blocks.one_zero_per_word}
    for number in range(32):
        if number in special:
            case.block(special[number](rng))
        elif number == 13:
            # dense block followed by a short eleven-plane one in the same lane
            case.block(blocks.sparse(rng, 5, top=10))
        else:
            case.block(blocks.dense(rng))
    case.budgets = [3000, 9000, 5200, 7400]
    return case


def zeros():
    rng = blocks.generator(102)
    case = Case('zeros')
    for number in range(16):
        if number % 8 % 2 == number // 8:
            case.block(blocks.zero())
        else:
            case.block(blocks.smooth(rng, 6))
    for _ in range(8):
        case.block(blocks.zero())
    case.budgets = [1500, 1800, 100]
    return case


def config():
    rng = blocks.generator(103)
    case = Case('config')
    case.config((0x01, 6), (0x02, 0x1234))
    for _ in range(4):
        case.block(blocks.dense(rng, top=9))
    case.config((0x01, 3))
    for _ in range(4):
        case.block(blocks.dense(rng, top=9))

    case.config((0x02, 0xBEEF), (0x01, 11), (0x07, 1))
    case.config((0x04, 2), (0x01, 0), (0x01, 12))
    for _ in range(2):
        case.block(blocks.smooth(rng, 8))
    case.config((0x02, 0x0042))
    for _ in range(3):
        case.block(blocks.smooth(rng, 8))
    case.config((0x03, 0))
    case.config((0x03, 0), (0x01, 2))

    short = block_beats(blocks.smooth(rng, 7))[:200]
    case.beats += short[:-1] + [Beat(short[-1].data, 1, 0)]
    for _ in range(3):
        case.block(blocks.dense(rng, top=7))
    long = block_beats(blocks.dense(rng, top=7))
    long[-1] = Beat(long[-1].data, 0, 0)
    case.beats += long + [Beat(0xFFFF_FFFF_FFFF_FFFF, 0, 1)] * 3 + [Beat(0x1234, 1, 0)]
    for _ in range(3):
        case.block(blocks.smooth(rng, 7))
    case.config((0x04, 1))
    case.budgets = [2400, 1600, 900]
    return case


def budgets():
    rng = blocks.generator(104)
    case = Case('budgets')
    for _ in range(32):
        case.block(blocks.smooth(rng, 5))

    # lane 0 alone with four coefficients, whose passes of weight 2 or 3 set the levels that 46 bytes cut at
    case.block(blocks.sparse(blocks.generator(107), 4, top=10))
    for _ in range(7):
        case.block(blocks.zero())
    case.budgets = [0, 5, H - 1, H, H + 1, 0, 700, 65535, 46]

    # sparse rounds with passes up to level 15, offered T(15) and then one byte below it
    rng = blocks.generator(108)
    for _ in range(2):
        for lane in range(LANES):
            case.block(blocks.sparse(rng, 40 + 5 * lane, top=10 + lane % 3))

    # after a round whose first pass in lane 2 is at level 15, that lane gets a block with no pass above level 0,
    # in a round offered T(7) where T(6) > T(7) > T(8)
    rng = blocks.generator(111)
    clamped = blocks.random_block(blocks.generator(3390))
    for lane in range(LANES):
        if lane == 2:
            case.block(blocks.smooth(rng, 3))
        elif lane == 5:
            case.block(clamped)
        else:
            case.block(blocks.sparse(rng, 30 + 7 * lane, top=10 + lane % 3))

    # two rounds with that block in lanes 3 and 6, whose passes at levels 1 to 3 end one byte past its flushed
    # length of 5 bytes, offered T(2) and one byte below T(1)
    for _ in range(2):
        for lane in range(LANES):
            if lane in (3, 6):
                case.block(clamped)
            else:
                case.block(blocks.smooth(rng, 5 + lane % 3))

    totals = case.totals()
    assert totals[7][6] > totals[7][7] > totals[7][8]
    assert totals[8][1] > totals[8][2] and totals[9][2] < totals[9][1] - 1
    case.budgets += [totals[5][15], totals[6][15] - 1, totals[7][7], totals[8][2], totals[9][1] - 1]
    slot_reuse(case)
    level_rounds(case)
    return case


def slot_reuse(case):
    """Three rounds on the rate controller's round slots, after the ten of budgets(), with four planes a block.

    Lane 3 reaches level 15 in round 10 and codes a block with no pass above level 1 in round 12, which is offered
    T(9) with T(8) > T(9) > T(10), so a level-9 length left in that lane's slot from round 10 would move t*. Round 11
    holds lane 0 alone and is flushed, so lanes 1 to 7 code their blocks of round 12 while round 11 is undecided.
    """
    first = len(case.totals())
    case.config((0x01, 4))
    rng = blocks.generator(121)
    for lane in range(LANES):
        case.block(blocks.sparse(rng, 60, top=12) if lane == 3 else blocks.zero())

    case.block(blocks.smooth(blocks.generator(131), 5))
    case.config((0x03, 0))

    rng = blocks.generator(142)
    for lane in range(LANES):
        if lane == 3:
            case.block(blocks.smooth(rng, 5))
        elif lane in (0, 4):
            case.block(blocks.zero())
        else:
            case.block(blocks.sparse(rng, 20 + 6 * lane, top=9 + lane % 3))

    top = Top()
    top.feed(case.beats)
    assert len(top.rounds) == first + 3
    assert max(record.level for record in top.rounds[first].blocks[3].records) == 15
    late = top.rounds[first + 2].blocks[3]
    assert max(record.level for record in late.records) < 9 and late.final_length > 0
    totals = case.totals()[first:]
    assert totals[2][8] > totals[2][9] > totals[2][10]
    case.budgets += [totals[0][0], totals[1][0], totals[2][9]]


def level_rounds(case):
    """Two rounds of one-pass blocks under a plane limit of 1, each pass also its block's last. The first round holds
    a pass at level 0 of 2 bytes in lane 0 and passes of weight 3 to 9 at level 12 or 13 in lanes 1 to 7, and is
    offered T(1). A lane whose pass fell to level 0 would leave its bytes as room, which lane 0 takes first. The
    second round holds a pass at level 12 in lane 0 and one of the same length at level 10 in lane 1, and is offered
    T(12), so lane 0's pass at level 0 would let the threshold fall and lane 1's pass take its place."""
    rng = blocks.generator(116)
    case.config((0x01, 1))
    case.block(single(0x8001))
    for _ in range(LANES - 1):
        case.block(blocks.sparse(rng, 2, top=10))
    case.block(single(0x0400))
    case.block(single(0x0200))
    for _ in range(LANES - 2):
        case.block(blocks.zero())
    totals = case.totals()
    case.budgets += [totals[-2][1], totals[-1][12]]


def single(word):
    """a block with one nonzero coefficient, at row 13 and column 7"""
    words = blocks.zero()
    words[13 * 32 + 7] = word
    return words


def sparse():
    rng = blocks.generator(105)
    case = Case('sparse')
    for number in range(16):
        case.block(blocks.sparse(rng, number % 8 * 3, top=rng.randrange(0, 15)))
    case.budgets = [180, 400]
    return case


def unequal():
    rng = blocks.generator(106)
    case = Case('unequal')
    for _ in range(3):
        case.block(blocks.zero())
        for _ in range(6):
            case.block(blocks.smooth(rng, 6))
        case.block(blocks.dense(rng))
    case.budgets = [2500, 3000, 2200]
    return case


def overflow(name='overflow', twin_end=False):
    rng = blocks.generator(112)
    case = Case(name)
    long = adversarial.overflow_block()
    held = held_blocks()

    # lane 0 ends its first two blocks early; the last refinement passes of lane 1's first block and of lane 0's second
    # end at n = 2,044 and 2,045, so L is 2,048 and 2,049. Lane 3's first block ends it at n = 2,046, after lane 0's
    # long block has set status_error[2].
    case.block(long)
    case.block(adversarial.ending_at(long, 2044))
    # lane 6 keeps its smooth block, whose coding exposes an error in the interval's doubled subtraction
    for lane in range(2, LANES):
        smooth = blocks.smooth(rng, 8)
        if lane == 3:
            case.block(adversarial.ending_at(long, 2046))
        elif lane == 6:
            case.block(smooth)
        else:
            case.block(held[lane])
    blocks.dense(rng, top=10)

    # lane 1 codes a block ended in its last refinement pass whose last cleanup pass still codes a coefficient, and
    # lanes 3 and 4 share a block whose cleanup passes keep the modeler as busy as the coder, so that the testbench
    # can compare their busy times. Every smooth block, and the dense block that lane 0 once coded third, is still
    # drawn, so that the other blocks keep their content.
    replaced = {(1, 1): adversarial.late_cleanup_block(), (2, 3): blocks.third_column(blocks.generator(114))}
    replaced[(2, 4)] = replaced[(2, 3)]
    replaced[(2, 1)] = held[1]
    if twin_end:
        replaced[(1, 3)] = adversarial.ending_at(long, 2045)
    for round_, first in ((1, adversarial.ending_at(long, 2045)), (2, held[0])):
        case.block(first)
        for lane in range(1, LANES):
            smooth = blocks.smooth(rng, 8)
            case.block(replaced.get((round_, lane), smooth))
    edge_round(case, range(LANES))
    case.budgets = [totals[0] for totals in case.totals()]
    return case


def held_blocks():
    """Blocks whose coder loop waits once on a full operation queue, for each lane but lanes 3 and 6: that of lane 5
    holds a step that takes its sign context from the step before it. Lanes 2, 4, 5 and 7 code them in the first
    round of overflow and lanes 0 and 1 in the third."""
    return [adversarial.forward_block() if lane in (5, 6) else adversarial.held_block() for lane in range(LANES)]


def stall():
    rng = blocks.generator(113)
    case = Case('stall')
    case.block(adversarial.stall_block())
    for _ in range(LANES - 1):
        case.block(blocks.smooth(rng, 6))
    case.budgets = [3000]
    return case


def wide():
    case = Case('wide')
    first = (adversarial.wide_step_block(), adversarial.queue_block(), adversarial.held_block(),
             adversarial.forward_block())
    for coded in (first, (adversarial.weight_three_block(),)):
        for block in coded:
            case.block(block)
        for _ in range(LANES - len(coded)):
            case.block(blocks.zero())

    # Lane 0 alone in two flushed rounds. The first block is ended by the 2,048-byte rule with a cleanup pass still to
    # code. The second loads while the first codes and is held back one cycle before its last beat, and the FLUSH
    # and the next block follow it with no gap, so the next block is offered while lane 0's load side is idle
    # mid-load and both of its buffers are taken.
    case.block(adversarial.late_cleanup_block())
    case.config((0x03, 0))
    case.block(blocks.smooth(blocks.generator(115), 8))
    case.pace(len(case.beats) - 1, HELD)
    case.config((0x03, 0))
    case.pace(len(case.beats) - 1, STEADY)
    case.pace(len(case.beats), STEADY)

    # a block whose only coefficient lies in the bottom stripe, timed against the bound of the modeler's cycles
    bottom = blocks.bottom_stripe()
    case.block(bottom)
    for _ in range(LANES - 1):
        case.block(blocks.zero())
    case.bounds = [(0, 4, busy_bound(bottom))]
    edge_round(case, [0])

    totals = case.totals()
    case.budgets = [totals[0][0], totals[1][11] + 1] + [totals[number][0] for number in (2, 3, 4, 5)]
    return case


def edge_round(case, lanes):
    # a round of the block with members at word edges in the given lanes and all-zero blocks in the others, each
    # timed against its bound as the lane's next busy interval
    block = blocks.edge_members()
    intervals = status_lines(case.beats, run(case.beats, [])[0])[3:]
    for lane in range(LANES):
        if lane in lanes:
            case.block(block)
            case.bounds.append((lane, int(intervals[lane], 16), busy_bound(block)))
        else:
            case.block(blocks.zero())


def twins():
    # lane 3 codes lane 0's block ended at n = 2,045 in the same round, which pads a last row while the ring refuses
    # bytes, so the lanes' busy times may differ with the lane clock's other enables
    return overflow('twins', twin_end=True)


def holds():
    # lane 0 codes a block whose modeler is held for room early in each significance propagation pass
    case = Case('holds')
    block = blocks.dense_stripe()
    case.block(block)
    for _ in range(LANES - 1):
        case.block(blocks.zero())
    case.bounds = [(0, 0, busy_bound(block))]
    case.budgets = [case.totals()[0][0]]
    return case


CASE_MAKERS = (workload, zeros, config, budgets, sparse, unequal, overflow, stall, wide, holds, twins)


def main():
    for make in CASE_MAKERS:
        case = make()
        top, packets = case.write()
        print('%-9s %5d beats %2d rounds %2d packets error %d' % (
            case.name, len(case.beats), len(top.rounds), len(packets), top.error))


if __name__ == '__main__':
    main()
