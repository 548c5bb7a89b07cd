"""Step, record and byte files for the coder, recorder and ring testbench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model.ingress import blocks_with_limits, parse, read_stream  # noqa: E402
from model.lane import MARGIN, Block, Pass, decision  # noqa: E402
from model.mq import STATES, Encoder  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'cases')

RING_BYTES = 2048


def block_from_words(words, limit=11):
    return Block(words, limit)


def block_from_passes(passes):
    block = Block.__new__(Block)
    block.words = []
    block.plane_limit = 11
    block.top = passes[0].plane
    block.passes = passes
    block.records = []
    block.overflow = False
    block.stream = b''
    block.final_length = 0
    block.recorded = 0
    block.code(MARGIN, RING_BYTES)
    return block


def synthetic_pass(plane, steps, weight):
    item = Pass('cleanup', plane)
    item.steps = steps
    item.refinements = weight
    return item


def dense_words(generator, low, high):
    return [generator.randrange(low, high) | (generator.randrange(2) << 15) for _ in range(1024)]


def wavelet_words(generator, scale):
    words = []
    for _ in range(1024):
        magnitude = min(0x7FFF, int(generator.expovariate(1.0) * scale) if generator.random() < 0.6 else 0)
        words.append(magnitude | (generator.randrange(2) << 15))
    return words


def context_pairs(generator, count, contexts, skew):
    """Steps in a few contexts, so that a step often reuses the contexts of the step before."""
    steps = []
    for _ in range(count):
        first = generator.choice(contexts)
        bit = int(generator.random() < skew)
        if generator.random() < 0.5:
            second = generator.choice([c for c in contexts if c != first])
            steps.append(decision(first, bit, second, int(generator.random() < skew)))
        else:
            steps.append(decision(first, bit))
    return steps


def rare_symbols(generator):
    """Long runs of the likely symbol, then both decisions of a step unlikely, so one step gives up to 30 shifts."""
    steps = []
    for _ in range(40):
        first, second = generator.sample([0, 1, 2, 5, 14, 17], 2)
        steps += [decision(first, 0, second, 0)] * generator.randrange(20, 400)
        steps.append(decision(first, 1, second, 1))
        steps += [decision(second, 1, first, 0)] * generator.randrange(1, 3)
    return steps


def held_steps(generator, bursts):
    """Bursts of five steps whose two decisions are both an LPS at a low Qe, so the byte stage takes an added cycle
    for most of them and the queue fills while the coder fires in every cycle."""
    encoder = Encoder()
    steps = []
    fillers = [18, 17, 0, 16]
    pool = list(range(1, 16))

    def qe(context):
        return STATES[encoder.index[context]][0]

    def add(first, bit, second=None, bit2=0):
        encoder.encode(first, bit)
        if second is not None:
            encoder.encode(second, bit2)
        steps.append(decision(first, bit, second, bit2))

    # MPS decisions in the filler contexts take the interval down to just above 0x8000 without a renormalization, so
    # the next MPS of the context in training renormalizes and moves it up the table after a few decisions
    def train(targets):
        pending = []
        for context, level in targets:
            while encoder.index[context] < level:
                while encoder.a >= 0x8000 + qe(context):
                    fits = [filler for filler in fillers
                            if encoder.a - qe(filler) >= 0x8000 and qe(filler) > qe(context)]
                    chosen = max(fits, key=qe) if fits else context
                    pending.append((chosen, encoder.mps[chosen]))
                    encoder.encode(chosen, encoder.mps[chosen])
                pending.append((context, encoder.mps[context]))
                encoder.encode(context, encoder.mps[context])
        while pending:
            if len(pending) > 1 and pending[0][0] != pending[1][0]:
                steps.append(decision(*pending[0], *pending[1]))
                del pending[:2]
            else:
                steps.append(decision(*pending.pop(0)))

    train([(16, 5)])
    for _ in range(bursts):
        contexts = generator.sample(pool, 12)
        firsts = contexts[:5]
        seconds = contexts[5:10]
        behind = contexts[10:]
        levels = generator.sample([40, 41, 42, 43, 44], 5)
        train([(context, 43) for context in firsts] + list(zip(seconds, levels)))
        add(behind[0], encoder.mps[behind[0]])
        for first, second in zip(firsts, seconds):
            add(first, 1 - encoder.mps[first], second, 1 - encoder.mps[second])
        add(behind[0], encoder.mps[behind[0]], 18, generator.randrange(2))
        add(behind[1], encoder.mps[behind[1]], generator.choice(fillers[1:]), generator.randrange(2))
        add(18, generator.randrange(2), behind[0], encoder.mps[behind[0]])
    return steps


def at_limit(generator):
    """Passes that end with exactly 2,044 byte outs (length 2,048, recorded) and then 2,045 (ended)."""
    steps = context_pairs(generator, 12000, [18, 12], 0.5)
    targets = [1044, 1544, 2044, 2045]
    encoder = Encoder()
    ends = []
    for number, entry in enumerate(steps):
        encoder.encode((entry >> 11) & 31, (entry >> 10) & 1)
        if (entry >> 16) & 1:
            encoder.encode((entry >> 5) & 31, (entry >> 4) & 1)
        if encoder.byteouts == targets[len(ends)]:
            ends.append(number + 1)
            if len(ends) == len(targets):
                break
    bounds = [0] + ends + [len(steps)]
    return [synthetic_pass(10 - number // 3, steps[start:end], number) for number, (start, end) in
            enumerate(zip(bounds, bounds[1:]))]


def blocks_for(name, seed):
    generator = random.Random(seed)
    if name == 'blocks':
        yield block_from_words([0x400 + generator.randrange(0x400) for _ in range(1024)])
        yield block_from_words(dense_words(generator, 0, 0x8000))
        yield block_from_words(wavelet_words(generator, 300))
        yield block_from_words(wavelet_words(generator, 20), 6)
        yield block_from_words([0] * 1023 + [0x8001])
        yield block_from_words(dense_words(generator, 0, 0x800))
    elif name == 'contexts':
        for skew in (0.02, 0.2, 0.5, 0.9):
            passes = [synthetic_pass(9, context_pairs(generator, 1500, [16, 17], skew), 0),
                      synthetic_pass(8, context_pairs(generator, 1500, [0, 9, 14], skew), 40),
                      synthetic_pass(8, [], 0),
                      synthetic_pass(8, context_pairs(generator, 1500, [18, 3], skew), 7)]
            yield block_from_passes(passes)
        yield block_from_passes([synthetic_pass(7, rare_symbols(generator), 9), synthetic_pass(6, rare_symbols(generator), 0)])
    elif name == 'overflow':
        passes = [synthetic_pass(10, context_pairs(generator, 3000, [18, 12], 0.5), 100) for _ in range(4)]
        yield block_from_passes(passes)
        passes = [synthetic_pass(10, context_pairs(generator, 11500, [18, 12], 0.5), 100)]
        yield block_from_passes(passes)
        yield block_from_words(dense_words(generator, 0, 0x800))
        yield block_from_passes(at_limit(generator))
    elif name == 'held':
        for _ in range(2):
            steps = held_steps(generator, 6)
            third = len(steps) // 3
            yield block_from_passes([synthetic_pass(9, steps[:third], 12),
                                     synthetic_pass(8, steps[third:2 * third], 30),
                                     synthetic_pass(8, steps[2 * third:], 5)])
    elif name == 'workload':
        for words, limit in blocks_with_limits(parse(read_stream(os.path.join(CASES, name, 'stream.hex')))):
            yield block_from_words(words, limit)
    else:
        raise SystemExit('unknown set ' + name)


def record_word(record):
    return ((record.pass_end << 26) | (record.block_end << 25) | (record.length << 13)
            | (record.level << 9) | (record.passes << 4) | record.plane)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('set', choices=('blocks', 'contexts', 'overflow', 'held', 'workload'))
    parser.add_argument('directory')
    parser.add_argument('--seed', type=int, default=1)
    options = parser.parse_args()

    blocks = [block for block in blocks_for(options.set, options.seed) if block.passes]
    steps = [entry for block in blocks for entry in block.steps()]
    records = [record for block in blocks for record in block.records]
    os.makedirs(options.directory, exist_ok=True)
    with open(os.path.join(options.directory, 'steps.hex'), 'w') as output:
        output.writelines('%05x\n' % entry for entry in steps)
    with open(os.path.join(options.directory, 'records.hex'), 'w') as output:
        output.writelines('%07x\n' % record_word(record) for record in records)
    with open(os.path.join(options.directory, 'bytes.hex'), 'w') as output:
        for block in blocks:
            stored = bytes(block.stored) + bytes(RING_BYTES - len(block.stored))
            output.writelines('%02x\n' % value for value in stored)
    with open(os.path.join(options.directory, 'counts.hex'), 'w') as output:
        output.write('%08x\n%08x\n%08x\n' % (len(steps), len(records), len(blocks)))
    for number, block in enumerate(blocks):
        print('%s block %d: %d steps, %d passes, %d records, final %d, overflow %d' % (
            options.set, number, sum(1 for _ in block.steps()), len(block.passes), len(block.records),
            block.final_length, int(block.overflow)))


if __name__ == '__main__':
    main()
