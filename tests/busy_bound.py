from collections import Counter

from model.lane import SIGNIFICANCE, model_passes

# cycles of the modeler's work, from the specification's table
TURNAROUND = 4
PASS_END = 1
EMPTY_PASS = 3
FILL_AND_FLUSH = 23

STRIPES = 8
WORDS = 64


def word_positions(word):
    stripe, group = divmod(word, 8)
    return [(4 * stripe + row) * 32 + 4 * group + column for column in range(4) for row in range(4)]


def word_columns(word):
    stripe, group = divmod(word, 8)
    return {stripe * 32 + 4 * group + column for column in range(4)}


def significance_mask(words, plane):
    """words that the significance propagation pass of plane reads: an insignificant coefficient in a reached stripe"""
    significant = [((word & 0x7FFF) >> (plane + 1)) != 0 for word in words]
    holds_significant = [any(significant[position] for position in word_positions(word)) for word in range(WORDS)]
    holds_insignificant = [not all(significant[position] for position in word_positions(word)) for word in range(WORDS)]
    mask = []
    reached = False
    above = False
    for stripe in range(STRIPES):
        stripe_words = range(8 * stripe, 8 * stripe + 8)
        own = any(holds_significant[word] for word in stripe_words)
        reached = any(holds_insignificant[word] for word in stripe_words) and (own or above or reached)
        above = own
        if reached:
            mask += [word for word in stripe_words if holds_insignificant[word]]
    return mask


def pass_cycles(words, item):
    entries = Counter(item.columns)
    work = sum(2 if count >= 5 else 1 for count in entries.values())
    if item.kind == SIGNIFICANCE:
        work += sum(1 for word in significance_mask(words, item.plane) if not word_columns(word) & entries.keys())
    if work == 0:
        return EMPTY_PASS
    return TURNAROUND + work + PASS_END


def busy_bound(words, plane_limit=11):
    """Most cycles a block not ended early keeps its lane busy, if its byte stage never holds the coder: for each pass
    the larger of its coder entries and its modeler cycles, and the fill and flush"""
    _, passes = model_passes(words, plane_limit)
    if not passes:
        return None
    return FILL_AND_FLUSH + sum(max(len(item.steps) + 1, pass_cycles(words, item)) for item in passes)
