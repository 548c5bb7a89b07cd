import random

SIZE = 32


def signed(rng, magnitude):
    return magnitude | (rng.randrange(2) << 15)


def index(row, column):
    return row * SIZE + column


def all_top_plane(rng):
    return [signed(rng, rng.randrange(1024, 2048)) for _ in range(1024)]


def one_zero_per_word(rng):
    words = [0] * 1024
    for word in range(64):
        stripe, group = divmod(word, 8)
        cells = [index(4 * stripe + row, 4 * group + column) for column in range(4) for row in range(4)]
        hole = rng.choice(cells)
        for position in cells:
            if position != hole:
                words[position] = signed(rng, rng.randrange(1024, 2048))
        if rng.randrange(2):
            words[hole] = 0x8000
    return words


def row_zero_breaks(rng):
    words = [signed(rng, rng.randrange(0, 1024)) for _ in range(1024)]
    for stripe in range(8):
        for column in range(0, SIZE, 2):
            words[index(4 * stripe, column)] = signed(rng, rng.randrange(1024, 2048))
    return words


def third_column(rng):
    words = [0] * 1024
    for row in range(SIZE):
        for column in range(2, SIZE, 4):
            words[index(row, column)] = signed(rng, rng.randrange(1024, 2048))
    return words


def dense(rng, planes=11, top=None):
    if top is None:
        top = rng.randrange(planes - 1, 15)
    words = [signed(rng, rng.randrange(0, 1 << (top + 1))) for _ in range(1024)]
    words[rng.randrange(1024)] = signed(rng, rng.randrange(1 << top, 1 << (top + 1)))
    return words


def smooth(rng, top):
    words = []
    for _ in range(1024):
        magnitude = int(rng.expovariate(1.0 / (1 + rng.random() * (1 << max(0, top - 3)))))
        words.append(signed(rng, min(magnitude, (1 << (top + 1)) - 1)))
    words[rng.randrange(1024)] = signed(rng, rng.randrange(1 << top, 1 << (top + 1)))
    return words


def sparse(rng, count, top=10):
    words = [0x8000 if rng.random() < 0.1 else 0 for _ in range(1024)]
    for _ in range(count):
        words[rng.randrange(1024)] = signed(rng, rng.randrange(1, 1 << (top + 1)))
    words[rng.randrange(1024)] = signed(rng, rng.randrange(1 << top, 1 << (top + 1)))
    return words


def zero():
    return [0] * 1024


def random_block(rng):
    kind = rng.randrange(6)
    top = rng.randrange(0, 15)
    if kind == 0:
        return dense(rng, top=top)
    if kind == 1:
        return smooth(rng, top)
    if kind == 2:
        return sparse(rng, rng.randrange(0, 60), top)
    if kind == 3:
        return [signed(rng, rng.randrange(0, 1 << (top + 1))) if rng.random() < 0.5 else 0 for _ in range(1024)]
    if kind == 4:
        words = zero()
        row = rng.randrange(SIZE)
        for column in range(SIZE):
            words[index(row, column)] = signed(rng, rng.randrange(0, 1 << (top + 1)))
        return words
    return [signed(rng, (1 << top) if rng.random() < 0.3 else 0) for _ in range(1024)]


def generator(seed):
    return random.Random(seed)


def bottom_stripe():
    words = zero()
    words[index(30, 17)] = 0x07FF
    return words


def edge_members():
    # pairs of rows of magnitude 1,024 in the last column of a word (23, 3 and 19) or the first (28 and 12), so that
    # the neighbours give words whose members lie only in their first column or only in their last. Word 37 is the
    # only word of stripe 4 with a significant coefficient, and stripes 0 to 3 have none
    words = zero()
    for row, column in ((16, 23), (20, 3), (20, 28), (24, 12), (24, 19)):
        for offset in (0, 1):
            words[index(row + offset, column)] = 0x0400
    return words


def dense_stripe():
    # every fourth column of stripe 1 holds magnitude 1,024 in rows 4 and 5, so the significance propagation passes
    # push 56 entries in the first 16 of their 77 cycles and then read 48 words without a member
    words = zero()
    for column in range(1, SIZE, 4):
        for row in (4, 5):
            words[index(row, column)] = 0x0400
    return words
