#!/usr/bin/env python3
"""Search of the reference model for a legal block that fills the coder's operation queue."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, HERE)

import model.lane as lane  # noqa: E402
from adversarial import TOP, row_zero_words  # noqa: E402
from model.lane import SIZE, Block  # noqa: E402
from model.mq import Encoder  # noqa: E402

QUEUE = 4


class ShiftEncoder(Encoder):
    """the reference encoder, noting the shift count of every BYTEOUT within a step"""

    def renormalize(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            self.ct -= 1
            self.shifts += 1
            if self.ct == 0:
                self.calls.append(self.shifts)
                self.byte_out()
            if self.a & 0x8000:
                break


def traced_block(words):
    """the model's block, with the coefficient of every zero coding step of a cleanup pass"""
    original = lane.code_zero

    def code_zero(state, plane, index, result, where):
        original(state, plane, index, result, where)
        if not hasattr(result, 'coefficients'):
            result.coefficients = {}
        result.coefficients[len(result.steps) - 1] = index

    lane.code_zero = code_zero
    try:
        return Block(words, TOP + 1, ring=1 << 20)
    finally:
        lane.code_zero = original


class Entry:
    def __init__(self, number, item, entry, added, coefficient):
        self.number = number
        self.kind = item.kind
        self.plane = item.plane
        self.entry = entry
        self.added = added
        self.coefficient = coefficient


def entries(words):
    """FIFO entries of the block with the byte stage cycles that each adds, and the context states after each pass"""
    block = traced_block(words)
    encoder = ShiftEncoder()
    result = []
    states = {}
    number = 0
    for item in block.passes:
        coefficients = getattr(item, 'coefficients', {})
        for step, entry in enumerate(item.steps):
            encoder.shifts = 0
            encoder.calls = []
            encoder.encode((entry >> 11) & 31, (entry >> 10) & 1)
            if (entry >> 16) & 1:
                encoder.encode((entry >> 5) & 31, (entry >> 4) & 1)
            # one more cycle for each BYTEOUT call after which 15 or more shifts remain
            added = sum(1 for call in encoder.calls if encoder.shifts - call >= 15)
            result.append(Entry(number, item, entry, added, coefficients.get(step)))
            number += 1
        result.append(Entry(number, item, 1 << 17, 0, None))
        number += 1
        states[(item.kind, item.plane)] = encoder.index[:]
    return result, states


def held_entries(added):
    """entries that wait on a full queue, with the loop firing in every cycle that the queue has room"""
    queue = []
    left = 0
    held = []
    number = 0
    while number < len(added) or queue or left:
        full = len(queue) == QUEUE
        pop = bool(queue) and left <= 1
        if number < len(added) and full:
            held.append(number)
        if pop:
            left = 1 + queue.pop(0)
        elif left:
            left -= 1
        if number < len(added) and not full:
            queue.append(added[number])
            number += 1
    return held


def analyse(words):
    found, states = entries(words)
    return found, held_entries([item.added for item in found]), states


def make_held_steps_double(words):
    """turn every held zero coding step of context 0 into a step with a sign, repeating until none is left"""
    words = list(words)
    while True:
        found, held, _ = analyse(words)
        single = [found[number] for number in held if not found[number].entry >> 16]
        single = [item for item in single if item.kind == lane.CLEANUP and item.coefficient is not None
                  and (item.entry >> 11) & 31 == 0]
        if not single:
            return words
        words[single[0].coefficient] = 1 << single[0].plane


def rank(words, plane):
    found, states = entries(words)
    added = sum(item.added for item in found if item.plane >= plane)
    index = states[(lane.CLEANUP, plane)]
    return added, index[0], index[9]


def search(first_plane, trials, seed):
    """Each plane keeps the best of its random trials, ranked by the byte stage cycles added so far and then by the
    states of zero coding context 0 and sign context 9. A trial sets a few refinement bits of row 0 and makes one
    coefficient of rows 2 and 3 significant."""
    rng = random.Random(seed)
    words = row_zero_words()
    row_zero = [index for index in range(SIZE * SIZE) if words[index]]
    for plane in range(first_plane, -1, -1):
        best = None
        for _ in range(trials):
            trial = list(words)
            for index in rng.sample(row_zero, rng.randrange(0, 12)):
                trial[index] |= 1 << plane
            if rng.random() < 0.8:
                stripe = rng.randrange(8)
                column = rng.randrange(SIZE)
                row = rng.choice((2, 3))
                index = (4 * stripe + row) * SIZE + column
                if not trial[index]:
                    trial[index] = (1 << plane) | (rng.randrange(2) << 15)
            score = rank(trial, plane)
            if best is None or score > best[0]:
                best = (score, trial)
        words = make_held_steps_double(best[1])
        print('plane %d: %d added cycles, context 0 in state %d, context 9 in state %d' % ((plane,) + best[0]),
              flush=True)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--plane', type=int, default=8)
    parser.add_argument('--trials', type=int, default=250)
    parser.add_argument('--seed', type=int, default=23)
    options = parser.parse_args()

    words = search(options.plane, options.trials, options.seed)
    found, held, _ = analyse(words)
    for item in found:
        if item.added:
            print('entry %d, plane %d %s: %d added cycle' % (item.number, item.plane, item.kind, item.added))
    for number in held:
        print('entry %d held, %05x' % (number, found[number].entry))

    base = row_zero_words()
    changes = [(index // SIZE, index % SIZE, words[index]) for index in range(SIZE * SIZE) if words[index] != base[index]]
    print('changes to row_zero_words():')
    for start in range(0, len(changes), 6):
        print('    ' + ', '.join('(%d, %d, 0x%04X)' % change for change in changes[start:start + 6]) + ',')
    return 0 if len(held) >= 2 else 1


if __name__ == '__main__':
    sys.exit(main())
