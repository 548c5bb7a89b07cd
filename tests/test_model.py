#!/usr/bin/env python3
import argparse
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, HERE)

import adversarial  # noqa: E402
import blocks  # noqa: E402
from busy_bound import pass_cycles, significance_mask, word_positions  # noqa: E402
import gen_cases  # noqa: E402
import queue_search  # noqa: E402
from model import trace  # noqa: E402
from model.decoder import check_block, decode_block, decode_packet  # noqa: E402
from model.ingress import block_beats, read_stream  # noqa: E402
from model import lane  # noqa: E402
from model.lane import Block, split_step  # noqa: E402
from model.mq import CONTEXTS, Decoder, Encoder  # noqa: E402
from model.top import choose_cuts, cut_table, header_length, run  # noqa: E402

H = header_length()
results = {'passed': 0, 'failed': 0}


def check(name, condition, detail=''):
    if condition:
        results['passed'] += 1
    else:
        results['failed'] += 1
        print('FAIL %s %s' % (name, detail))


# mq coder

def test_mq_known_answer():
    # test sequence of ITU-T T.88, Annex H.2, coded in one context from state 0
    data = bytes.fromhex('00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF')
    expected = bytes.fromhex('84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADF')
    encoder = Encoder()
    encoder.index[0] = 0
    for byte in data:
        for shift in range(7, -1, -1):
            encoder.encode(0, (byte >> shift) & 1)
    check('mq known answer', encoder.flush() == expected)


def mq_round_trip(name, decisions):
    encoder = Encoder()
    for context, bit in decisions:
        encoder.encode(context, bit)
    stream = encoder.flush()
    decoder = Decoder(stream)
    decoded = [decoder.decode(context) for context, _ in decisions]
    stuffed = all(not (stream[i] == 0xFF and stream[i + 1] > 0x8F) for i in range(len(stream) - 1))
    check(name, decoded == [bit for _, bit in decisions] and stuffed and stream[-1:] != b'\xff')


def test_mq_round_trips(rng, count):
    for trial in range(count):
        probability = rng.random()
        length = rng.randrange(1, 4000)
        decisions = [(rng.randrange(CONTEXTS), int(rng.random() < probability)) for _ in range(length)]
        mq_round_trip('mq random %d' % trial, decisions)
    mq_round_trip('mq all mps', [(16, 0)] * 5000)
    mq_round_trip('mq all lps', [(16, 1)] * 3000)
    mq_round_trip('mq alternating', [(16, index & 1) for index in range(3000)])
    mq_round_trip('mq long runs', [(16, int(index % 97 == 0)) for index in range(20000)])


# lane coding and truncation

def directed_blocks(rng):
    return [
        ('all top plane', blocks.all_top_plane(rng), 11),
        ('one zero per word', blocks.one_zero_per_word(rng), 11),
        ('row zero breaks', blocks.row_zero_breaks(rng), 11),
        ('dense 15 bit', blocks.dense(rng, top=14), 11),
        ('single coefficient', blocks.sparse(rng, 0, top=14), 11),
        ('single lsb', blocks.sparse(rng, 0, top=0), 11),
        ('negative zeros', [0x8000] * 1023 + [0x8001], 11),
        ('full scale', [0x7FFF, 0xFFFF] * 512, 11),
        ('limit 1', blocks.dense(rng, top=12), 1),
        ('limit 5', blocks.smooth(rng, 12), 5),
    ]


def replayed_block(seed, trial):
    rng = random.Random(seed)
    for _ in range(trial + 1):
        words = blocks.random_block(rng)
        limit = rng.choice([11, 11, rng.randrange(1, 12)])
    return words, limit


# random blocks whose truncation needs n+4 bytes at one pass end
MARGIN_CASES = [(23757, 23, 6), (31676, 379, 5), (31676, 384, 0)]


class TruncationStudy:
    def __init__(self, margins):
        self.margins = margins
        self.cuts = 0
        self.cut_failures = []
        self.needed = {}

    def block(self, name, words, limit):
        block = Block(words, limit)
        if block.top < 0:
            check(name + ' zero record', block.records == [(0, 1, 0, 0, 0, 0)])
            return block
        check(name + ' steps', sum(len(item.steps) for item in block.passes)
              == sum(1 for entry in block.steps() if not entry >> 17))
        decoded = decode_block(block.stored, block.top, block.recorded)
        check(name + ' full decode', not check_block(words, decoded))
        if block.recorded == len(block.passes):
            exact = all(decoded.known[index] == block.top + 1 - min(block.top + 1, limit)
                        for index in range(1024))
            check(name + ' all planes known', exact)

        for length, passes, _ in block.cuts():
            self.cuts += 1
            decoded = decode_block(block.stored[:length], block.top, passes)
            wrong = check_block(words, decoded)
            if wrong:
                self.cut_failures.append((name, passes))
            check('%s cut after pass %d' % (name, passes - 1), not wrong,
                  '(length %d, %d coefficients wrong)' % (length, len(wrong)))

        if self.margins:
            for number, item in enumerate(block.passes[:block.recorded - 1]):
                margin = 0
                while True:
                    length = min(item.byteouts + margin, block.final_length)
                    decoded = decode_block(block.stored[:length], block.top, number + 1)
                    if not check_block(words, decoded) or length == block.final_length:
                        break
                    margin += 1
                self.needed[margin] = self.needed.get(margin, 0) + 1
        return block


def test_lane(rng, count, margins):
    study = TruncationStudy(margins)
    for name, words, limit in directed_blocks(rng):
        study.block(name, words, limit)
    for seed, trial, _ in MARGIN_CASES:
        words, limit = replayed_block(seed, trial)
        study.block('margin case %d/%d' % (seed, trial), words, limit)
    for trial in range(count):
        study.block('random %d' % trial, blocks.random_block(rng), rng.choice([11, 11, 11, rng.randrange(1, 12)]))
    print('truncation: %d pass cuts at L = n+%d, %d failed to decode' % (
        study.cuts, lane.MARGIN, len(study.cut_failures)))
    if margins:
        for margin in sorted(study.needed):
            print('truncation: %d pass ends need L = n+%d' % (study.needed[margin], margin))


def test_steps_format(rng):
    block = Block(blocks.row_zero_breaks(rng), 11)
    entries = list(block.steps())
    ends = [entry for entry in entries if entry >> 17]
    check('pass ends', len(ends) == len(block.passes))
    check('last flag', [entry >> 16 & 1 for entry in ends] == [0] * (len(ends) - 1) + [1])
    check('pass end fields', all(split_step(entry)[2:] == (item.plane, item.weight)
                                 for entry, item in zip(ends, block.passes)))
    pairs = [split_step(entry)[1] for entry in entries if not entry >> 17]
    check('contexts in range', all(0 <= context <= 18 for step in pairs for context, _ in step))
    check('two decisions use two contexts', all(step[0][0] != step[1][0] for step in pairs if len(step) == 2))
    check('row zero breaks', sum(1 for step in pairs if step[0] == (17, 1) and step[1] == (18, 0)) >= 128)


def test_ring_limit(rng):
    words = blocks.dense(rng, top=12)
    full = Block(words, 11)
    raw = [item.byteouts + lane.MARGIN for item in full.passes[:-1]] + [full.final_length]
    for ring in (0, 40, 300, max(raw[:-1]) - 1, full.final_length - 1, max(raw)):
        block = Block(words, 11, ring=ring)
        fitting = next((number for number, length in enumerate(raw) if length > ring), len(raw))
        last = block.records[-1]
        name = 'ring %d' % ring
        check(name + ' recorded', block.recorded == fitting and last.passes == fitting and last.block_end)
        check(name + ' overflow', block.overflow == (fitting < len(raw)) and last.pass_end != block.overflow)
        check(name + ' lengths fit', all(record.length <= ring for record in block.records))
        check(name + ' closing plane', last.plane == block.top)
        if block.overflow and fitting:
            check(name + ' closing length', last.length == min(block.records[-2].length, len(block.stream)))
        decoded = decode_block(block.stored[:last.length], block.top, last.passes)
        check(name + ' decode', not check_block(words, decoded))


# top, packets and rate control

def round_words(rng):
    return [blocks.zero() if rng.random() < 0.15 else blocks.random_block(rng) for _ in range(8)]


def check_packet(name, packet, budget, inputs):
    beats = packet.beats()
    check(name + ' beats', all(beat.keep == 0xFF and not beat.last for beat in beats[:-1])
          and beats[-1].last and beats[-1].keep == (1 << ((budget - 1) % 8 + 1)) - 1)
    if packet.round is None:
        check(name + ' fill', packet.data == bytes(budget))
        return
    header, decoded = decode_packet(packet.data)
    check(name + ' length', len(packet.data) == budget and header.budget == budget)
    used = H + sum(field.length for field in header.fields)
    check(name + ' fill bytes', packet.data[used:] == bytes(budget - used))
    for lane, (words, result) in enumerate(zip(inputs, decoded)):
        wrong = check_block(words, result)
        check('%s lane %d decode' % (name, lane), not wrong, '%d coefficients' % len(wrong))


def test_rounds(rng, count):
    for trial in range(count):
        inputs = round_words(rng)
        beats = [beat for words in inputs for beat in block_beats(words)]
        top, _ = run(beats, [])
        tables = [cut_table(block) for block in top.rounds[0].blocks]
        totals = sorted({H + sum(table[0][threshold] for table in tables) for threshold in range(17)})
        budgets = set()
        for total in totals:
            budgets.update({total - 1, total, total + 1})
        budgets.update(rng.randrange(H, totals[-1] + 100) for _ in range(6))
        budgets.update({H, 65535})
        for budget in sorted(value for value in budgets if H <= value <= 65535):
            packets = top.packets([budget])
            check_packet('round %d budget %d' % (trial, budget), packets[0], budget, inputs)
            cuts, chosen, fill = choose_cuts(top.rounds[0].blocks, budget)
            larger = [H + sum(table[0][threshold] for table in tables) for threshold in range(chosen)]
            check('round %d budget %d threshold' % (trial, budget), all(total > budget for total in larger))
            whole = all((cut.length, cut.passes) in [(0, 0)] + [item[:2] for item in block.cuts()]
                        for cut, block in zip(cuts, top.rounds[0].blocks))
            check('round %d budget %d whole passes' % (trial, budget), whole)
            check('round %d budget %d total' % (trial, budget), H + sum(cut.length for cut in cuts) + fill == budget)


def test_budget_pairing(rng):
    inputs = [round_words(rng) for _ in range(2)]
    beats = [beat for words in inputs for block in words for beat in block_beats(block)]
    budgets = [0, 5, H - 1, 800, 0, 1, 1200, H - 1]
    top, packets = run(beats, budgets)
    check('pairing count', [packet.budget for packet in packets] == [5, H - 1, 800, 1, 1200, H - 1])
    check('pairing rounds', [packet.round.number for packet in packets if packet.round] == [0, 1])
    for number, packet in enumerate(packets):
        words = inputs[packet.round.number] if packet.round else None
        check_packet('pairing %d' % number, packet, packet.budget, words)


# generated cases

def test_cases(compare):
    config = gen_cases.config()
    top, packets = run(config.beats, config.budgets)
    check('config frame ids', [item.frame_id for item in top.rounds] == [0x1234, 0xBEEF, 0x0042])
    check('config flushed', [item.flushed for item in top.rounds] == [False, True, False])
    check('config limits', [block.plane_limit for block in top.blocks] == [6] * 4 + [3] * 4 + [11] * 5 + [2] * 8)
    # the case sets error bits 0 and 1, then clears bit 0 with its last word
    check('config errors', top.error == 2)
    check('config flush fields', all(block is None for block in top.rounds[1].blocks[5:]))
    headers = [decode_packet(packet.data)[0] for packet in packets]
    check('config headers', [(item.frame_id, item.round, item.flushed) for item in headers]
          == [(0x1234, 0, 0), (0xBEEF, 1, 1), (0x0042, 2, 0)])
    check('config short block', all(beat.data == 0 for beat in block_beats(top.blocks[13].words)[200:]))
    check('config block count', len(top.blocks) == 21)

    with tempfile.TemporaryDirectory() as directory:
        for make in gen_cases.CASE_MAKERS:
            case = make()
            saved = gen_cases.CASES
            gen_cases.CASES = directory
            try:
                top, packets = case.write()
            finally:
                gen_cases.CASES = saved
            # cases made with another truncation margin cannot match the committed ones
            if compare:
                for file_name in ('stream.hex', 'budgets.hex', 'packets.hex', 'counts.hex'):
                    with open(os.path.join(directory, case.name, file_name)) as fresh:
                        with open(os.path.join(gen_cases.CASES, case.name, file_name)) as committed:
                            check('%s %s up to date' % (case.name, file_name), fresh.read() == committed.read())
            check('%s beats read back' % case.name,
                  read_stream(os.path.join(directory, case.name, 'stream.hex')) == case.beats)
            round_blocks = {item.number: item.blocks for item in top.rounds}
            for number, packet in enumerate(packets):
                if packet.round is None:
                    continue
                words = [block.words if block is not None else [0] * 1024
                         for block in round_blocks[packet.round.number]]
                check_packet('%s packet %d' % (case.name, number), packet, packet.budget, words)
            if case.name == 'overflow':
                long = top.blocks[0]
                check('overflow stream past the ring', len(Block(long.words, 11, ring=4096).stream) > 2048)
                check('overflow ended early', long.overflow and top.blocks[8].overflow and top.error == 4)
                check('overflow edges', [block.passes[-2].byteouts for block in (top.blocks[1], top.blocks[8])]
                      == [2044, 2045] and not top.blocks[1].overflow and top.blocks[1].records[-1].length <= 2048)
            if case.name == 'stall':
                steps = sum(len(item.steps) for item in top.blocks[0].passes)
                check('stall most steps', steps == 11392 and not top.blocks[0].overflow, steps)
            if case.name == 'wide':
                widest = adversarial.widest_step(top.blocks[0].words)
                check('wide step of 15 shifts after its first byte out', widest >= 15, widest)
                second = top.blocks[8]
                entries = sum(1 for _ in top.blocks[0].steps()) + sum(len(item.steps) + 1 for item in second.passes[:3])
                check('wide pass end of weight 3 in FIFO entry 16', second.passes[2].weight == 3 and entries % 32 == 17,
                      entries)
                check('wide cut after that pass', packets[1].cuts[0].passes == 3, packets[1].cuts[0])
                ended = top.blocks[16]
                check('wide block ended with its last cleanup pass to code', ended.overflow and ended.recorded == 29,
                      ended.recorded)
                found, held, _ = queue_search.analyse(top.blocks[1].words)
                check('wide queue filled twice, each time on a step of two decisions',
                      len(held) == 2 and all(found[number].entry >> 16 == 1 for number in held), held)
                bottom = top.blocks[18]
                masks = [len(significance_mask(bottom.words, item.plane)) for item in bottom.passes
                         if item.kind == lane.SIGNIFICANCE]
                check('wide bottom block reads stripe 7 alone', masks == [8] * 10, masks)
            if case.name in ('overflow', 'wide'):
                edge = top.blocks[-8] if case.name == 'wide' else top.blocks[24]
                check('%s edge block' % case.name, edge.words == blocks.edge_members())
                significant = {word for word in range(64)
                               if any(edge.words[position] for position in word_positions(word))}
                check('edge block word 37 alone in stripes 0 to 4', significant & set(range(40)) == {37}, significant)
                passes = [item for item in edge.passes if item.kind == lane.SIGNIFICANCE]
                check('edge block reads stripes 4 to 7 with fewer entries than cycles',
                      all(len(significance_mask(edge.words, item.plane)) == 32 and
                          len(item.steps) + 1 < pass_cycles(edge.words, item) for item in passes) and len(passes) == 10)
            if case.name == 'holds':
                held = top.blocks[0]
                masks = [len(significance_mask(held.words, item.plane)) for item in held.passes
                         if item.kind == lane.SIGNIFICANCE]
                check('holds block reads stripes 1 to 7', masks == [56] * 10, masks)
        check('workload eleven planes', all(len(block.passes) == 31 for block in run(
            gen_cases.workload().beats, [])[0].blocks))


def test_trace():
    with tempfile.TemporaryDirectory() as directory:
        output = os.path.join(directory, 'steps.hex')
        trace.main(['--case', 'workload', '--block', '18', '--format', 'steps', '--output', output])
        with open(output) as handle:
            lines = handle.read().split()
        block = run(gen_cases.workload().beats, [])[0].blocks[18]
        check('trace steps', [int(line, 16) for line in lines] == list(block.steps()))
        trace.main(['--case', 'config', '--block', '5', '--format', 'text', '--output', output])
        with open(output) as handle:
            check('trace text', handle.readline().startswith('block 5 top'))


def main():
    parser = argparse.ArgumentParser(description='Reference model self-test.')
    parser.add_argument('--blocks', type=int, default=60, help='random blocks for the lane tests')
    parser.add_argument('--rounds', type=int, default=6, help='random rounds for the packet tests')
    parser.add_argument('--margins', action='store_true', help='also try truncation lengths n, n+1 and n+2')
    parser.add_argument('--margin', type=int, default=lane.MARGIN,
                        help='bytes added to the BYTEOUT count for a pass truncation length')
    parser.add_argument('--seed', type=int, default=1)
    options = parser.parse_args()
    rng = random.Random(options.seed)
    committed_margin = lane.MARGIN
    lane.MARGIN = options.margin

    test_mq_known_answer()
    test_mq_round_trips(rng, 40)
    test_steps_format(rng)
    test_lane(rng, options.blocks, options.margins)
    test_ring_limit(rng)
    test_rounds(rng, options.rounds)
    test_budget_pairing(rng)
    test_cases(options.margin == committed_margin)
    test_trace()

    print('%d passed, %d failed' % (results['passed'], results['failed']))
    return 1 if results['failed'] else 0


if __name__ == '__main__':
    sys.exit(main())
