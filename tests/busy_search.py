#!/usr/bin/env python3
"""Model search for a legal block that the 2,048-byte rule ends at n = 2,045 or 2,046 while the modeler still has a
pass to code, the condition under which the modeler's busy flag without its pass and slot terms is seen."""

import argparse
import os
import sys
import time
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, HERE)

import adversarial  # noqa: E402
import blocks as shapes  # noqa: E402
from adversarial import PLANES, TOP, Builder, nested_planes, scan_index  # noqa: E402
from model.lane import MARGIN, RING_BYTES, SIZE, Block, cell  # noqa: E402
from model.mq import STATES  # noqa: E402

# pass ends whose dropped length leaves the ring a last row to pad
PADDED = (RING_BYTES - MARGIN + 1, RING_BYTES - MARGIN + 2)

# the pad comes at least 27 cycles after the dropped pass end, and the modeler takes about a cycle an entry
ENTRIES = 27

CORNERS = {
    'bottom right': (30, 30),
    'bottom left': (30, 0),
    'top right': (0, 30),
    'top left': (0, 0),
}


def rectangle(row, column, rows, columns):
    return [shapes.index(row + r, column + c) for r in range(rows) for c in range(columns)]


def corners(count):
    names = ('bottom right', 'bottom left', 'top right', 'top left')[:count]
    return [position for name in names for position in rectangle(*CORNERS[name], 2, 2)]


def edge_holes(count):
    columns = {2: (8, 20), 4: (4, 12, 20, 26)}[count]
    return [position for column in columns for position in rectangle(30, column, 2, 3)]


def bottom_band(columns, first=None):
    first = SIZE - columns if first is None else first
    return rectangle(29, first, 3, columns)


class TrainedSigns(Builder):
    """signs coded as the MPS of their context until its Qe is at most a threshold, then as an LPS"""

    def __init__(self, first_plane, paired_planes, qe, **options):
        super().__init__(first_plane, paired_planes, **options)
        self.qe = qe

    def significant(self, path, index, plane):
        context, xor = path.state.sign_context(index)
        bit = path.mps[context] ^ int(STATES[path.index[context]][0] <= self.qe)
        other = path.copy()
        other.state.sign[cell(index // SIZE, index % SIZE)] = bit ^ xor
        other.code(context, bit)
        other.state.magnitude[index] |= 1 << plane
        other.state.set_significant(index)
        return [other]


def first_planes(spec):
    pattern = spec.get('pattern', 'OOONNNN')
    offsets = spec.get('offsets', (0, 4))
    first_plane = nested_planes(pattern, offsets)

    # late zero coding: every step-th position of stripes 0 to 6 becomes significant at plane late
    step, late = spec.get('late', (0, 0))
    if step:
        for position in range(0, 7 * 4 * SIZE, step):
            first_plane[scan_index(position)] = late

    # late run-length interruptions in the first 16 columns of the bottom stripe: rows 27 to 31 stay zero until
    # plane runs, where every spacing-th column breaks its run at row interrupt and the rest follow a plane later
    spacing, runs, interrupt = spec.get('runs', (0, 0, 0))
    if spacing:
        for column in range(16):
            for row in range(27, 32):
                first_plane[shapes.index(row, column)] = runs - 1
            if column % spacing == 0:
                first_plane[shapes.index(28 + interrupt, column)] = runs

    for position in spec.get('zeros', ()):
        first_plane[position] = -1
    return first_plane


def paired_planes(offsets):
    return set(range(TOP - len(offsets) - 1, TOP - 1))


def build(spec):
    first_plane = first_planes(spec)
    offsets = spec.get('offsets', (0, 4))
    options = dict(width=spec.get('beam', 16), plan_width=spec.get('plan', 200), weight=spec.get('weight', 40))
    if 'qe' in spec:
        builder = TrainedSigns(first_plane, paired_planes(offsets), spec['qe'], **options)
    else:
        builder = Builder(first_plane, paired_planes(offsets), **options)
    return builder.build()


def padded_with_work(words, entries):
    """the pass end dropped by the 2,048-byte rule, if it leaves a row to pad with entries still to push after it"""
    block = Block(words, PLANES)
    if not block.overflow:
        return None
    dropped = block.records[-1].passes
    byteouts = block.passes[dropped].byteouts
    left = sum(len(item.steps) for item in block.passes[dropped + 1:])
    if byteouts in PADDED and left >= entries:
        return dropped, byteouts, left
    return None


def measure(job):
    spec, entries = job
    began = time.time()
    words = build(spec)
    passes = Block(words, PLANES, ring=1 << 20).passes
    result = dict(spec=spec, last=passes[-2].byteouts, before=passes[-3].byteouts,
                  earlier=passes[-5].byteouts, entries=len(passes[-1].steps), found=[])
    hit = padded_with_work(words, entries)
    if hit:
        result['found'].append((None,) + hit)

    # bit 0 of the last coefficients cleared to bring the last refinement pass down to a padded end
    if result['last'] >= PADDED[0] and result['before'] < PADDED[0] and result['entries'] >= entries:
        for target in PADDED:
            try:
                trimmed = adversarial.ending_at(words, target)
            except AssertionError:
                continue
            hit = padded_with_work(trimmed, entries)
            if hit:
                result['found'].append((target,) + hit)
    result['seconds'] = time.time() - began
    return result


LONG = dict(group='zeros', name='long block', weight=100)
ONE_CORNER = dict(group='zeros', name='one corner', weight=100, zeros=corners(1))
BAND = dict(group='zeros', name='band of 16 columns', weight=100, zeros=bottom_band(16))


def quick_specs():
    return [LONG, ONE_CORNER, BAND]


def full_specs():
    specs = []

    # nesting of the long block
    for outer in range(7):
        for inner in range(7):
            specs.append(dict(group='nesting', name='offsets %d %d' % (outer, inner), offsets=(outer, inner)))
    for offset in range(7):
        specs.append(dict(group='nesting', name='one level, offset %d' % offset, offsets=(offset,)))
        specs.append(dict(group='nesting', name='three levels, offsets 0 4 %d' % offset, offsets=(0, 4, offset)))
    for pattern in ('OONNN', 'OONNNNNN', 'OOOONNN', 'OOONNNNN', 'ONNNN'):
        specs.append(dict(group='nesting', name='pattern ' + pattern, pattern=pattern))

    # beam and plan widths
    for beam in (16, 32, 64, 128):
        for plan in (200, 1000, 3000):
            if (beam, plan) != (16, 200):
                specs.append(dict(group='widths', name='beam %d, plan %d' % (beam, plan), beam=beam, plan=plan))

    # zeros at corners and on the bottom edge, under three plan weights
    shapes_held = [('none', [])]
    shapes_held += [('%d corner%s' % (count, 's' if count > 1 else ''), corners(count)) for count in (1, 2, 4)]
    shapes_held += [('%d edge holes' % count, edge_holes(count)) for count in (2, 4)]
    shapes_held += [('band of %d columns' % columns, bottom_band(columns)) for columns in (8, 12, 16, 20, 24)]
    shapes_held += [('rows 28 to 31 of 11 columns', rectangle(28, SIZE - 11, 4, 11))]
    for weight in (40, 60, 100):
        for name, zeros in shapes_held:
            specs.append(dict(group='zeros', name='weight %d, %s' % (weight, name), weight=weight, zeros=zeros))
    return specs


def context_specs():
    """other contexts than the refinement order, each beside a band of zeros that gives about 30 cleanup entries"""
    band = bottom_band(16)
    specs = [dict(group='contexts', name='band alone', zeros=band, weight=100)]
    for qe in (0x5601, 0x3401, 0x1801, 0x0AC1, 0x0521, 0x0221, 0x0049):
        specs.append(dict(group='contexts', name='signs broken at Qe %04X' % qe, zeros=band, weight=100, qe=qe))
    for step in (8, 16, 32):
        for late in (1, 3, 5):
            specs.append(dict(group='contexts', name='zero coding, every %d%s from plane %d'
                              % (step, 'th' if step != 32 else 'nd', late), zeros=band, weight=100,
                              late=(step, late)))
    for runs in (1, 2, 3, 5):
        for spacing in (2, 4):
            for interrupt in (0, 3):
                specs.append(dict(group='contexts', name='runs broken at plane %d, every %d columns, row %d'
                                  % (runs, spacing, interrupt), zeros=band, weight=100,
                                  runs=(spacing, runs, interrupt)))
    return specs


def zero_costs(results):
    """bytes of the last refinement pass lost for each coefficient held at zero, against the block without zeros"""
    plain = dict((result['spec'].get('weight', 40), result['last']) for result in results
                 if result['spec']['group'] == 'zeros' and not result['spec'].get('zeros'))
    costs = []
    for result in results:
        spec = result['spec']
        weight = spec.get('weight', 40)
        if spec['group'] == 'zeros' and spec.get('zeros') and weight in plain:
            costs.append((plain[weight] - result['last']) / len(spec['zeros']))
    return costs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--full', action='store_true', help='the whole family and the other contexts')
    parser.add_argument('--group', choices=('nesting', 'widths', 'zeros', 'contexts'), action='append',
                        help='only these groups of the full search')
    parser.add_argument('--entries', type=int, default=ENTRIES,
                        help='entries still to push after the dropped pass end for a block to count as found')
    parser.add_argument('--jobs', type=int, default=4)
    options = parser.parse_args()

    specs = quick_specs()
    if options.full or options.group:
        specs = full_specs() + context_specs()
        if options.group:
            specs = [spec for spec in specs if spec['group'] in options.group]

    began = time.time()
    with Pool(min(options.jobs, len(specs))) as pool:
        results = pool.map(measure, [(spec, options.entries) for spec in specs], chunksize=1)

    # n at the pass ends of refinement 1, significance 0 and refinement 0, and the entries of cleanup 0
    print('%-9s %-50s %5s %6s %6s %6s %9s  %s' % ('group', 'block', 'zeros', 'ref 1', 'sig 0', 'ref 0', 'cleanup 0',
                                                  'found'))
    for result in results:
        spec = result['spec']
        found = ', '.join('%s, pass %d at n = %d, entries left %d' % ('as built' if target is None else 'trimmed',
                                                                     dropped, byteouts, left)
                          for target, dropped, byteouts, left in result['found'])
        print('%-9s %-50s %5d %6d %6d %6d %9d  %s' % (spec['group'], spec['name'], len(spec.get('zeros', ())),
                                                      result['earlier'], result['before'], result['last'],
                                                      result['entries'], found or '-'))
    print()
    best = max(results, key=lambda result: result['last'])
    print('highest n at the last refinement pass: %d (%s, %s)' % (best['last'], best['spec']['group'],
                                                                 best['spec']['name']))
    print('highest n at the refinement pass before it: %d' % max(result['earlier'] for result in results))
    print('highest n before the last refinement pass: %d' % max(result['before'] for result in results))
    most = max(results, key=lambda result: result['entries'])
    print('most cleanup entries after the last refinement pass: %d, with n = %d there (%s)'
          % (most['entries'], most['last'], most['spec']['name']))
    reaching = [result for result in results if result['last'] >= PADDED[0]]
    if reaching:
        print('most cleanup entries with n >= %d at the last refinement pass: %d'
              % (PADDED[0], max(result['entries'] for result in reaching)))
    costs = zero_costs(results)
    if costs:
        print('bytes lost for each coefficient held at zero: %.1f to %.1f' % (min(costs), max(costs)))

    found = [result for result in results if result['found']]
    print('blocks ended at n = %d or %d with %d or more entries left: %d of %d'
          % (PADDED[0], PADDED[1], options.entries, len(found), len(results)))
    print('%d blocks in %.0f s' % (len(results), time.time() - began))
    return 1 if found else 0


if __name__ == '__main__':
    sys.exit(main())
