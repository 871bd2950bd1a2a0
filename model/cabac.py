from .tables import NUM_CONTEXTS, RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS

BYPASS = -1
TERMINATE = -2


class SyntaxViolation(Exception):
    def __init__(self, code, detail=0):
        super().__init__(code, detail)
        self.code = code
        self.detail = detail


# PACKED CONTEXT STATE
# A context is held as (pStateIdx << 1) | valMps so that one lookup gives
# the LPS range and one gives the next state.

_LPS = [RANGE_TAB_LPS[state >> 1][q] for state in range(128) for q in range(4)]
_NEXT_MPS = [(TRANS_IDX_MPS[state >> 1] << 1) | (state & 1) for state in range(128)]
_NEXT_LPS = [(TRANS_IDX_LPS[state >> 1] << 1) | ((state & 1) ^ (1 if state >> 1 == 0 else 0))
             for state in range(128)]
_SHIFT = [0] * 512
for _range in range(1, 256):
    _shift = 0
    while (_range << _shift) < 256:
        _shift += 1
    _SHIFT[_range] = _shift

_BYTE_BITS = [format(value, '08b') for value in range(256)]
_BIT_TEXT = bytes([0x30, 0x31]) + bytes(range(2, 256))


def pack_state(p_state_idx, val_mps):
    return (p_state_idx << 1) | val_mps


def unpack_state(state):
    return state >> 1, state & 1


# EMULATION PREVENTION

def remove_emulation_prevention(payload):
    out = bytearray()
    zeros = 0
    for value in payload:
        if zeros >= 2 and value == 3:
            zeros = 0
            continue
        out.append(value)
        zeros = zeros + 1 if value == 0 else 0
    return bytes(out)


def add_emulation_prevention(rbsp):
    out = bytearray()
    zeros = 0
    for value in rbsp:
        if zeros >= 2 and value <= 3:
            out.append(3)
            zeros = 0
        out.append(value)
        zeros = zeros + 1 if value == 0 else 0
    # a NAL unit never ends in a zero byte, so cabac_zero_words get a final 0x03
    if out and out[-1] == 0:
        out.append(3)
    return bytes(out)


# DECODING ENGINE

class ArithmeticDecoder:
    def __init__(self, rbsp, trace_bins=False):
        self.rbsp = bytes(rbsp)
        self.bits = ''.join([_BYTE_BITS[value] for value in self.rbsp])
        self.nbits = len(self.bits)
        self.pos = 0
        self.range = 510
        self.offset = 0
        self.states = [0] * NUM_CONTEXTS
        self.regular = 0
        self.bypassed = 0
        self.terminated = 0
        self.bin_trace = [] if trace_bins else None

    @property
    def bins(self):
        return self.regular + self.bypassed + self.terminated

    @property
    def position(self):
        return self.pos

    def read(self, count):
        if count == 0:
            return 0
        pos = self.pos
        end = pos + count
        if end > self.nbits:
            raise SyntaxViolation(8, self.nbits)
        self.pos = end
        return int(self.bits[pos:end], 2)

    def byte_aligned(self):
        return (self.pos & 7) == 0

    def init_engine(self):
        self.range = 510
        self.offset = self.read(9)

    def decision(self, ctx, value=None):
        states = self.states
        state = states[ctx]
        rng = self.range
        lps = _LPS[(state << 2) | ((rng >> 6) & 3)]
        rng -= lps
        offset = self.offset
        if offset >= rng:
            bin_value = (state & 1) ^ 1
            offset -= rng
            rng = lps
            states[ctx] = _NEXT_LPS[state]
        else:
            bin_value = state & 1
            states[ctx] = _NEXT_MPS[state]
        if rng < 256:
            shift = _SHIFT[rng]
            rng <<= shift
            offset = (offset << shift) | self.read(shift)
        self.range = rng
        self.offset = offset
        self.regular += 1
        if self.bin_trace is not None:
            self.bin_trace.append((ctx, bin_value))
        return bin_value

    def bypass(self, value=None):
        offset = (self.offset << 1) | self.read(1)
        if offset >= self.range:
            bin_value = 1
            offset -= self.range
        else:
            bin_value = 0
        self.offset = offset
        self.bypassed += 1
        if self.bin_trace is not None:
            self.bin_trace.append((BYPASS, bin_value))
        return bin_value

    def bypass_bits(self, count, value=None):
        result = 0
        for _ in range(count):
            result = (result << 1) | self.bypass()
        return result

    def terminate(self, value=None):
        self.range -= 2
        if self.offset >= self.range:
            bin_value = 1
        else:
            bin_value = 0
            if self.range < 256:
                self.range <<= 1
                self.offset = (self.offset << 1) | self.read(1)
        self.terminated += 1
        if self.bin_trace is not None:
            self.bin_trace.append((TERMINATE, bin_value))
        return bin_value

    def raw_bits(self, count, value=None):
        return self.read(count)

    def rbsp_bytes_from(self, byte_index):
        return self.rbsp[byte_index:]


# ENCODING ENGINE
# The position counts the bits that the decoder will have read, so that
# both directions report the same per-CTU bit counts.

class ArithmeticEncoder:
    def __init__(self, trace_bins=False):
        self.out = bytearray()
        self.low = 0
        self.range = 510
        self.first_bit = 1
        self.outstanding = 0
        self.pos = 0
        self.active = False
        self.states = [0] * NUM_CONTEXTS
        self.regular = 0
        self.bypassed = 0
        self.terminated = 0
        self.bin_trace = [] if trace_bins else None

    @property
    def bins(self):
        return self.regular + self.bypassed + self.terminated

    @property
    def position(self):
        return self.pos

    def byte_aligned(self):
        return (self.pos & 7) == 0

    def init_engine(self):
        self.low = 0
        self.range = 510
        self.first_bit = 1
        self.outstanding = 0
        self.pos += 9
        self.active = True

    def _put_bit(self, bit):
        if self.first_bit:
            self.first_bit = 0
        else:
            self.out.append(bit)
        if self.outstanding:
            self.out.extend(bytes([1 - bit]) * self.outstanding)
            self.outstanding = 0

    def _renormalize(self):
        rng = self.range
        low = self.low
        while rng < 256:
            if low < 256:
                self._put_bit(0)
            elif low >= 512:
                low -= 512
                self._put_bit(1)
            else:
                low -= 256
                self.outstanding += 1
            rng <<= 1
            low <<= 1
            self.pos += 1
        self.range = rng
        self.low = low

    def decision(self, ctx, value):
        states = self.states
        state = states[ctx]
        rng = self.range
        lps = _LPS[(state << 2) | ((rng >> 6) & 3)]
        rng -= lps
        if value != (state & 1):
            self.low += rng
            rng = lps
            states[ctx] = _NEXT_LPS[state]
        else:
            states[ctx] = _NEXT_MPS[state]
        self.range = rng
        if rng < 256:
            self._renormalize()
        self.regular += 1
        if self.bin_trace is not None:
            self.bin_trace.append((ctx, value))
        return value

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self._put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self._put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1
        self.pos += 1
        self.bypassed += 1
        if self.bin_trace is not None:
            self.bin_trace.append((BYPASS, value))
        return value

    def bypass_bits(self, count, value):
        for index in range(count - 1, -1, -1):
            self.bypass((value >> index) & 1)
        return value

    def terminate(self, value):
        self.range -= 2
        if value:
            self.low += self.range
            self._flush()
        else:
            self._renormalize()
        self.terminated += 1
        if self.bin_trace is not None:
            self.bin_trace.append((TERMINATE, value))
        return value

    def _flush(self):
        # the decoder position does not move here because the flush bits
        # are the ones the decoder already holds in ivlOffset
        saved = self.pos
        self.range = 2
        self._renormalize()
        self.pos = saved
        self._put_bit((self.low >> 9) & 1)
        last_two = ((self.low >> 7) & 3) | 1
        self.out.append(last_two >> 1)
        self.out.append(last_two & 1)
        self.active = False
        if len(self.out) != self.pos:
            raise AssertionError('encoder and decoder bit positions differ')

    def raw_bits(self, count, value):
        for index in range(count - 1, -1, -1):
            self.out.append((value >> index) & 1)
        self.pos += count
        return value

    def finish_after_violation(self):
        if self.active:
            counts = (self.regular, self.bypassed, self.terminated)
            self.terminate(1)
            self.regular, self.bypassed, self.terminated = counts
            if self.bin_trace is not None:
                self.bin_trace.pop()
        while len(self.out) & 7:
            self.out.append(0)

    def rbsp(self):
        if len(self.out) & 7:
            raise ValueError('RBSP is not byte aligned')
        if not self.out:
            return b''
        text = bytes(self.out).translate(_BIT_TEXT)
        return int(text, 2).to_bytes(len(self.out) >> 3, 'big')
