"""Rate controller bench: vectors from the reference model, then the simulation.

Rounds mix blocks coded by the reference model with made-up record sequences (equal lengths, a flushed length below the
pass before it, blocks ended at 2,048 bytes, all-zero blocks, flushed rounds). Budgets include zero, fill-only and very
large ones. The expected cuts come from the model's choose_cuts.
"""

import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, 'tests'))

import blocks  # noqa: E402
from model.lane import Block, Record  # noqa: E402
from model.top import choose_cuts, header_length  # noqa: E402

LANES = 8
BUILD = os.environ.get('EBC_BUILD', '/var/cache/ebc/top/unit/rate_ctrl')


class Recorded:
    """Record sequence of one block that was not coded by the model."""

    def __init__(self, records):
        self.records = records
        self.final_length = records[-1].length
        self.top = records[-1].plane if (records[-1].plane or records[-1].passes) else -1

    def cuts(self):
        limit = self.final_length
        return [(min(record.length, limit), record.passes, record.level)
                for record in self.records if record.pass_end]


def made_up(rng):
    kind = rng.randrange(5)
    plane = rng.randrange(0, 15)
    if kind == 0:
        return Recorded([Record(0, 1, 0, 0, 0, 0)])
    count = rng.randrange(1, 32)
    lengths = []
    length = 0
    for _ in range(count):
        length = min(2048, length + rng.choice([0, 0, 1, 3, 20, 100, 400]))
        lengths.append(length)
    levels = []
    level = 15
    for _ in range(count):
        level = max(0, level - rng.choice([0, 0, 1, 2, 5]))
        levels.append(level)
    records = [Record(1, 0, lengths[k], levels[k], k + 1, plane) for k in range(count)]
    if kind == 1:
        # ended at 2,048 bytes: the end record repeats the last recorded pass
        kept = rng.randrange(0, lengths[-1] + 1)
        records.append(Record(0, 1, kept, 0, count, plane))
    else:
        final = max(0, lengths[-1] - rng.randrange(0, 4))
        records[-1] = Record(1, 1, final, levels[-1], count, plane)
    return Recorded(records)


def coded(rng):
    return Block(blocks.random_block(rng), plane_limit=rng.randrange(1, 12))


def pack(record):
    return (record.pass_end | (record.block_end << 1) | (record.length << 2) | (record.level << 14) |
            (record.passes << 18) | (record.plane << 23))


def field(block, cut):
    if block is None or block.top < 0:
        return 0
    return cut.length | (cut.passes << 12) | (block.top << 17)


def generate(seed, rounds_count):
    rng = random.Random(seed)
    header = header_length(LANES)
    rounds = []
    for number in range(rounds_count):
        count = LANES if rng.random() < 0.8 else rng.randrange(1, LANES)
        lane_blocks = []
        for lane in range(LANES):
            if lane >= count:
                lane_blocks.append(None)
            elif rng.random() < 0.5:
                lane_blocks.append(coded(rng))
            else:
                lane_blocks.append(made_up(rng))
        rounds.append((count, lane_blocks))

    budgets = []
    expected = []
    for count, lane_blocks in rounds:
        while rng.random() < 0.2:
            small = rng.choice([0, 1, header - 1, rng.randrange(0, header)])
            budgets.append(small)
            expected.append((0 if small == 0 else 1, small, []))
        tables = sum(sum(min(c[0], 4095) for c in (b.cuts() if b else [])[-1:]) for b in lane_blocks)
        choice = rng.randrange(6)
        if choice == 0:
            budget = 65535
        elif choice == 1:
            budget = header
        else:
            budget = min(65535, header + rng.randrange(0, max(1, tables + 200)))
        budgets.append(budget)
        cuts, _, _ = choose_cuts(lane_blocks, budget, LANES)
        fields = [field(block, cut) for block, cut in zip(lane_blocks, cuts)]
        expected.append((2, budget, fields))

    records = []
    table = []
    for count, lane_blocks in rounds:
        for lane in range(LANES):
            block = lane_blocks[lane]
            sequence = block.records if block is not None else []
            table.append((len(records) << 8) | len(sequence))
            records.extend(pack(record) for record in sequence)

    return rounds, budgets, expected, records, table


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rounds_count = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    rounds, budgets, expected, records, table = generate(seed, rounds_count)
    os.makedirs(BUILD, exist_ok=True)
    write_hex(os.path.join(BUILD, 'meta.hex'), [count for count, _ in rounds], 2)
    write_hex(os.path.join(BUILD, 'table.hex'), table, 8)
    write_hex(os.path.join(BUILD, 'records.hex'), records, 8)
    write_hex(os.path.join(BUILD, 'budgets.hex'), budgets, 4)
    flat = []
    for kind, budget, fields in expected:
        flat.append((kind << 16) | budget)
        flat.extend(fields if fields else [0] * LANES)
    write_hex(os.path.join(BUILD, 'expect.hex'), flat, 8)
    with open(os.path.join(BUILD, 'counts.vh'), 'w') as handle:
        handle.write('localparam ROUNDS = %d;\nlocalparam BUDGETS = %d;\nlocalparam RECORDS = %d;\n'
                     % (len(rounds), len(budgets), len(records)))

    here = os.path.dirname(os.path.abspath(__file__))
    sources = [os.path.join(here, 'ebc_rate_ctrl_tb.sv'), os.path.join(ROOT, 'rtl/top/ebc_rate_ctrl.v'),
               os.path.join(ROOT, 'rtl/common/ebc_clock_gate.v'), os.path.join(ROOT, 'sim/macros/ICGx2_ASAP7_75t_R.v')]
    subprocess.run(['verilator', '--binary', '--timing', '--assert', '-j', '4', '-Wno-fatal', '-Wno-lint',
                    '-Wno-style', '--top-module', 'ebc_rate_ctrl_tb', '-I' + BUILD, '-Mdir',
                    os.path.join(BUILD, 'obj'), '-o', 'sim'] + sources, check=True,
                   stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(BUILD, 'obj', 'sim'), '+vectors=' + BUILD + '/', '+seed=%d' % seed],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    passed = result.returncode == 0 and 'PASS' in result.stdout
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
