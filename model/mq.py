CONTEXTS = 19

# table C.2: qe, next state after MPS, next state after LPS, switch
STATES = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0), (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0), (0x0221, 38, 33, 0), (0x5601, 7, 6, 1), (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)

CONTEXT_ZC = 0
CONTEXT_SC = 9
CONTEXT_MR = 14
CONTEXT_RL = 17
CONTEXT_UNI = 18


def initial_contexts():
    index = [0] * CONTEXTS
    index[0] = 4
    index[CONTEXT_RL] = 3
    index[CONTEXT_UNI] = 46
    return index, [0] * CONTEXTS


class Encoder:
    def __init__(self):
        self.index, self.mps = initial_contexts()
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        # data[0] is the byte before the stream, which a carry may touch but which is never sent
        self.data = [0]
        self.flushed = False

    @property
    def byteouts(self):
        return len(self.data) - 1

    def encode(self, context, bit):
        qe, next_mps, next_lps, switch = STATES[self.index[context]]
        mps = self.mps[context]
        self.a -= qe
        if bit == mps:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            self.index[context] = next_mps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                self.mps[context] = 1 - mps
            self.index[context] = next_lps
        self.renormalize()

    def renormalize(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break

    def byte_out(self):
        if self.data[-1] == 0xFF:
            self.put_byte(20)
            return
        if self.c >= 0x8000000:
            self.data[-1] += 1
            if self.data[-1] == 0xFF:
                self.c &= 0x7FFFFFF
                self.put_byte(20)
                return
        self.put_byte(19)

    def put_byte(self, shift):
        self.data.append((self.c >> shift) & 0xFF)
        self.c &= (1 << shift) - 1
        self.ct = 27 - shift

    def flush(self):
        bound = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= bound:
            self.c -= 0x8000
        self.c <<= self.ct
        self.byte_out()
        self.c <<= self.ct
        self.byte_out()
        self.flushed = True
        return self.stream()

    def stream(self):
        data = self.data[1:]
        if self.flushed and data and data[-1] == 0xFF:
            data.pop()
        return bytes(data)


class Decoder:
    def __init__(self, data):
        self.data = data
        self.index, self.mps = initial_contexts()
        self.position = 0
        self.c = self.byte(0) << 16
        self.ct = 0
        self.byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def byte(self, position):
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    def byte_in(self):
        if self.byte(self.position) == 0xFF:
            if self.byte(self.position + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += self.byte(self.position) << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self.byte(self.position) << 8
            self.ct = 8

    def decode(self, context):
        qe, next_mps, next_lps, switch = STATES[self.index[context]]
        mps = self.mps[context]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                bit = mps
                self.index[context] = next_mps
            else:
                bit = 1 - mps
                if switch:
                    self.mps[context] = 1 - mps
                self.index[context] = next_lps
            self.a = qe
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                return mps
            if self.a < qe:
                bit = 1 - mps
                if switch:
                    self.mps[context] = 1 - mps
                self.index[context] = next_lps
            else:
                bit = mps
                self.index[context] = next_mps
        self.renormalize()
        return bit

    def renormalize(self):
        while True:
            if self.ct == 0:
                self.byte_in()
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break
