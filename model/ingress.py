from collections import namedtuple

BEATS = 256

Beat = namedtuple('Beat', 'data last user')
ConfigWord = namedtuple('ConfigWord', 'address value')
CodeBlock = namedtuple('CodeBlock', 'words error')


def read_stream(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            flags = int(line[0], 16)
            beats.append(Beat(int(line[1:], 16), flags & 1, (flags >> 1) & 1))
    return beats


def write_beat(beat, pace=0):
    return '%x%016x' % ((pace << 2) | (beat.user << 1) | beat.last, beat.data)


def block_beats(words):
    beats = []
    for number in range(BEATS):
        stripe, column = divmod(number, 32)
        data = 0
        for row in range(4):
            data |= (words[(4 * stripe + row) * 32 + column] & 0xFFFF) << (16 * row)
        beats.append(Beat(data, int(number == BEATS - 1), 0))
    return beats


def config_beats(words):
    beats = []
    for number, (address, value) in enumerate(words):
        data = ((address & 0xFF) << 32) | (value & 0xFFFFFFFF)
        beats.append(Beat(data, int(number == len(words) - 1), int(number == 0)))
    return beats


def beat_words(beat_list):
    words = [0] * 1024
    for number, beat in enumerate(beat_list):
        stripe, column = divmod(number, 32)
        for row in range(4):
            words[(4 * stripe + row) * 32 + column] = (beat.data >> (16 * row)) & 0xFFFF
    return words


def parse(beats):
    """Turn input beats into configuration words and code blocks, in stream order."""
    events = []
    current = None
    in_config = False
    dropping = False
    for beat in beats:
        if dropping:
            dropping = not beat.last
            continue
        if in_config:
            events.append(ConfigWord((beat.data >> 32) & 0xFF, beat.data & 0xFFFFFFFF))
            in_config = not beat.last
            continue
        if current is None:
            if beat.user:
                events.append(ConfigWord((beat.data >> 32) & 0xFF, beat.data & 0xFFFFFFFF))
                in_config = not beat.last
                continue
            current = []
        current.append(beat)
        if len(current) == BEATS:
            error = not beat.last
            dropping = error
            events.append(CodeBlock(beat_words(current), error))
            current = None
        elif beat.last:
            # short block, padded with zero beats
            events.append(CodeBlock(beat_words(current), True))
            current = None
    return events


def plane_limit_value(value):
    limit = value & 0xF
    if 1 <= limit <= 11:
        return limit
    return None


def blocks_with_limits(events):
    """Code blocks in stream order, each with the plane limit in force at its first beat."""
    limit = 11
    for event in events:
        if isinstance(event, ConfigWord):
            if event.address == 0x01 and plane_limit_value(event.value) is not None:
                limit = plane_limit_value(event.value)
            continue
        yield event.words, limit
