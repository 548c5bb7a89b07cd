from collections import namedtuple

from .lane import CLEANUP, REFINEMENT, SIGNIFICANCE, SIZE, State, cell, scan_columns
from .mq import CONTEXT_RL, CONTEXT_UNI, Decoder

DecodedBlock = namedtuple('DecodedBlock', 'magnitude known sign')


def pass_kinds(top, count):
    """(kind, plane) of the first count passes of a block with top plane top."""
    kinds = []
    plane = top
    while len(kinds) < count:
        if plane == top:
            kinds.append((CLEANUP, plane))
        else:
            kinds += [(SIGNIFICANCE, plane), (REFINEMENT, plane), (CLEANUP, plane)]
        plane -= 1
    return kinds[:count]


class BlockDecoder:
    def __init__(self, data, top):
        self.mq = Decoder(data)
        self.state = State([0] * (SIZE * SIZE))
        self.known = [top + 1] * (SIZE * SIZE)

    def bit(self, index, plane, context):
        value = self.mq.decode(context)
        self.state.magnitude[index] |= value << plane
        self.known[index] = plane
        return value

    def sign(self, index):
        context, xor = self.state.sign_context(index)
        self.state.sign[cell(index // SIZE, index % SIZE)] = self.mq.decode(context) ^ xor
        self.state.set_significant(index)

    def zero_coding(self, index, plane):
        if self.bit(index, plane, self.state.zero_context(index)):
            self.sign(index)

    def significance(self, plane):
        state = self.state
        for _, _, indices in scan_columns():
            for index in indices:
                if state.is_significant(index) or state.zero_context(index) == 0:
                    continue
                state.coded[index] = 1
                self.zero_coding(index, plane)

    def refinement(self, plane):
        state = self.state
        for _, _, indices in scan_columns():
            for index in indices:
                if state.is_significant(index) and not state.coded[index]:
                    self.bit(index, plane, state.refinement_context(index))
                    state.refined[index] = 1

    def cleanup(self, plane):
        state = self.state
        for _, _, indices in scan_columns():
            run = all(not state.is_significant(index) and not state.coded[index]
                      and state.zero_context(index) == 0 for index in indices)
            first = 0
            if run:
                if not self.mq.decode(CONTEXT_RL):
                    for index in indices:
                        self.known[index] = plane
                    continue
                row = self.mq.decode(CONTEXT_UNI) << 1
                row |= self.mq.decode(CONTEXT_UNI)
                for index in indices[:row]:
                    self.known[index] = plane
                index = indices[row]
                state.magnitude[index] |= 1 << plane
                self.known[index] = plane
                self.sign(index)
                first = row + 1
            for index in indices[first:]:
                if not state.is_significant(index) and not state.coded[index]:
                    self.zero_coding(index, plane)
        for index in range(SIZE * SIZE):
            state.coded[index] = 0

    def run(self, kinds):
        for kind, plane in kinds:
            if kind == SIGNIFICANCE:
                self.significance(plane)
            elif kind == REFINEMENT:
                self.refinement(plane)
            else:
                self.cleanup(plane)
        signs = [self.state.sign[cell(index // SIZE, index % SIZE)] if self.state.magnitude[index] else 0
                 for index in range(SIZE * SIZE)]
        return DecodedBlock(self.state.magnitude, self.known, signs)


def decode_block(data, top, passes):
    """Magnitude bits known after the kept passes, and the signs of significant coefficients."""
    if passes == 0:
        return DecodedBlock([0] * (SIZE * SIZE), [top + 1] * (SIZE * SIZE), [0] * (SIZE * SIZE))
    return BlockDecoder(bytes(data), top).run(pass_kinds(top, passes))


def check_block(words, decoded):
    """Coefficient indices whose decoded bits or sign differ from the input words."""
    wrong = []
    for index, word in enumerate(words):
        magnitude = word & 0x7FFF
        known = decoded.known[index]
        if magnitude >> known != decoded.magnitude[index] >> known:
            wrong.append(index)
        elif decoded.magnitude[index] >> known and decoded.sign[index] != word >> 15:
            wrong.append(index)
    return wrong


Header = namedtuple('Header', 'frame_id budget lanes round flushed fields')
Field = namedtuple('Field', 'length passes top')


def read_header(packet):
    lanes = packet[4]
    fields = []
    for lane in range(lanes):
        word = int.from_bytes(packet[8 + 3 * lane:11 + 3 * lane], 'little')
        fields.append(Field(word & 0xFFF, (word >> 12) & 31, (word >> 17) & 15))
    return Header(int.from_bytes(packet[0:2], 'little'), int.from_bytes(packet[2:4], 'little'),
                  lanes, packet[5], packet[6] & 1, fields)


def decode_packet(packet):
    """Header and the decoded block of every lane, in lane order."""
    header = read_header(packet)
    offset = 8 + 3 * header.lanes
    blocks = []
    for field in header.fields:
        data = packet[offset:offset + field.length]
        offset += field.length
        blocks.append(decode_block(data, field.top, field.passes))
    return header, blocks
