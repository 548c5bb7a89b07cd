#!/usr/bin/env python3
"""Model search for a legal block that leaves a length of 2,048 in entry 4 of the rate controller, the only length
that sets bit 11 of an entry."""

import argparse
import os
import random
import sys
import time
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, HERE)

from adversarial import PLANES, TOP, Builder, renormalize, scan_index  # noqa: E402
from model.lane import MARGIN, REFINEMENT, RING_BYTES, SIZE, Block  # noqa: E402
from model.mq import STATES  # noqa: E402

LEVEL = 4
HIGHEST = 14
LOWEST = HIGHEST - PLANES + 1

# the builder codes planes 10 to 0, and its blocks are raised to planes 14 to 4
RAISE = HIGHEST - TOP


def raised(words):
    return [((word & 0x7FFF) << RAISE) | (word & 0x8000) for word in words]


def signed(rng, magnitude):
    return magnitude | (rng.randrange(2) << 15)


# figures of one block
def passes(words):
    return Block(words, PLANES, ring=1 << 20).passes


def measure(words):
    items = passes(words)
    reached = [item for item in items if item.level >= LEVEL]
    best = max(reached, key=lambda item: item.byteouts) if reached else None
    tenth = [item for item in items if item.plane == LOWEST + 1][-1]
    return dict(highest=best.byteouts if best else 0,
                where='%s %d' % (best.kind, best.plane) if best else '-',
                tenth=tenth.byteouts, level=tenth.level)


def entry_lengths(words, ring):
    block = Block(words, PLANES, ring=ring)
    return [record.length for record in block.records if record.pass_end and record.level >= LEVEL]


def exposes(words, ring):
    lengths = entry_lengths(words, ring)
    return bool(lengths) and lengths[-1] == ring


def trimmed(words, number, target):
    """the block with the plane's bit cleared in the last members of refinement pass number, so that the pass ends
    after exactly target BYTEOUT calls, or None"""
    plane = passes(words)[number].plane
    members = [scan_index(position) for position in reversed(range(SIZE * SIZE))]
    members = [index for index in members if (words[index] & 0x7FFF) >> (plane + 1)]

    def cleared(count):
        result = list(words)
        for index in members[:count]:
            result[index] &= ~(1 << plane)
        return result

    def ending(count):
        return passes(cleared(count))[number].byteouts

    low, high = 0, len(members)
    if ending(high) > target:
        return None
    while high - low > 1:
        middle = (low + high) // 2
        if ending(middle) > target:
            low = middle
        else:
            high = middle
    for count in range(max(0, high - 8), min(len(members), high + 8) + 1):
        if ending(count) == target:
            return cleared(count)
    return None


def trim_candidate(words, ring):
    """the first refinement pass that reaches ring - MARGIN after passes that all keep level 4"""
    for number, item in enumerate(passes(words)):
        if item.byteouts + MARGIN >= ring:
            return number if item.kind == REFINEMENT else None
        if item.level < LEVEL:
            return None
    return None


# random blocks with a top plane of 14
def noise(rng):
    return [signed(rng, rng.randrange(1 << HIGHEST, 1 << (HIGHEST + 1))) for _ in range(SIZE * SIZE)]


def full_range(rng):
    words = [rng.randrange(1 << 16) for _ in range(SIZE * SIZE)]
    words[rng.randrange(SIZE * SIZE)] |= 1 << HIGHEST
    return words


def checkerboard(rng, low):
    words = []
    for index in range(SIZE * SIZE):
        row, column = divmod(index, SIZE)
        if (row + column) % 2:
            words.append(rng.randrange(1 << HIGHEST, 1 << (HIGHEST + 1)) | (rng.randrange(2) << 15))
        else:
            words.append(rng.randrange(1 << low, 1 << (low + 1)) | (((row // 2 + column) % 2) << 15))
    return words


def large_and_moderate(rng, share, moderate):
    words = []
    for _ in range(SIZE * SIZE):
        if rng.random() < share:
            words.append(signed(rng, rng.randrange(1 << HIGHEST, 1 << (HIGHEST + 1))))
        else:
            words.append(signed(rng, rng.randrange(1 << moderate, 1 << (moderate + 1))))
    words[0] |= 1 << HIGHEST
    return words


def stripe_densities(rng):
    words = [0] * (SIZE * SIZE)
    for stripe in range(SIZE // 4):
        density = rng.random()
        for position in range(4 * SIZE * stripe, 4 * SIZE * (stripe + 1)):
            if rng.random() < density:
                words[position] = signed(rng, rng.randrange(1 << LOWEST, 1 << (HIGHEST + 1)))
    words[0] |= 1 << HIGHEST
    return words


def random_specs(seeds):
    specs = []
    for seed in range(seeds):
        specs.append(dict(family='noise', name='top plane, random bits, seed %d' % seed, seed=seed, shape='noise'))
        specs.append(dict(family='noise', name='full range, seed %d' % seed, seed=seed, shape='full'))
        for low in (13, 10, 6):
            specs.append(dict(family='checkerboard', name='other colour from plane %d, seed %d' % (low, seed),
                              seed=seed, shape='checkerboard', low=low))
        for share in (0.25, 0.5, 0.75):
            for moderate in (13, 9):
                specs.append(dict(family='mixes', name='%d%% large, others from plane %d, seed %d'
                                  % (100 * share, moderate, seed), seed=seed, shape='mix', share=share,
                                  moderate=moderate))
        specs.append(dict(family='stripes', name='density drawn per stripe, seed %d' % seed, seed=seed,
                          shape='stripes'))
    return specs


def random_block(spec, seed):
    rng = random.Random('%d %s' % (seed, spec['name']))
    shape = spec['shape']
    if shape == 'noise':
        return noise(rng)
    if shape == 'full':
        return full_range(rng)
    if shape == 'checkerboard':
        return checkerboard(rng, spec['low'])
    if shape == 'mix':
        return large_and_moderate(rng, spec['share'], spec['moderate'])
    return stripe_densities(rng)


def hill_climb(words, steps, seed):
    """flips of one sign or one bit below a coefficient's first plane, kept when the highest n at level 4 does not
    fall"""
    rng = random.Random(seed)
    best = measure(words)['highest']
    for _ in range(steps):
        index = rng.randrange(SIZE * SIZE)
        first = (words[index] & 0x7FFF).bit_length() - 1
        if first <= LOWEST:
            continue
        trial = list(words)
        trial[index] ^= 1 << 15 if rng.random() < 0.2 else 1 << rng.randrange(LOWEST, first)
        score = measure(trial)['highest']
        if score >= best:
            words, best = trial, score
    return words


# builder blocks whose refinement plans climb a chosen context
def distance(state):
    count = 0
    while state < 43:
        state = STATES[state][1]
        count += 1
    return count


RANK = [-distance(state) for state in range(len(STATES) - 1)] + [0]


def plan_goals(contexts, path, width, goals):
    """LPS flags for a refinement pass as plan() gives them, with each goal (context, weight, tail) adding weight
    shifts for every MPS renormalization that the context still needs to reach state 43, over the whole pass when
    tail is 0 and else over its last tail decisions and at its end"""
    used = sorted(set(contexts))
    slot = dict((context, number) for number, context in enumerate(used))
    beams = {(tuple(path.index[context] for context in used), path.interval): (0, None)}
    history = []
    count = len(contexts)

    def value(indices, shifts, position):
        for context, weight, tail in goals:
            if context in slot and (tail == 0 or position >= count - tail):
                shifts += weight * RANK[indices[slot[context]]]
        return shifts

    for position, context in enumerate(contexts):
        number = slot[context]
        children = {}
        for (indices, interval), (shifts, _) in beams.items():
            for lps in (0, 1):
                index, after, added = renormalize(indices[number], interval, lps)
                key = (indices[:number] + (index,) + indices[number + 1:], after)
                if key not in children or children[key][0] < shifts + added:
                    children[key] = (shifts + added, ((indices, interval), lps))
        if len(children) > width:
            ranked = sorted(children.items(), key=lambda item: value(item[0][0], item[1][0], position), reverse=True)
            children = dict(ranked[:width])
        history.append(children)
        beams = children

    ending = [(context, weight, 1) for context, weight, tail in goals if tail]
    key = max(beams, key=lambda item: value(item[0], beams[item][0], count) if ending else beams[item][0])
    flags = []
    for children in reversed(history):
        _, (key, lps) = children[key]
        flags.append(lps)
    return flags[::-1]


class ClimbingBuilder(Builder):
    def __init__(self, first_plane, goals, **options):
        super().__init__(first_plane, set(goals), **options)
        self.goals = goals

    def refinement_pass(self, path, plane):
        state = path.state
        members = [(4 * stripe + row) * SIZE + column for stripe in range(SIZE // 4) for column in range(SIZE)
                   for row in range(4)]
        members = [index for index in members if state.is_significant(index) and not state.coded[index]]
        contexts = [state.refinement_context(index) for index in members]
        flags = plan_goals(contexts, path, self.plan_width, self.goals.get(plane, []))
        for index, context, lps in zip(members, contexts, flags):
            bit = path.mps[context] ^ lps
            path.code(context, bit)
            state.magnitude[index] |= bit << plane
            state.refined[index] = 1


def layered_planes(patterns, offsets, held=()):
    """nested_planes() with a pattern for each level, outer first, and coefficients held at zero"""
    first_plane = [TOP] * (SIZE * SIZE)
    positions = list(range(SIZE * SIZE))
    for level, pattern, offset in zip(range(len(offsets), 0, -1), patterns, offsets):
        kept = []
        for number, position in enumerate(positions):
            if pattern[(number + offset) % len(pattern)] == 'O':
                kept.append(position)
            else:
                first_plane[scan_index(position)] = TOP - level
        positions = kept
    for index in held:
        first_plane[index] = -1
    return first_plane


LATER = 16
FIRST = 15


def later_goals():
    return {TOP - 2: [(LATER, 40, 0)], TOP - 3: [(LATER, 40, 0)]}


def first_goals(tail=50):
    goals = {TOP - 2: [(FIRST, 40, 0)], TOP - 3: [(FIRST, 40, 0)]}
    if tail:
        goals[TOP - 1] = [(FIRST, 40, tail)]
    return goals


LONG = dict(family='nesting', name='long block, later refinements climb', patterns=('OOONNNN',) * 2,
            offsets=(0, 4), goals=later_goals())
FIRST_CLIMB = dict(family='nesting', name='OOOONNN 3 4, first refinements climb from plane 13',
                   patterns=('OOOONNN',) * 2, offsets=(3, 4), goals=first_goals())
HELD = dict(FIRST_CLIMB, family='held', name='as above, one corner coefficient held at zero',
            held=(SIZE * SIZE - 1,))


def quick_builder_specs():
    return [LONG, FIRST_CLIMB, HELD]


def full_builder_specs():
    specs = [LONG]
    for outer in range(7):
        for inner in range(7):
            specs.append(dict(family='nesting', name='OOOONNN %d %d, first refinements climb' % (outer, inner),
                              patterns=('OOOONNN',) * 2, offsets=(outer, inner), goals=first_goals(0)))
    for tail in (40, 50, 80, 150):
        for offsets in ((3, 4), (0, 2), (2, 4)):
            specs.append(dict(family='nesting', name='OOOONNN %d %d, climb from the last %d of plane 13'
                              % (offsets + (tail,)), patterns=('OOOONNN',) * 2, offsets=offsets,
                              goals=first_goals(tail)))
    for outer, inner in (('OOOOONNN', 'OOOONNN'), ('OOOOOOONNN', 'OOOONNN'), ('OOOONNN', 'OOOOONNN'),
                         ('OOOONNN', 'OOOONNNN'), ('OOOONNNN', 'OOOONNN')):
        specs.append(dict(family='nesting', name='%s over %s 3 4, first refinements climb' % (outer, inner),
                          patterns=(outer, inner), offsets=(3, 4), goals=first_goals()))
    specs.append(dict(family='nesting', name='OOOONNN over OOONNNN 3 4, later then first refinements climb',
                      patterns=('OOOONNN', 'OOONNNN'), offsets=(3, 4),
                      goals={TOP - 2: [(LATER, 40, 0), (FIRST, 40, 40)], TOP - 3: [(FIRST, 40, 0)]}))
    specs.append(dict(family='nesting', name='OOOONNN 0 4 0, first refinements climb', patterns=('OOOONNN',) * 3,
                      offsets=(0, 4, 0), goals={TOP - 2: [(FIRST, 40, 0)], TOP - 3: [(FIRST, 40, 0)],
                                               TOP - 4: [(FIRST, 40, 0)]}))
    for corner in (0, SIZE - 1, SIZE * (SIZE - 1), SIZE * SIZE - 1):
        specs.append(dict(FIRST_CLIMB, family='held', name='OOOONNN 3 4, coefficient %d held at zero' % corner,
                          held=(corner,)))
    return specs


def builder_block(spec):
    first_plane = layered_planes(spec['patterns'], spec['offsets'], spec.get('held', ()))
    return raised(ClimbingBuilder(first_plane, spec['goals']).build())


# jobs
def run(job):
    spec, seed, steps = job
    if 'patterns' in spec:
        words = builder_block(spec)
    elif 'start' in spec:
        words = hill_climb(list(spec['start']), steps, seed)
    else:
        words = random_block(spec, seed)
    result = dict(spec=spec, words=words)
    result.update(measure(words))
    return result


def exposure(job):
    """the block or its trimmed form if entry 4 ends at the ring length, else the trimmed form that reaches it"""
    words, ring = job
    if exposes(words, ring):
        return None, words
    number = trim_candidate(words, ring)
    if number is None:
        return None, None
    return number, trimmed(words, number, ring - MARGIN)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--full', action='store_true', help='more random blocks, longer climbs and the builder grid')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--ring', type=int, default=RING_BYTES,
                        help='length that the rule ends blocks at, lowered to see the check find a block')
    parser.add_argument('--jobs', type=int, default=4)
    options = parser.parse_args()

    began = time.time()
    seeds, steps, climbs = (32, 3000, 4) if options.full else (4, 600, 2)
    specs = random_specs(seeds)
    builders = full_builder_specs() if options.full else quick_builder_specs()

    with Pool(options.jobs) as pool:
        results = pool.map(run, [(spec, options.seed, 0) for spec in builders + specs], chunksize=1)
        randoms = sorted((result for result in results if 'patterns' not in result['spec']),
                         key=lambda result: result['highest'], reverse=True)
        starts = [dict(family='hill climb', name='from %s' % result['spec']['name'], start=result['words'])
                  for result in randoms[:climbs]]
        if options.full:
            nesting = max((result for result in results if result['spec']['family'] == 'nesting'),
                          key=lambda result: result['highest'])
            starts.append(dict(family='hill climb', name='from %s' % nesting['spec']['name'], start=nesting['words']))
        results += pool.map(run, [(spec, options.seed + number, steps) for number, spec in enumerate(starts)],
                            chunksize=1)

        # blocks that leave the ring length in entry 4, as built or with one refinement pass trimmed to end there
        trims = pool.map(exposure, [(result['words'], options.ring) for result in results], chunksize=1)

    # table, with n at the end of plane 5 whatever its level
    print('%-12s %-70s %7s %-13s %7s %5s' % ('family', 'block', 'highest', 'pass', 'plane 5', 'level'))
    for result in results:
        if 'patterns' in result['spec'] or 'start' in result['spec']:
            print('%-12s %-70s %7d %-13s %7d %5d' % (result['spec']['family'], result['spec']['name'],
                                                     result['highest'], result['where'], result['tenth'],
                                                     result['level']))

    # best of each family
    print()
    families = []
    for result in results:
        if result['spec']['family'] not in families:
            families.append(result['spec']['family'])
    for family in families:
        members = [result for result in results if result['spec']['family'] == family]
        best = max(members, key=lambda result: result['highest'])
        kept = [result['tenth'] for result in members if result['level'] >= LEVEL]
        print('%-12s %4d blocks, highest n at level %d: %d (%s, %s), at the end of plane 5: %d at level %d or '
              'above, %d at any level' % (family, len(members), LEVEL, best['highest'], best['where'],
                                           best['spec']['name'], max(kept) if kept else 0, LEVEL,
                                           max(result['tenth'] for result in members)))

    found = [(result, number, words) for result, (number, words) in zip(results, trims) if words is not None]
    print()
    for result, number, words in found:
        lengths = entry_lengths(words, options.ring)
        item = passes(words)[number] if number is not None else None
        print('%s, %s%s: entry %d takes %s' % (
            result['spec']['family'], result['spec']['name'],
            ', %s pass of plane %d trimmed to n = %d' % (item.kind, item.plane, options.ring - MARGIN)
            if item else '',
            LEVEL, ', '.join(str(length) for length in lengths[-4:])))
    exposing = [entry for entry in found if exposes(entry[2], options.ring)]
    print('blocks whose entry %d ends at %d: %d of %d' % (LEVEL, options.ring, len(exposing), len(results)))
    print('%d blocks in %.0f s' % (len(results), time.time() - began))
    return 1 if exposing else 0


if __name__ == '__main__':
    sys.exit(main())
