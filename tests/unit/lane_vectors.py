"""Beat, step, record and byte files for the lane testbench, from the reference model."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, 'tests'))

import adversarial  # noqa: E402
import blocks as shapes  # noqa: E402
import busy_search  # noqa: E402
from model.ingress import block_beats, blocks_with_limits, parse, read_stream  # noqa: E402
from model.lane import Block  # noqa: E402

RING_BYTES = 2048


def case_blocks(case, numbers):
    stream = read_stream(os.path.join(ROOT, 'tests', 'cases', case, 'stream.hex'))
    found = list(blocks_with_limits(parse(stream)))
    return [found[number] for number in numbers]


def blocks_for(name, seed):
    rng = shapes.generator(seed)
    if name == 'worst':
        yield shapes.all_top_plane(rng), 11
        yield shapes.one_zero_per_word(rng), 11
        yield shapes.row_zero_breaks(rng), 11
        yield shapes.dense(rng, top=10), 11
    elif name == 'bound':
        for _ in range(3):
            yield shapes.all_top_plane(rng), 11
            yield shapes.one_zero_per_word(rng), 11
            yield shapes.row_zero_breaks(rng), 11
            yield shapes.dense(rng, top=rng.randrange(10, 15)), 11
            yield shapes.smooth(rng, rng.randrange(10, 15)), 11
    elif name == 'mixed':
        yield shapes.dense(rng, top=6), 11
        yield shapes.zero(), 11
        yield shapes.sparse(rng, 12, 9), 11
        yield shapes.smooth(rng, 12), 5
        yield shapes.sparse(rng, 0, 3), 11
        for _ in range(6):
            yield shapes.random_block(rng), rng.randrange(1, 12)
    elif name == 'random':
        for _ in range(25):
            kind = rng.randrange(3)
            if kind == 0:
                yield shapes.random_block(rng), rng.randrange(1, 12)
            elif kind == 1:
                yield shapes.sparse(rng, rng.randrange(1, 40), rng.randrange(0, 15)), rng.randrange(1, 12)
            else:
                yield shapes.smooth(rng, rng.randrange(0, 15)), 11
    elif name == 'overflow':
        # the overflow case's long block, the blocks that end at n = 2,044 and 2,045, and lane 0's block after them
        yield from case_blocks('overflow', (0, 1, 8, 16))
    elif name == 'stall':
        yield from case_blocks('stall', (0,))
    elif name == 'busy':
        # the long block and the block with one zero corner of overflow, ended at n = 2,045 and 2,046, then the
        # search's block with rows 29 to 31 held at zero in the last 16 columns, whole
        for words, limit in case_blocks('overflow', (0, 9)):
            for byteouts in (2045, 2046):
                yield adversarial.ending_at(words, byteouts), limit
        yield busy_search.build(busy_search.BAND), 11
    elif name == 'queue':
        yield from case_blocks('wide', (1,))
    else:
        raise SystemExit('unknown set ' + name)


def record_word(record):
    return ((record.pass_end << 26) | (record.block_end << 25) | (record.length << 13)
            | (record.level << 9) | (record.passes << 4) | record.plane)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('set', choices=('worst', 'bound', 'mixed', 'random', 'overflow', 'stall', 'busy', 'queue'))
    parser.add_argument('directory')
    parser.add_argument('--seed', type=int, default=1)
    options = parser.parse_args()

    blocks = [(Block(words, limit), words, limit) for words, limit in blocks_for(options.set, options.seed)]
    os.makedirs(options.directory, exist_ok=True)
    steps = [entry for block, _, _ in blocks for entry in block.steps()]
    records = [record for block, _, _ in blocks for record in block.records]

    with open(os.path.join(options.directory, 'beats.hex'), 'w') as output:
        for _, words, limit in blocks:
            output.writelines('%x%016x\n' % (limit, beat.data) for beat in block_beats(words))
    with open(os.path.join(options.directory, 'steps.hex'), 'w') as output:
        output.writelines('%05x\n' % entry for entry in steps)
    with open(os.path.join(options.directory, 'records.hex'), 'w') as output:
        output.writelines('%07x\n' % record_word(record) for record in records)
    with open(os.path.join(options.directory, 'cuts.hex'), 'w') as output:
        output.writelines('%03x\n' % min(block.final_length, RING_BYTES) for block, _, _ in blocks)
    with open(os.path.join(options.directory, 'bytes.hex'), 'w') as output:
        for block, _, _ in blocks:
            stored = block.stored + bytes(RING_BYTES - len(block.stored))
            output.writelines('%02x\n' % value for value in stored)
    with open(os.path.join(options.directory, 'counts.hex'), 'w') as output:
        output.write('%x\n%x\n%x\n' % (len(blocks), len(steps), len(records)))


if __name__ == '__main__':
    main()
