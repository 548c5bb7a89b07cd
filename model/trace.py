import argparse
import os
import signal
import sys

from .ingress import blocks_with_limits, parse, read_stream
from .lane import Block, split_step

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')


def record_word(record):
    return ((record.pass_end << 26) | (record.block_end << 25) | (record.length << 13)
            | (record.level << 9) | (record.passes << 4) | record.plane)


def text_lines(block, number):
    yield 'block %d top %d limit %d passes %d recorded %d final %d overflow %d' % (
        number, block.top, block.plane_limit, len(block.passes), block.recorded,
        block.final_length, int(block.overflow))
    count = 0
    for pass_number, item in enumerate(block.passes):
        for entry, where in zip(item.steps, item.columns):
            _, decisions = split_step(entry)
            pairs = ' '.join('%d %d' % pair for pair in decisions)
            yield 'step %d %05x stripe %d column %d : %s' % (
                count, entry, where // 32, where % 32, pairs)
            count += 1
        last = int(pass_number == len(block.passes) - 1)
        entry = (1 << 17) | (last << 16) | (item.plane << 12) | item.weight
        yield 'end %d %05x pass %d %s plane %d weight %d bytes %d' % (
            count, entry, pass_number, item.kind, item.plane, item.weight, item.byteouts or 0)
        count += 1
    for record in block.records:
        yield 'record %07x pass %d end %d length %d level %d passes %d plane %d' % (
            record_word(record), record.pass_end, record.block_end, record.length,
            record.level, record.passes, record.plane)
    for offset in range(0, len(block.stored), 32):
        yield 'bytes %04x %s' % (offset, block.stored[offset:offset + 32].hex())


def lines(block, number, form):
    if form == 'text':
        return text_lines(block, number)
    if form == 'steps':
        return ('%05x' % entry for entry in block.steps())
    if form == 'records':
        return ('%07x' % record_word(record) for record in block.records)
    return ('%02x' % value for value in block.stored)


def main(argv=None):
    parser = argparse.ArgumentParser(description='Step and record trace of one code block.')
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument('--case', help='case name under tests/cases')
    source.add_argument('--stream', help='input beat file in the stream.hex format')
    parser.add_argument('--block', type=int, required=True, help='block number in stream order, from 0')
    parser.add_argument('--format', choices=('text', 'steps', 'records', 'bytes'), default='text')
    parser.add_argument('--output', help='file to write instead of stdout')
    options = parser.parse_args(argv)
    if not options.output:
        signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    path = options.stream or os.path.join(CASES, options.case, 'stream.hex')
    blocks = list(blocks_with_limits(parse(read_stream(path))))
    if not 0 <= options.block < len(blocks):
        parser.error('the stream holds %d blocks' % len(blocks))
    words, limit = blocks[options.block]
    block = Block(words, limit)

    output = open(options.output, 'w') if options.output else sys.stdout
    for line in lines(block, options.block, options.format):
        output.write(line + '\n')
    if options.output:
        output.close()


if __name__ == '__main__':
    main()
