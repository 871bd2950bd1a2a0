import math
import random
import sys
import time
from types import SimpleNamespace

from . import (
    ArithmeticDecoder, ArithmeticEncoder, SliceWalker, bin_limit_figures, context_init_values,
    decode_picture, decode_segment, default_params, descriptor_from_params, generate_picture,
    geometry_for, init_context, init_type, pack_init_table, random_params, remove_emulation_prevention,
    add_emulation_prevention, unpack_init_table,
)
from .cabac import BYPASS, TERMINATE, SyntaxViolation, pack_state, unpack_state
from .hevc_headers import BitReader, entry_point_bits, make_substreams, parse_entry_points, tile_geometry
from .slicegen import substream_sizes
from .syntax import (
    SCAN_ORDER, chroma_pred_mode, last_prefix_ctx_inc, mpm_candidates, scan_idx_for, sig_ctx_inc,
)
from .tables import RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS

# A round trip shares every table value and every context selection rule
# between the encoding and the decoding walker, so it cannot find an error
# there. The checks that say "by hand" use values worked out from ITU-T H.265
# without running the encoder.


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=''):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print('FAIL %s %s' % (name, detail))


# TABLES BY HAND

def check_init_values(t):
    # initValue 154: m = 0, n = 64, so preCtxState = 64 at every QP
    for qp in (-12, 0, 26, 51):
        t.check('CNU at QP %d' % qp, init_context(154, qp) == (0, 1), init_context(154, qp))
    # 139: m = -5, n = 72, (-5 * 26) >> 4 = -9, preCtxState 63
    t.check('initValue 139 at QP 26', init_context(139, 26) == (0, 0))
    # 63: m = -30, n = 104, (-30 * 26) >> 4 = -49, preCtxState 55
    t.check('initValue 63 at QP 26', init_context(63, 26) == (8, 0))
    # 227: m = 25, n = 8, (25 * 51) >> 4 = 79, preCtxState 87
    t.check('initValue 227 at QP 51', init_context(227, 51) == (23, 1))
    # 31: m = -40, n = 104; QP 0 gives 104, QP 51 gives -24 which clips to 1
    t.check('initValue 31 at QP 0', init_context(31, 0) == (40, 1))
    t.check('initValue 31 at QP 51', init_context(31, 51) == (62, 0))
    # SliceQpY below zero is clipped to zero before use
    t.check('negative QP clips', init_context(31, -12) == init_context(31, 0))

    t.check('initType I', init_type(2, 0) == 0 and init_type(2, 1) == 0)
    t.check('initType P', init_type(1, 0) == 1 and init_type(1, 1) == 2)
    t.check('initType B', init_type(0, 0) == 2 and init_type(0, 1) == 1)

    values = context_init_values()
    # elements without contexts in I slices keep the spare value
    for ctx in list(range(6, 10)) + list(range(11, 14)) + list(range(16, 27)) + [36, 37]:
        t.check('spare slot %d in initType 0' % ctx, values[0][ctx] == 154, values[0][ctx])
    spot = {
        (0, 0): 153, (0, 1): 200, (1, 1): 185, (2, 1): 160, (0, 2): 139, (1, 6): 197, (2, 8): 201,
        (1, 9): 149, (2, 9): 134, (0, 10): 184, (1, 11): 139, (0, 15): 63, (1, 17): 110, (2, 17): 154,
        (1, 19): 95, (2, 23): 31, (0, 27): 153, (2, 27): 224, (0, 31): 141, (0, 33): 138,
        (1, 36): 140, (2, 36): 169, (0, 59): 63, (1, 77): 108, (0, 78): 91, (0, 82): 111,
        (1, 82): 155, (2, 82): 170, (0, 145): 227, (1, 139): 137, (2, 139): 122, (1, 141): 194,
        (2, 141): 208, (1, 151): 122, (2, 151): 107,
    }
    for (kind, ctx), value in spot.items():
        t.check('init value [%d][%d]' % (kind, ctx), values[kind][ctx] == value, values[kind][ctx])


def check_range_table(t):
    t.check('rangeTabLps row 0', RANGE_TAB_LPS[0] == (128, 176, 208, 240))
    t.check('rangeTabLps row 62', RANGE_TAB_LPS[62] == (6, 7, 8, 9))
    t.check('rangeTabLps row 63', RANGE_TAB_LPS[63] == (2, 2, 2, 2))
    # the rows follow pLPS(s) = 0.5 * alpha^s with alpha = (0.01875 / 0.5)^(1/63),
    # applied to the centre of each quarter of the range; the first quarter
    # is capped at 128 because its range can be as small as 256
    alpha = (0.01875 / 0.5) ** (1.0 / 63)
    worst = 0.0
    for state in range(63):
        for quarter in range(4):
            ideal = (288 + 64 * quarter) * 0.5 * alpha ** state
            if quarter == 0:
                ideal = min(128.0, ideal)
            worst = max(worst, abs(RANGE_TAB_LPS[state][quarter] - ideal))
        row = RANGE_TAB_LPS[state]
        t.check('rangeTabLps row %d rises with qRangeIdx' % state, list(row) == sorted(row))
        if state:
            t.check('rangeTabLps column falls at row %d' % state,
                    all(RANGE_TAB_LPS[state][q] <= RANGE_TAB_LPS[state - 1][q] for q in range(4)))
    t.check('rangeTabLps within 1.5 of the probability model', worst <= 1.5, worst)


def check_transition_tables(t):
    alpha = (0.01875 / 0.5) ** (1.0 / 63)
    for state in range(1, 63):
        probability = 0.5 * alpha ** state
        ideal = math.log((alpha * probability + (1 - alpha)) / 0.5) / math.log(alpha)
        t.check('transIdxLps[%d]' % state, abs(TRANS_IDX_LPS[state] - ideal) <= 1.0,
                (TRANS_IDX_LPS[state], ideal))
    t.check('transIdxLps ends', TRANS_IDX_LPS[0] == 0 and TRANS_IDX_LPS[63] == 63)
    t.check('transIdxMps', TRANS_IDX_MPS[:3] == (1, 2, 3) and TRANS_IDX_MPS[61:] == (62, 62, 63))


def check_packed_table(t):
    words = pack_init_table()
    t.check('packed table size', len(words) == 117)
    # initType 0, contexts 0..3: 153 200 139 141
    t.check('packed word 0', words[0] == 153 | 200 << 8 | 139 << 16 | 141 << 24, hex(words[0]))
    # word 38 of each type holds contexts 152, 153 and two spare bytes
    t.check('packed word 38', words[38] == 152 | 152 << 8 | 154 << 16 | 154 << 24, hex(words[38]))
    t.check('packed word 39 is initType 1', words[39] & 0xFF == 153 and (words[39] >> 8) & 0xFF == 185)
    t.check('packed word 116', words[116] == 107 | 167 << 8 | 154 << 16 | 154 << 24, hex(words[116]))
    t.check('packed table unpacks', unpack_init_table(words) == context_init_values())


# ENGINE BY HAND

def check_engine(t):
    # an empty substream closed at once: low 508 after the terminate bin,
    # seven outstanding ones, the suppressed first bit, then 0 and the stop bit
    encoder = ArithmeticEncoder()
    encoder.init_engine()
    encoder.terminate(1)
    while len(encoder.out) & 7:
        encoder.out.append(0)
    t.check('empty substream bytes', encoder.rbsp() == b'\xfe\x80', encoder.rbsp())

    decoder = ArithmeticDecoder(b'\xfe\x80')
    decoder.init_engine()
    t.check('ivlOffset after init', decoder.offset == 509 and decoder.position == 9)
    t.check('terminate reads 1', decoder.terminate() == 1 and decoder.position == 9)

    decoder = ArithmeticDecoder(bytes([0b11111101, 0b10000000]))
    decoder.init_engine()
    t.check('terminate reads 0 below 508', decoder.offset == 507 and decoder.terminate() == 0)
    t.check('terminate 0 keeps range 508', decoder.range == 508 and decoder.position == 9)

    # pStateIdx 0, valMps 1, range 510: qRangeIdx 3, LPS range 240, MPS below 270
    decoder = ArithmeticDecoder(bytes(4))
    decoder.init_engine()
    decoder.states[0] = 1
    t.check('MPS decision', decoder.decision(0) == 1 and decoder.range == 270 and decoder.states[0] == 3)
    t.check('MPS decision reads nothing', decoder.position == 9)

    # offset 300 is above 270, so the LPS is taken: range 240, one shift, valMps flips
    decoder = ArithmeticDecoder(bytes([300 >> 1, (300 & 1) << 7, 0]))
    decoder.init_engine()
    decoder.states[0] = 1
    t.check('LPS decision', decoder.decision(0) == 0 and decoder.range == 480)
    t.check('LPS decision state', decoder.states[0] == 0 and decoder.position == 10)
    t.check('LPS decision offset', decoder.offset == (30 << 1))

    # offset 256, range 510: one bypass bin doubles the offset past the range
    decoder = ArithmeticDecoder(bytes([0b10000000, 0b01000000]))
    decoder.init_engine()
    t.check('bypass bin', decoder.bypass() == 1 and decoder.offset == 3 and decoder.position == 10)

    # two bytes hold the 9 initialization bits and 7 bypass bins, no more
    decoder = ArithmeticDecoder(bytes(2))
    decoder.init_engine()
    for _ in range(7):
        decoder.bypass()
    try:
        decoder.bypass()
        violation = None
    except SyntaxViolation as exc:
        violation = (exc.code, exc.detail)
    t.check('reading past the end', violation == (8, 16), violation)
    try:
        ArithmeticDecoder(bytes(1)).init_engine()
        violation = None
    except SyntaxViolation as exc:
        violation = (exc.code, exc.detail)
    t.check('initialization past the end', violation == (8, 8), violation)


# BINARIZATION BY HAND

class RecordingCoder:
    def __init__(self):
        self.bins = []
        self.regular = self.bypassed = self.terminated = 0
        self.bin_trace = None
        self.states = [0] * 154
        self.pos = 0

    def decision(self, ctx, value):
        self.bins.append((ctx, value))
        self.regular += 1
        return value

    def bypass(self, value):
        self.bins.append((BYPASS, value))
        self.bypassed += 1
        return value

    def bypass_bits(self, count, value):
        for index in range(count - 1, -1, -1):
            self.bypass((value >> index) & 1)
        return value

    def terminate(self, value):
        self.bins.append((TERMINATE, value))
        self.terminated += 1
        return value


class FixedChooser:
    def pick(self, name, *args):
        return 0


def _walker(coder):
    return SliceWalker(descriptor_from_params(default_params()), coder, FixedChooser())


def _bits(coder):
    return ''.join(str(value) for _, value in coder.bins)


def check_binarization(t):
    cases = (
        ('EG0 of 5', lambda w: w.exp_golomb(0, 5), '11010'),
        ('EG1 of 0', lambda w: w.exp_golomb(1, 0), '00'),
        ('EG1 of 6', lambda w: w.exp_golomb(1, 6), '110000'),
        ('remaining 4, rice 0', lambda w: w.coeff_abs_level_remaining(0, 4), '111100'),
        ('remaining 3, rice 1', lambda w: w.coeff_abs_level_remaining(1, 3), '101'),
        ('remaining 8, rice 1', lambda w: w.coeff_abs_level_remaining(1, 8), '1111000'),
        ('remaining 25, rice 2', lambda w: w.coeff_abs_level_remaining(2, 25), '1111100001'),
        ('TR 2 of 3', lambda w: w.truncated_unary(2, 3, (5,)), '110'),
        ('TR 3 of 3', lambda w: w.truncated_unary(3, 3, (5,)), '111'),
    )
    for name, action, expected in cases:
        coder = RecordingCoder()
        action(_walker(coder))
        t.check(name, _bits(coder) == expected, _bits(coder))

    # cu_qp_delta_abs 7: prefix 11111 on contexts 38, 39, 39, 39, 39, EG0 of 2 is 101
    coder = RecordingCoder()
    walker = _walker(coder)
    walker.pick = lambda name, *args: -7 if name == 'cu_qp_delta' else None
    walker.cu_qp_delta()
    t.check('cu_qp_delta_abs -7 bins', _bits(coder) == '11111' + '101' + '1', _bits(coder))
    t.check('cu_qp_delta_abs contexts', [ctx for ctx, _ in coder.bins[:5]] == [38, 39, 39, 39, 39])
    t.check('CuQpDeltaVal', walker.cu_qp_delta_val == -7)

    # part_mode with AMP at a CB above the minimum: 2NxnD is 0101, bin 2 on the fourth context
    coder = RecordingCoder()
    walker = _walker(coder)
    walker.amp = 1
    walker.pick = lambda name, *args: 5
    walker.part_mode(False, 5)
    t.check('part_mode 2NxnD', coder.bins == [(10, 0), (11, 1), (13, 0), (BYPASS, 1)], coder.bins)
    coder = RecordingCoder()
    walker = _walker(coder)
    walker.pick = lambda name, *args: 3
    walker.part_mode(False, 3)
    t.check('part_mode of an 8x8 inter CU stops after two bins', coder.bins == [(10, 0), (11, 0)], coder.bins)


def check_context_selection(t):
    t.check('last prefix luma 32x32',
            [last_prefix_ctx_inc(5, 0, index) for index in range(9)] == [10, 10, 11, 11, 12, 12, 13, 13, 14])
    t.check('last prefix luma 4x4', [last_prefix_ctx_inc(2, 0, index) for index in range(3)] == [0, 1, 2])
    t.check('last prefix luma 8x8', [last_prefix_ctx_inc(3, 0, index) for index in range(5)] == [3, 3, 4, 4, 5])
    t.check('last prefix chroma 16x16',
            [last_prefix_ctx_inc(4, 1, index) for index in range(7)] == [15, 15, 15, 15, 16, 16, 16])
    t.check('last prefix chroma 4x4', [last_prefix_ctx_inc(2, 2, index) for index in range(3)] == [15, 16, 17])
    # sigCtx examples from the derivation in the standard
    t.check('sig 4x4 map', [sig_ctx_inc(2, 0, 0, 0, 0, 0, index & 3, index >> 2) for index in range(15)]
            == [0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8])
    t.check('sig 4x4 (3,2)', sig_ctx_inc(2, 0, 0, 0, 0, 0, 3, 2) == 8)
    t.check('sig 4x4 chroma (1,0)', sig_ctx_inc(2, 1, 0, 0, 0, 0, 1, 0) == 28)
    t.check('sig luma DC', sig_ctx_inc(4, 0, 0, 3, 0, 0, 0, 0) == 0)
    t.check('sig chroma DC', sig_ctx_inc(3, 2, 0, 1, 0, 0, 0, 0) == 27)
    t.check('sig luma 8x8 diagonal', sig_ctx_inc(3, 0, 0, 0, 1, 0, 0, 0) == 2 + 3 + 9)
    t.check('sig luma 8x8 horizontal', sig_ctx_inc(3, 0, 1, 1, 0, 0, 1, 1) == 1 + 15)
    t.check('sig luma 16x16', sig_ctx_inc(4, 0, 0, 2, 2, 1, 1, 3) == 1 + 3 + 21)
    t.check('sig chroma 16x16 both neighbours', sig_ctx_inc(4, 1, 0, 3, 1, 1, 3, 3) == 27 + 2 + 12)
    t.check('sig chroma 8x8', sig_ctx_inc(3, 1, 0, 0, 1, 0, 3, 0) == 27 + 0 + 9)


def check_residual_by_hand(t):
    # 8x8 inter luma block, diagonal scan: +1 at position 3 of sub-block 1,
    # so LastX 0 and LastY 6, then -1 and +3 at positions 1 and 0 of sub-block 0
    levels = [0] * 64
    levels[16 + 3] = 1
    levels[1] = -1
    levels[0] = 3
    coder = RecordingCoder()
    walker = _walker(coder)
    walker.pick = lambda name, *args: levels if name == 'coefficients' else 0
    walker.cu_intra = False
    walker.cu_bypass = 0
    walker.residual_coding(0, 0, 3, 0)
    expected = (
        # last_sig_coeff_x_prefix 0, y_prefix 5 on ctxOffset 3 and ctxShift 1, y_suffix 0
        [(45, 0), (63, 1), (63, 1), (64, 1), (64, 1), (65, 1), (BYPASS, 0)]
        # sub-block 1: no coded neighbours, sigCtx 1, 1, 2 plus 3 plus 9
        + [(95, 0), (95, 0), (96, 0)]
        # ctxSet 2, greater1Ctx 1, then the sign
        + [(133, 0), (BYPASS, 0)]
        # sub-block 0 with the lower sub-block coded: sigCtx by xP, DC on context 0
        + [(91, 0)] * 5 + [(92, 0), (91, 0), (91, 0), (92, 0), (93, 0), (91, 0), (92, 0), (93, 0),
                           (92, 0), (93, 1), (82, 1)]
        # ctxSet 0 as greater1Ctx of sub-block 1 ended at 2; greater2 on ctxSet 0
        + [(125, 0), (126, 1), (148, 1)]
        # signs 1 then 0, coeff_abs_level_remaining 0 with cRiceParam 0
        + [(BYPASS, 1), (BYPASS, 0), (BYPASS, 0)]
    )
    t.check('residual bins by hand', coder.bins == expected, coder.bins)
    levels_out = [element for element in walker.elements if element[0] == 'TransCoeffLevel']
    t.check('residual levels', levels_out and levels_out[-1][1] == ((19, 1), (1, -1), (0, 3)), levels_out)


def check_availability(t):
    # 4 x 2 CTBs of 32, two tile columns of two CTBs; slice at CTB 0 holds
    # CTBs 0 and 1 and CTB 4, and a second slice starts at CTB 5
    params = dict(default_params(), pic_width_in_luma_samples=128, pic_height_in_luma_samples=64,
                  tiles_enabled_flag=1, tile_column_widths=[2, 2], tile_row_heights=[2])
    walker = SliceWalker(descriptor_from_params(params), RecordingCoder(), FixedChooser())
    walker.ps.ctb_slice[:] = [0, 0, -1, -1, 0, 5, -1, -1]
    walker.slice_addr_rs = 0
    walker.tile = 0
    t.check('left CTB in slice and tile', walker.available(31, 40))
    t.check('above CTB in slice and tile', walker.available(40, 31))
    t.check('outside the picture', not walker.available(-1, 40) and not walker.available(10, 64))
    t.check('CTB not yet decoded', not walker.available(70, 10))
    walker.slice_addr_rs = 5
    t.check('another slice', not walker.available(40, 31))
    walker.ps.ctb_slice[:] = [0, 0, 0, 0, 0, 0, -1, -1]
    walker.slice_addr_rs = 0
    walker.tile = 1
    t.check('another tile', not walker.available(63, 10))
    t.check('same tile', walker.available(64, 10))


def check_scans_and_modes(t):
    diagonal = [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (0, 3), (1, 2),
                (2, 1), (3, 0), (1, 3), (2, 2), (3, 1), (2, 3), (3, 2), (3, 3)]
    t.check('diagonal 4x4 scan', SCAN_ORDER[2][0] == diagonal)
    t.check('horizontal 2x2 scan', SCAN_ORDER[1][1] == [(0, 0), (1, 0), (0, 1), (1, 1)])
    t.check('vertical 2x2 scan', SCAN_ORDER[1][2] == [(0, 0), (0, 1), (1, 0), (1, 1)])
    t.check('diagonal 8x8 scan start', SCAN_ORDER[3][0][:6] == [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0)])
    t.check('MPM equal angular', mpm_candidates(10, 10) == [10, 9, 11])
    t.check('MPM equal wrap', mpm_candidates(2, 2) == [2, 33, 3])
    t.check('MPM equal planar', mpm_candidates(0, 0) == [0, 1, 26])
    t.check('MPM planar and DC', mpm_candidates(0, 1) == [0, 1, 26])
    t.check('MPM DC and angular', mpm_candidates(1, 18) == [1, 18, 0])
    t.check('MPM planar and angular', mpm_candidates(0, 26) == [0, 26, 1])
    t.check('chroma mode 4 follows luma', chroma_pred_mode(4, 17) == 17)
    t.check('chroma mode 0 with luma planar', chroma_pred_mode(0, 0) == 34)
    t.check('chroma mode 1 is vertical', chroma_pred_mode(1, 0) == 26)
    t.check('chroma mode 2 with luma horizontal', chroma_pred_mode(2, 10) == 34)
    t.check('chroma mode 3 is DC', chroma_pred_mode(3, 26) == 1)
    t.check('scanIdx modes', [scan_idx_for(mode) for mode in (5, 6, 14, 15, 21, 22, 30, 31)]
            == [0, 2, 2, 0, 0, 1, 1, 0])


def check_bitstream_helpers(t):
    t.check('emulation prevention 000000', add_emulation_prevention(b'\x00\x00\x00') == b'\x00\x00\x03\x00\x03')
    t.check('emulation prevention 000001', add_emulation_prevention(b'\x00\x00\x01') == b'\x00\x00\x03\x01')
    t.check('emulation prevention 000004', add_emulation_prevention(b'\x00\x00\x04') == b'\x00\x00\x04')
    t.check('emulation prevention removal',
            remove_emulation_prevention(b'\x80\x00\x00\x03\x00\x00\x03') == b'\x80\x00\x00\x00\x00')
    # 5 x 3 CTBs, columns at 0, 2, 5 and rows at 0, 1, 3: the first tile holds
    # CTBs 0 and 1, the second 2 to 4, and the bottom left tile starts at 5
    params = dict(default_params(), pic_width_in_luma_samples=160, pic_height_in_luma_samples=96,
                  tiles_enabled_flag=1, tile_column_widths=[2, 3], tile_row_heights=[1, 2])
    geo = geometry_for(descriptor_from_params(params))
    t.check('tile scan', geo.rs_to_ts == [0, 1, 2, 3, 4, 5, 6, 9, 10, 11, 7, 8, 12, 13, 14], geo.rs_to_ts)
    t.check('tile ids', geo.tile_id_rs == [0, 0, 1, 1, 1, 2, 2, 3, 3, 3, 2, 2, 3, 3, 3])
    # 8-bit 8x8 minimum CBs: 64 * 8 + 2 * 16 * 8 = 768 bits per CB
    figures = bin_limit_figures(1000, 30, dict(default_params(), pic_width_in_luma_samples=64,
                                               pic_height_in_luma_samples=64))
    t.check('RawMinCuBits', figures['raw_min_cu_bits'] == 768 and figures['pic_size_in_min_cbs'] == 64)
    t.check('bin limit', figures['limit'] == 320 + 1536 and figures['within_limit'])


# ROUND TRIPS

def compare(t, name, picture):
    results = decode_picture([(segment.descriptor, segment.payload) for segment in picture.segments])
    good = True
    for index, (segment, result) in enumerate(zip(picture.segments, results)):
        record = segment.record
        label = '%s segment %d' % (name, index)
        checks = (
            ('elements', record.elements == result.elements),
            ('CTU records', record.ctus == result.ctus),
            ('totals', record.totals == result.totals),
            ('violation', record.violation == result.violation),
        )
        for what, ok in checks:
            if not ok:
                t.check('%s %s' % (label, what), False)
                good = False
        if record.violation is None:
            words = record.extra.get('cabac_zero_words', 0)
            ok = (result.totals['bits'] == record.rbsp_bits
                  and result.rbsp_bits == record.rbsp_bits + 16 * words
                  and result.contexts == record.contexts
                  and sum(ctu.bits for ctu in result.ctus) == result.totals['bits']
                  and sum(ctu.bins for ctu in result.ctus) == result.totals['bins'])
            if not ok:
                t.check('%s bit accounting' % label, False)
                good = False
    t.check(name, good)
    return results


def check_random_round_trips(t, count):
    for seed in range(count):
        params = random_params(seed)
        compare(t, 'random configuration %d' % seed, generate_picture(params, seed))


KNOB_CASES = (
    ('I slice', dict(slice_type=2)),
    ('P slice cabac_init_flag', dict(slice_type=1, cabac_init_flag=1)),
    ('B slice', dict(slice_type=0, num_ref_idx_l0_active_minus1=2, num_ref_idx_l1_active_minus1=3)),
    ('B mvd_l1_zero_flag', dict(slice_type=0, mvd_l1_zero_flag=1, density=0.7)),
    ('10 bit', dict(bit_depth_luma=10, bit_depth_chroma=10, slice_qp_y=-12, slice_sao_luma_flag=1,
                    slice_sao_chroma_flag=1)),
    ('AMP', dict(amp_enabled_flag=1, log2_ctb_size=6, density=0.6)),
    ('SAO', dict(slice_sao_luma_flag=1, slice_sao_chroma_flag=1)),
    ('PCM', dict(pcm_enabled_flag=1, pcm_bit_depth_luma=5, pcm_bit_depth_chroma=7, slice_type=2,
                 log2_min_pcm_cb_size=3, log2_max_pcm_cb_size=5)),
    ('transquant bypass', dict(transquant_bypass_enabled_flag=1, sign_data_hiding_enabled_flag=1)),
    ('transform skip', dict(transform_skip_enabled_flag=1, log2_max_tb_size=2, log2_min_cb_size=3)),
    ('sign hiding', dict(sign_data_hiding_enabled_flag=1, density=0.9)),
    ('cu_qp_delta', dict(cu_qp_delta_enabled_flag=1, diff_cu_qp_delta_depth=2, extreme_values=0.2)),
    ('extreme values', dict(extreme_values=0.3, density=0.8, slice_type=0)),
    ('one merge candidate', dict(max_num_merge_cand=1)),
    ('CTB 16', dict(log2_ctb_size=4, log2_max_tb_size=4, pic_width_in_luma_samples=200,
                    pic_height_in_luma_samples=72)),
    ('CTB 64 partial', dict(log2_ctb_size=6, log2_min_cb_size=4, log2_min_tb_size=3,
                            pic_width_in_luma_samples=208, pic_height_in_luma_samples=80)),
    ('minimum CB 64', dict(log2_ctb_size=6, log2_min_cb_size=6, log2_min_tb_size=5,
                           pic_width_in_luma_samples=192, pic_height_in_luma_samples=128)),
    ('uniform tiles', dict(tiles_enabled_flag=1, tile_columns=3, tile_rows=2,
                           pic_width_in_luma_samples=320, pic_height_in_luma_samples=160)),
    ('explicit tiles', dict(tiles_enabled_flag=1, tile_column_widths=[1, 4, 2], tile_row_heights=[3, 1],
                            pic_width_in_luma_samples=224, pic_height_in_luma_samples=128,
                            slice_sao_luma_flag=1, slice_sao_chroma_flag=1)),
    ('slices inside tiles', dict(tiles_enabled_flag=1, tile_columns=2, tile_rows=1, segments=[
        {'ctus': 3}, {'ctus': 5}, {'ctus': 8, 'dependent': True}, {'ctus': 16}],
        pic_width_in_luma_samples=256, pic_height_in_luma_samples=128, slice_sao_luma_flag=1)),
    ('slice across tiles', dict(tiles_enabled_flag=1, tile_columns=2, tile_rows=2, segments=[
        {'ctus': 8}, {'ctus': 8, 'dependent': True}, {'ctus': 16}],
        pic_width_in_luma_samples=256, pic_height_in_luma_samples=128)),
    ('dependent segments', dict(segments=[{'ctus': 5}, {'ctus': 7, 'dependent': True},
                                          {'ctus': 9, 'dependent': True}, {'ctus': 11}],
                                slice_sao_luma_flag=1, slice_sao_chroma_flag=1, density=0.7)),
    ('random layout', dict(segments='random', max_segments=8, tiles_enabled_flag=1, tile_columns=3,
                           tile_rows=2, vary_slices=True, pic_width_in_luma_samples=320,
                           pic_height_in_luma_samples=192, dependent_probability=0.7)),
    ('cabac_zero_words', dict(cabac_zero_words=3)),
    ('dense', dict(density=1.0, slice_type=0)),
)


def check_knobs(t):
    for index, (name, params) in enumerate(KNOB_CASES):
        picture = generate_picture(params, 100 + index)
        compare(t, name, picture)
        names = {element[0] for segment in picture.segments for element in segment.record.elements}
        wanted = {
            'PCM': 'pcm_sample_luma', 'transquant bypass': 'cu_transquant_bypass_flag',
            'transform skip': 'transform_skip_flag', 'cu_qp_delta': 'cu_qp_delta_abs',
            'SAO': 'sao_offset_abs', 'AMP': 'part_mode', 'B slice': 'inter_pred_idc',
            'uniform tiles': 'end_of_subset_one_bit', 'explicit tiles': 'end_of_subset_one_bit',
            'B mvd_l1_zero_flag': 'MvdL1',
        }.get(name)
        if wanted:
            t.check('%s exercises %s' % (name, wanted), wanted in names)
    picture = generate_picture(dict(pcm_enabled_flag=1, slice_type=2, log2_min_pcm_cb_size=3,
                                    log2_max_pcm_cb_size=5), 7)
    t.check('PCM flagged in CTU records', any(ctu.pcm for ctu in picture.segments[0].record.ctus))
    # alignment, then 8-bit samples of an 8x8 to 32x32 unit, then the engine's nine bits
    units = [bits for ctu in picture.segments[0].record.ctus for bits in ctu.pcm_bits]
    sizes = [12 * (1 << 2 * log2) + 9 for log2 in (3, 4, 5)]
    t.check('PCM unit bits counted', units and all(any(0 <= bits - size < 8 for size in sizes) for bits in units),
            units)
    t.check('PCM units only in PCM CTUs',
            all(bool(ctu.pcm_bits) == ctu.pcm for ctu in picture.segments[0].record.ctus))
    picture = generate_picture(KNOB_CASES[20][1], 3)
    flags = [ctu.end_of_substream for segment in picture.segments for ctu in segment.record.ctus]
    t.check('substream ends flagged', sum(flags) == 1, sum(flags))


def check_density_and_limit(t):
    for candidates, bins in ((1, 3), (4, 4)):
        params = dict(density=0.0, max_num_merge_cand=candidates, slice_type=1,
                      pic_width_in_luma_samples=256, pic_height_in_luma_samples=128)
        picture = generate_picture(params, 5)
        results = compare(t, 'all skip with %d candidates' % candidates, picture)
        t.check('skip CTUs have %d bins' % bins, {ctu.bins for ctu in results[0].ctus} == {bins})

    stress = dict(bin_stress=True, slice_type=2, pic_width_in_luma_samples=128, pic_height_in_luma_samples=64)
    picture = generate_picture(dict(stress, bin_limit='exceed'), 9)
    compare(t, 'bin stress', picture)
    t.check('bin stress exceeds the limit', not picture.bin_limit['within_limit'], picture.bin_limit)
    bins_per_byte = picture.bin_limit['bins'] / picture.bin_limit['bytes']
    t.check('bin stress packs many bins per byte', bins_per_byte > 40, bins_per_byte)

    picture = generate_picture(dict(stress, bin_limit='meet'), 9)
    compare(t, 'bin stress padded', picture)
    figures = picture.bin_limit
    params = dict(default_params(), **stress)
    one_less = bin_limit_figures(figures['bins'], figures['bytes'] - 3, params)
    t.check('padding meets the limit', figures['within_limit'] and figures['cabac_zero_words'] > 0)
    t.check('padding is minimal', not one_less['within_limit'])


VIOLATION_CASES = (
    (1, None), (2, 'subset'), (2, 'trailing'), (2, 'pcm'), (3, None), (3, 'odd'), (4, None),
    (4, 'negative'), (5, None), (5, 'negative'), (6, None), (6, 'negative'), (6, 'prefix'), (7, None), (8, None),
)


def check_violations(t):
    base = dict(pic_width_in_luma_samples=192, pic_height_in_luma_samples=128, slice_type=1, density=0.5,
                tiles_enabled_flag=1, tile_columns=2, tile_rows=2, cu_qp_delta_enabled_flag=1,
                pcm_enabled_flag=1, log2_min_pcm_cb_size=3, log2_max_pcm_cb_size=4,
                sign_data_hiding_enabled_flag=1, bit_depth_luma=10)
    for code, kind in VIOLATION_CASES:
        for seed in range(2):
            inject = {'code': code, 'ctu': 2 + 3 * seed}
            if kind:
                inject['kind'] = kind
            picture = generate_picture(dict(base, inject=inject), seed)
            segment = picture.segments[-1]
            expected = segment.record.violation
            result = decode_segment(segment.descriptor, segment.payload)
            name = 'violation %d %s seed %d' % (code, kind or '', seed)
            t.check(name + ' injected', expected is not None and expected.code == code, expected)
            t.check(name + ' detected', result.violation == expected, (expected, result.violation))
            if expected is None:
                continue
            completed = [ctu.address for ctu in result.ctus]
            t.check(name + ' stops the segment', not result.ctus or completed[-1] != expected.address
                    or code == 3, completed[-3:])
            if code != 3:
                t.check(name + ' at or after the chosen CTU', len(completed) >= inject['ctu'])
    details = {
        (4, None): 25 + 6 + 1, (5, None): 32768, (5, 'negative'): -32769,
        (6, None): 32768, (6, 'negative'): -32769, (6, 'prefix'): 0,
    }
    for (code, kind), low in details.items():
        inject = {'code': code, 'ctu': 1}
        if kind:
            inject['kind'] = kind
        picture = generate_picture(dict(base, inject=inject), 4)
        segment = picture.segments[-1]
        result = decode_segment(segment.descriptor, segment.payload)
        if code == 4:
            ok = result.violation.detail >= low
        else:
            ok = result.violation.detail == low
        t.check('violation %d %s detail' % (code, kind or ''), ok, result.violation)


def check_api(t):
    params = dict(segments=[{'ctus': 6}, {'ctus': 10, 'dependent': True}])
    picture = generate_picture(params, 11)
    first, second = picture.segments
    try:
        decode_segment(second.descriptor, second.payload)
        raised = False
    except ValueError:
        raised = True
    t.check('dependent segment needs state', raised)
    result = decode_segment(first.descriptor, first.payload)
    chained = decode_segment(second.descriptor, second.payload, result.contexts, result.neighbours)
    t.check('chained dependent segment', chained.elements == second.record.elements and chained.violation is None)
    fresh = [(pair[0], pair[1]) for pair in decode_segment(first.descriptor, first.payload).contexts]
    t.check('contexts are pairs', len(fresh) == 154 and all(0 <= p < 64 and m in (0, 1) for p, m in fresh))
    wrong = decode_segment(second.descriptor, second.payload,
                           [init_context(value, second.descriptor['slice_qp_y'])
                            for value in context_init_values()[init_type(1, 0)]],
                           result.neighbours)
    t.check('fresh contexts do not fit a dependent segment', wrong.elements != second.record.elements)
    plain = generate_picture(dict(pic_width_in_luma_samples=256, pic_height_in_luma_samples=128), 12).segments[0]
    misread = decode_segment(dict(plain.descriptor, entropy_coding_sync_enabled_flag=1), plain.payload)
    t.check('a picture without wavefronts does not decode as one',
            misread.violation is not None or misread.elements != plain.record.elements)
    result = decode_segment(first.descriptor, first.payload, trace_bins=True)
    t.check('bin trace length', len(result.bin_trace) == result.totals['bins'])
    t.check('bin trace kinds', {ctx for ctx, _ in result.bin_trace} & {BYPASS, TERMINATE} == {BYPASS, TERMINATE})


# WAVEFRONTS
# The context state at each row start is worked out again from the bin trace alone, with
# the storage and synchronization rule of clause 9.3.1, and compared with the walker's.

def _replay_rows(t, name, segment, result):
    d = segment.descriptor
    geo = geometry_for(d)
    start = [pack_state(*init_context(value, d['slice_qp_y']))
             for value in context_init_values()[init_type(d['slice_type'], d['cabac_init_flag'])]]
    states = list(start)
    stored = {}
    position = 0
    loaded = {rs: states for rs, kind, states in result.extra['wpp_log'] if kind == 'sync'}
    good = True
    for ctu in result.ctus:
        x = ctu.address % geo.width_ctbs
        y = ctu.address // geo.width_ctbs
        if x == 0 and ctu.address != d['slice_segment_address']:
            if geo.width_ctbs >= 2 and y - 1 in stored:
                states = list(stored[y - 1])
                good = good and tuple(states) == loaded.get(ctu.address)
            else:
                states = list(start)
                good = good and ctu.address not in loaded
        for ctx, bin_value in result.bin_trace[position:position + ctu.bins]:
            if ctx >= 0:
                state = states[ctx]
                p_state, mps = state >> 1, state & 1
                if bin_value == mps:
                    states[ctx] = TRANS_IDX_MPS[p_state] << 1 | mps
                else:
                    states[ctx] = TRANS_IDX_LPS[p_state] << 1 | (1 - mps if p_state == 0 else mps)
        position += ctu.bins
        if x == 1:
            stored[y] = tuple(states)
    rows = sum(1 for ctu in result.ctus if ctu.address % geo.width_ctbs == 0 and ctu.address)
    synced = sum(1 for ctu in result.ctus if ctu.address in loaded)
    good = good and [unpack_state(state) for state in states] == result.contexts
    t.check('%s contexts at row starts' % name, good and (geo.width_ctbs < 2 or synced == rows),
            '%d of %d rows synchronized' % (synced, rows))


def _entry_points_round_trip(t, name, segment):
    offsets = segment.record.extra['entry_point_offset_minus1']
    bits = entry_point_bits(offsets)
    data = int(bits + '1' + '0' * (-(len(bits) + 1) % 8), 2).to_bytes((len(bits) + 8) // 8, 'big')
    d = segment.descriptor
    geo = geometry_for(d)
    sps = SimpleNamespace(PicSizeInCtbsY=geo.size_ctbs, PicHeightInCtbsY=geo.height_ctbs,
                          PicWidthInCtbsY=geo.width_ctbs)
    pps = SimpleNamespace(tiles_enabled_flag=d['tiles_enabled_flag'],
                          entropy_coding_sync_enabled_flag=d['entropy_coding_sync_enabled_flag'],
                          column_widths=[b - a for a, b in zip(geo.col_bd, geo.col_bd[1:])],
                          row_heights=[b - a for a, b in zip(geo.row_bd, geo.row_bd[1:])],
                          column_starts=geo.col_bd[:-1], row_starts=geo.row_bd[:-1],
                          ctb_addr_rs_to_ts=geo.rs_to_ts, tile_of_rs=geo.tile_id_rs)
    header = SimpleNamespace(slice_segment_address=d['slice_segment_address'])
    reader = BitReader(data)
    parse_entry_points(reader, sps, pps, header)
    sizes = substream_sizes(segment.payload, segment.record)
    ranges = make_substreams(header, sps, pps, len(segment.payload))
    starts = [ctu.address for index, ctu in enumerate(segment.record.ctus)
              if index == 0 or segment.record.ctus[index - 1].end_of_substream]
    tiles = [geo.tile_id_rs[address] for address in starts]
    t.check('%s entry points' % name,
            header.entry_point_offset_minus1 == offsets and reader.position == len(bits)
            and [end - begin for begin, end, _ in ranges] == sizes
            and [tile_geometry(pps, tile) for tile in tiles] == [geometry for _, _, geometry in ranges],
            '%r %r' % (offsets, header.entry_point_offset_minus1))


def check_wavefronts(t):
    plans = [
        ('wavefront CTB 32', dict(pic_width_in_luma_samples=256, pic_height_in_luma_samples=128,
                                  log2_ctb_size=5, density=0.5), 1),
        ('wavefront CTB 64 I', dict(pic_width_in_luma_samples=384, pic_height_in_luma_samples=192,
                                    log2_ctb_size=6, slice_type=2, density=0.5,
                                    pcm_enabled_flag=1, log2_min_pcm_cb_size=3), 2),
        ('wavefront CTB 16 B', dict(pic_width_in_luma_samples=96, pic_height_in_luma_samples=64,
                                    log2_ctb_size=4, log2_max_tb_size=4, slice_type=0, density=0.6,
                                    slice_sao_luma_flag=1, slice_sao_chroma_flag=1), 3),
        ('wavefront one CTB wide', dict(pic_width_in_luma_samples=64, pic_height_in_luma_samples=192,
                                        log2_ctb_size=6, density=0.5), 4),
        ('wavefront 720 all skip', dict(pic_width_in_luma_samples=720, pic_height_in_luma_samples=256,
                                        log2_ctb_size=6, density=0.0), 5),
        ('wavefront dependent segments', dict(pic_width_in_luma_samples=256, pic_height_in_luma_samples=128,
                                              log2_ctb_size=5, density=0.4,
                                              segments=[{'ctus': 9}, {'ctus': 7, 'dependent': True},
                                                        {'ctus': 8, 'dependent': True}, {'ctus': 1},
                                                        {'ctus': 7, 'dependent': True}]), 6),
    ]
    for seed in range(40):
        params = random_params(5000 + seed, entropy_coding_sync_enabled_flag=1, segments=None)
        plans.append(('random wavefront configuration %d' % seed, params, seed))
    for name, params, seed in plans:
        params = dict(params, entropy_coding_sync_enabled_flag=1, trace_bins=True)
        picture = generate_picture(params, seed)
        compare(t, name, picture)
        if not params.get('tiles_enabled_flag'):
            first = picture.segments[0]
            traced = decode_segment(first.descriptor, first.payload, trace_bins=True)
            _replay_rows(t, name, first, traced)
        for index, segment in enumerate(picture.segments):
            _entry_points_round_trip(t, '%s segment %d' % (name, index), segment)
            ends = [ctu.address for ctu in segment.record.ctus if ctu.end_of_substream]
            geo = geometry_for(segment.descriptor)
            t.check('%s segment %d substreams end at row ends' % (name, index),
                    all((address + 1) % geo.width_ctbs in geo.col_bd for address in ends))
    layout = [{'ctus': 2}, {'ctus': 3}]
    try:
        generate_picture(dict(pic_width_in_luma_samples=192, pic_height_in_luma_samples=128,
                              log2_ctb_size=6, entropy_coding_sync_enabled_flag=1, segments=layout), 1)
        raised = False
    except ValueError:
        raised = True
    t.check('wavefront segment leaving its row refused', raised)


def _lane_run(revision, packets):
    from . import leveret_model as lm
    beats = [beat for item in [lm.null_packet(), *lm.table_load_packets(pack_init_table()),
                               lm.lane_enable_packet(1), *packets] for beat in item]
    return lm.run_section(beats, revision=revision)


def check_lane_entry_points(t):
    from . import cases
    from . import leveret_model as lm
    coded = cases.picture(dict(cases.WPP32, slice_type=1), 7)
    arguments = cases.entry_point_arguments(coded[0])
    packets = cases.wavefront_packets(coded, 0)
    ctu_words = [lm.ctu_record(ctu.bins, ctu.bits, ctu.end_of_segment, ctu.end_of_substream, ctu.pcm)[0]
                 for ctu in coded[0].record.ctus]

    def outcome(result):
        words = [word for word, _ in result.records[0]]
        summary = result.segments[0][0][1]
        violations = [(word >> 4 & 0xF, word >> 8 & 0x3FFFF, lm.signed(word >> 26, 34))
                      for word in words if word >> 60 == lm.TAG_VIOLATION]
        return words, summary, violations

    words, summary, violations = outcome(_lane_run(lm.REVISION, packets))
    t.check('base lane: wavefront unsupported', summary.status == lm.UNSUPPORTED and not violations)
    words, summary, violations = outcome(_lane_run(lm.REVISION_WAVEFRONT, packets))
    t.check('wavefront lane decodes', summary.status == lm.COMPLETE and words[:len(ctu_words)] == ctu_words
            and not violations)
    row = 256 // 32
    for number in range(len(arguments)):
        short = arguments[:number] + [value + 1 for value in arguments[number:]]
        words, summary, violations = outcome(_lane_run(lm.REVISION_WAVEFRONT,
                                                       cases.with_arguments(packets, short)))
        t.check('substream %d one byte short' % number,
                violations == [(lm.SUBSTREAM_LENGTH, (number + 1) * row, -1)]
                and words[:(number + 1) * row] == ctu_words[:(number + 1) * row]
                and summary.ctus == (number + 1) * row and summary.status == lm.VIOLATION, violations)
        substreams = list(coded[0].substreams)
        substreams[number] = (substreams[number][0], substreams[number][1] + b'\x00')
        grown = cases.dataclasses.replace(coded[0], substreams=substreams)
        words, summary, violations = outcome(_lane_run(lm.REVISION_WAVEFRONT,
                                                       cases.with_arguments(grown.packets(0), arguments)))
        t.check('substream %d one byte over' % number,
                violations == [(lm.SUBSTREAM_LENGTH, (number + 1) * row, 1)]
                and summary.ctus == (number + 1) * row, violations)

    # tile substreams carry their entry points in the base revision too, so its cases
    # give the same records in the wavefront revision
    tiled = cases.picture(dict(cases.SMALL, slice_type=0, segments=cases.CLEAN_LAYOUT), 8)
    packets = cases.packets_of(tiled, 0)
    base = _lane_run(lm.REVISION, packets).records
    t.check('tiles in both revisions', base == _lane_run(lm.REVISION_WAVEFRONT, packets).records)


def check_speed(t):
    params = dict(pic_width_in_luma_samples=1920, pic_height_in_luma_samples=1080, log2_ctb_size=6,
                  slice_type=1, density=0.5, max_transform_hierarchy_depth_inter=2,
                  slice_sao_luma_flag=1, slice_sao_chroma_flag=1, sign_data_hiding_enabled_flag=1)
    start = time.time()
    picture = generate_picture(params, 1)
    results = decode_picture([(segment.descriptor, segment.payload) for segment in picture.segments],
                             trace_elements=False)
    elapsed = time.time() - start
    t.check('1080p P picture round trip', results[0].violation is None
            and results[0].ctus == picture.segments[0].record.ctus)
    t.check('1080p P picture under 30 s', elapsed < 30, elapsed)


def main():
    t = Tally()
    start = time.time()
    groups = (
        check_init_values, check_range_table, check_transition_tables, check_packed_table, check_engine,
        check_binarization, check_context_selection, check_residual_by_hand, check_availability, check_scans_and_modes,
        check_bitstream_helpers,
        lambda tally: check_random_round_trips(tally, 300), check_knobs, check_density_and_limit,
        check_violations, check_api, check_wavefronts, check_lane_entry_points, check_speed,
    )
    for group in groups:
        try:
            group(t)
        except Exception as exc:
            t.check(getattr(group, '__name__', 'group'), False, repr(exc))
    print('%.1f s' % (time.time() - start))
    print('%d passed, %d failed' % (t.passed, t.failed))
    return 1 if t.failed else 0


if __name__ == '__main__':
    sys.exit(main())
