from dataclasses import dataclass, field

from .cabac import SyntaxViolation, pack_state, unpack_state
from .tables import (
    CTX_CBF_CHROMA, CTX_CBF_LUMA, CTX_CODED_SUB_BLOCK, CTX_CU_QP_DELTA, CTX_CU_SKIP,
    CTX_GREATER1, CTX_GREATER2, CTX_INTER_PRED_IDC, CTX_INTRA_CHROMA, CTX_LAST_X_PREFIX,
    CTX_LAST_Y_PREFIX, CTX_MERGE_FLAG, CTX_MERGE_IDX, CTX_MVD_GREATER0, CTX_MVD_GREATER1,
    CTX_MVP_FLAG, CTX_PART_MODE, CTX_PRED_MODE, CTX_PREV_INTRA_LUMA, CTX_REF_IDX,
    CTX_RQT_ROOT_CBF, CTX_SAO_MERGE, CTX_SAO_TYPE, CTX_SIG_COEFF, CTX_SPLIT_CU,
    CTX_SPLIT_TRANSFORM, CTX_TRANSFORM_SKIP, CTX_TRANSQUANT_BYPASS, NUM_CONTEXTS,
    context_init_values, init_context, init_type,
)

SLICE_B = 0
SLICE_P = 1
SLICE_I = 2

PART_2Nx2N = 0
PART_2NxN = 1
PART_Nx2N = 2
PART_NxN = 3
PART_2NxnU = 4
PART_2NxnD = 5
PART_nLx2N = 6
PART_nRx2N = 7

PRED_L0 = 0
PRED_L1 = 1
PRED_BI = 2

INTRA_PLANAR = 0
INTRA_DC = 1
INTRA_ANGULAR26 = 26

ALIGN_SUBSET = 0
ALIGN_TRAILING = 1
ALIGN_PCM = 2

COEFF_MIN = -32768
COEFF_MAX = 32767
MVD_MIN = -(1 << 15)
MVD_MAX = (1 << 15) - 1
REMAINING_PREFIX_LIMIT = 32

DESCRIPTOR_FIELDS = (
    'pic_width_in_luma_samples', 'pic_height_in_luma_samples',
    'log2_ctb_size', 'log2_min_cb_size', 'log2_min_tb_size', 'log2_max_tb_size',
    'max_transform_hierarchy_depth_inter', 'max_transform_hierarchy_depth_intra',
    'bit_depth_luma', 'bit_depth_chroma',
    'amp_enabled_flag', 'slice_sao_luma_flag', 'slice_sao_chroma_flag',
    'pcm_enabled_flag', 'pcm_bit_depth_luma', 'pcm_bit_depth_chroma',
    'log2_min_pcm_cb_size', 'log2_max_pcm_cb_size',
    'transquant_bypass_enabled_flag', 'transform_skip_enabled_flag',
    'sign_data_hiding_enabled_flag', 'cu_qp_delta_enabled_flag', 'diff_cu_qp_delta_depth',
    'slice_type', 'cabac_init_flag', 'slice_qp_y',
    'num_ref_idx_l0_active_minus1', 'num_ref_idx_l1_active_minus1',
    'mvd_l1_zero_flag', 'max_num_merge_cand',
    'slice_segment_address', 'slice_addr_rs', 'dependent_slice_segment_flag',
    'first_slice_segment_in_pic_flag',
    'tiles_enabled_flag', 'tile_column_boundaries', 'tile_row_boundaries',
    'entropy_coding_sync_enabled_flag',
)


# SCAN ORDERS

def _diagonal_scan(size):
    order = []
    x = 0
    y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


def _horizontal_scan(size):
    return [(x, y) for y in range(size) for x in range(size)]


def _vertical_scan(size):
    return [(x, y) for x in range(size) for y in range(size)]


# SCAN_ORDER[log2 block size][scanIdx] lists (x, y) by scan position
SCAN_ORDER = [[_diagonal_scan(1 << k), _horizontal_scan(1 << k), _vertical_scan(1 << k)]
              for k in range(4)]
SCAN_POSITION = [[{xy: index for index, xy in enumerate(order)} for order in sizes]
                 for sizes in SCAN_ORDER]

CTX_IDX_MAP = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8)


def _last_prefix_table():
    prefix = []
    for value in range(32):
        if value < 4:
            prefix.append((value, 0))
            continue
        for candidate in range(4, 10):
            base = (1 << ((candidate >> 1) - 1)) * (2 + (candidate & 1))
            width = 1 << ((candidate >> 1) - 1)
            if base <= value < base + width:
                prefix.append((candidate, value - base))
                break
    return prefix


LAST_PREFIX = _last_prefix_table()


def sig_ctx_inc(log2_size, cidx, scan_idx, prev_csbf, xs, ys, xp, yp):
    if log2_size == 2:
        sig = CTX_IDX_MAP[(yp << 2) + xp]
    elif xs == 0 and ys == 0 and xp == 0 and yp == 0:
        sig = 0
    else:
        if prev_csbf == 0:
            sig = 2 if xp + yp == 0 else (1 if xp + yp < 3 else 0)
        elif prev_csbf == 1:
            sig = 2 if yp == 0 else (1 if yp == 1 else 0)
        elif prev_csbf == 2:
            sig = 2 if xp == 0 else (1 if xp == 1 else 0)
        else:
            sig = 2
        if cidx == 0:
            if xs + ys > 0:
                sig += 3
            if log2_size == 3:
                sig += 9 if scan_idx == 0 else 15
            else:
                sig += 21
        else:
            sig += 9 if log2_size == 3 else 12
    return sig if cidx == 0 else 27 + sig


_SIG_TABLES = {}


def _sig_table(log2_size, chroma, scan_idx, prev_csbf, first_sub_block):
    key = (log2_size, chroma, scan_idx, prev_csbf, first_sub_block)
    table = _SIG_TABLES.get(key)
    if table is None:
        cidx = 1 if chroma else 0
        xs = 0 if first_sub_block else 1
        # the last position of a 4x4 block is never coded, as it can only be the last coefficient
        table = [None if (log2_size == 2 and xp == 3 and yp == 3)
                 else CTX_SIG_COEFF + sig_ctx_inc(log2_size, cidx, scan_idx, prev_csbf, xs, 0, xp, yp)
                 for xp, yp in SCAN_ORDER[2][scan_idx]]
        _SIG_TABLES[key] = table
    return table


def last_prefix_ctx_inc(log2_size, cidx, bin_index):
    if cidx == 0:
        offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2)
        shift = (log2_size + 1) >> 2
    else:
        offset = 15
        shift = log2_size - 2
    return (bin_index >> shift) + offset


def mpm_candidates(cand_a, cand_b):
    if cand_a == cand_b:
        if cand_a < 2:
            return [INTRA_PLANAR, INTRA_DC, INTRA_ANGULAR26]
        return [cand_a, 2 + ((cand_a + 29) % 32), 2 + ((cand_a - 2 + 1) % 32)]
    if cand_a != INTRA_PLANAR and cand_b != INTRA_PLANAR:
        third = INTRA_PLANAR
    elif cand_a != INTRA_DC and cand_b != INTRA_DC:
        third = INTRA_DC
    else:
        third = INTRA_ANGULAR26
    return [cand_a, cand_b, third]


def chroma_pred_mode(intra_chroma_pred_mode, luma_mode):
    if intra_chroma_pred_mode == 4:
        return luma_mode
    target = (INTRA_PLANAR, INTRA_ANGULAR26, 10, INTRA_DC)[intra_chroma_pred_mode]
    return 34 if luma_mode == target else target


def scan_idx_for(mode):
    if 6 <= mode <= 14:
        return 2
    if 22 <= mode <= 30:
        return 1
    return 0


# DESCRIPTOR AND PICTURE GEOMETRY

def uniform_tile_boundaries(count, size_in_ctbs):
    return [(index * size_in_ctbs) // count for index in range(count + 1)]


def validate_descriptor(d):
    missing = [name for name in DESCRIPTOR_FIELDS if name not in d]
    if missing:
        raise ValueError('descriptor lacks ' + ', '.join(missing))
    ctb = d['log2_ctb_size']
    min_cb = d['log2_min_cb_size']
    min_tb = d['log2_min_tb_size']
    max_tb = d['log2_max_tb_size']
    checks = (
        (4 <= ctb <= 6, 'log2_ctb_size'),
        (3 <= min_cb <= ctb, 'log2_min_cb_size'),
        (2 <= min_tb < min_cb, 'log2_min_tb_size'),
        (min_tb <= max_tb <= min(ctb, 5), 'log2_max_tb_size'),
        (0 <= d['max_transform_hierarchy_depth_inter'] <= ctb - min_tb,
         'max_transform_hierarchy_depth_inter'),
        (0 <= d['max_transform_hierarchy_depth_intra'] <= ctb - min_tb,
         'max_transform_hierarchy_depth_intra'),
        (8 <= d['bit_depth_luma'] <= 10, 'bit_depth_luma'),
        (8 <= d['bit_depth_chroma'] <= 10, 'bit_depth_chroma'),
        (d['pic_width_in_luma_samples'] > 0
         and d['pic_width_in_luma_samples'] % (1 << min_cb) == 0, 'pic_width_in_luma_samples'),
        (d['pic_height_in_luma_samples'] > 0
         and d['pic_height_in_luma_samples'] % (1 << min_cb) == 0, 'pic_height_in_luma_samples'),
        (d['slice_type'] in (SLICE_B, SLICE_P, SLICE_I), 'slice_type'),
        (-6 * (d['bit_depth_luma'] - 8) <= d['slice_qp_y'] <= 51, 'slice_qp_y'),
        (1 <= d['max_num_merge_cand'] <= 5, 'max_num_merge_cand'),
        (0 <= d['num_ref_idx_l0_active_minus1'] <= 14, 'num_ref_idx_l0_active_minus1'),
        (0 <= d['num_ref_idx_l1_active_minus1'] <= 14, 'num_ref_idx_l1_active_minus1'),
        (0 <= d['diff_cu_qp_delta_depth'] <= ctb - min_cb, 'diff_cu_qp_delta_depth'),
    )
    for ok, name in checks:
        if not ok:
            raise ValueError('descriptor field out of range: ' + name)
    if d['pcm_enabled_flag']:
        pcm_checks = (
            (1 <= d['pcm_bit_depth_luma'] <= d['bit_depth_luma'], 'pcm_bit_depth_luma'),
            (1 <= d['pcm_bit_depth_chroma'] <= d['bit_depth_chroma'], 'pcm_bit_depth_chroma'),
            (min(min_cb, 5) <= d['log2_min_pcm_cb_size'] <= min(ctb, 5), 'log2_min_pcm_cb_size'),
            (d['log2_min_pcm_cb_size'] <= d['log2_max_pcm_cb_size'] <= min(ctb, 5),
             'log2_max_pcm_cb_size'),
        )
        for ok, name in pcm_checks:
            if not ok:
                raise ValueError('descriptor field out of range: ' + name)


class Geometry:
    def __init__(self, d):
        self.width = d['pic_width_in_luma_samples']
        self.height = d['pic_height_in_luma_samples']
        self.ctb_log2 = d['log2_ctb_size']
        ctb = 1 << self.ctb_log2
        self.width_ctbs = (self.width + ctb - 1) >> self.ctb_log2
        self.height_ctbs = (self.height + ctb - 1) >> self.ctb_log2
        self.size_ctbs = self.width_ctbs * self.height_ctbs
        if d['tiles_enabled_flag']:
            col_bd = list(d['tile_column_boundaries'])
            row_bd = list(d['tile_row_boundaries'])
        else:
            col_bd = [0, self.width_ctbs]
            row_bd = [0, self.height_ctbs]
        for bounds, total in ((col_bd, self.width_ctbs), (row_bd, self.height_ctbs)):
            if bounds[0] != 0 or bounds[-1] != total or any(
                    bounds[index] >= bounds[index + 1] for index in range(len(bounds) - 1)):
                raise ValueError('tile boundaries do not partition the picture')
        self.col_bd = col_bd
        self.row_bd = row_bd
        columns = len(col_bd) - 1
        self.rs_to_ts = [0] * self.size_ctbs
        self.tile_id_rs = [0] * self.size_ctbs
        for rs in range(self.size_ctbs):
            tb_x = rs % self.width_ctbs
            tb_y = rs // self.width_ctbs
            tile_x = max(index for index in range(columns) if tb_x >= col_bd[index])
            tile_y = max(index for index in range(len(row_bd) - 1) if tb_y >= row_bd[index])
            ts = 0
            for index in range(tile_x):
                ts += (row_bd[tile_y + 1] - row_bd[tile_y]) * (col_bd[index + 1] - col_bd[index])
            for index in range(tile_y):
                ts += self.width_ctbs * (row_bd[index + 1] - row_bd[index])
            ts += (tb_y - row_bd[tile_y]) * (col_bd[tile_x + 1] - col_bd[tile_x]) + tb_x - col_bd[tile_x]
            self.rs_to_ts[rs] = ts
            self.tile_id_rs[rs] = tile_y * columns + tile_x
        self.ts_to_rs = [0] * self.size_ctbs
        for rs, ts in enumerate(self.rs_to_ts):
            self.ts_to_rs[ts] = rs

    def tile_start(self, ts):
        if ts == 0:
            return True
        return self.tile_id_rs[self.ts_to_rs[ts]] != self.tile_id_rs[self.ts_to_rs[ts - 1]]


_GEOMETRY_CACHE = {}


def geometry_for(d):
    key = (d['pic_width_in_luma_samples'], d['pic_height_in_luma_samples'], d['log2_ctb_size'],
           bool(d['tiles_enabled_flag']),
           tuple(d['tile_column_boundaries']) if d['tiles_enabled_flag'] else (),
           tuple(d['tile_row_boundaries']) if d['tiles_enabled_flag'] else ())
    geo = _GEOMETRY_CACHE.get(key)
    if geo is None:
        if len(_GEOMETRY_CACHE) > 64:
            _GEOMETRY_CACHE.clear()
        geo = Geometry(d)
        _GEOMETRY_CACHE[key] = geo
    return geo


# NEIGHBOUR STATE
# Kept per 4x4 luma block for the whole picture, together with the slice of
# every CTB, so that a dependent slice segment can continue where the
# previous segment of its slice stopped.

class PictureState:
    def __init__(self, width, height, size_ctbs):
        self.width = width
        self.height = height
        self.stride = width >> 2
        blocks = self.stride * (height >> 2)
        self.ct_depth = bytearray(blocks)
        self.skip = bytearray(blocks)
        self.intra_mode = bytearray([INTRA_DC]) * blocks
        self.ctb_slice = [-1] * size_ctbs

    def copy(self):
        other = PictureState.__new__(PictureState)
        other.width = self.width
        other.height = self.height
        other.stride = self.stride
        other.ct_depth = bytearray(self.ct_depth)
        other.skip = bytearray(self.skip)
        other.intra_mode = bytearray(self.intra_mode)
        other.ctb_slice = list(self.ctb_slice)
        return other


# RESULTS

@dataclass
class CtuRecord:
    address: int
    bins: int
    bits: int
    regular: int
    bypass: int
    terminate: int
    end_of_segment: bool = False
    end_of_substream: bool = False
    pcm: bool = False
    pcm_bits: tuple = ()              # alignment, sample and re-initialization bits of each PCM unit


@dataclass
class Violation:
    code: int
    address: int
    detail: int


@dataclass
class SegmentResult:
    ctus: list
    totals: dict
    violation: object
    contexts: list
    neighbours: object
    elements: list = None
    bin_trace: list = None
    rbsp_bits: int = 0
    extra: dict = field(default_factory=dict)
    wpp_contexts: list = None         # TableStateIdxWpp and TableMpsValWpp, or None if never stored


_CONTEXT_CACHE = {}


def initial_states(kind, slice_qp):
    key = (kind, slice_qp)
    states = _CONTEXT_CACHE.get(key)
    if states is None:
        states = [pack_state(*init_context(value, slice_qp))
                  for value in context_init_values()[kind]]
        _CONTEXT_CACHE[key] = states
    return states


def _no_choice(*args):
    return None


# SYNTAX WALKER
# One walker serves both directions. Decoding passes no chooser and the
# coder returns the bins it reads; encoding asks the chooser for every
# element value and the coder writes the bins that the walker derives.

class SliceWalker:
    def __init__(self, descriptor, coder, chooser=None, contexts_in=None, neighbours=None,
                 trace_elements=True, wpp_in=None):
        validate_descriptor(descriptor)
        d = descriptor
        self.d = d
        self.geo = geometry_for(d)
        geo = self.geo
        self.coder = coder
        self.chooser = chooser
        self.encoding = chooser is not None
        self.pick = chooser.pick if chooser is not None else _no_choice
        self.elements = [] if trace_elements else None
        self.contexts_in = contexts_in
        if neighbours is None:
            neighbours = PictureState(geo.width, geo.height, geo.size_ctbs)
        elif neighbours.width != geo.width or neighbours.height != geo.height:
            raise ValueError('neighbour state belongs to another picture size')
        self.ps = neighbours
        self.ctus = []
        self.violation = None

        self.width = geo.width
        self.height = geo.height
        self.ctb_log2 = d['log2_ctb_size']
        self.min_cb_log2 = d['log2_min_cb_size']
        self.min_tb_log2 = d['log2_min_tb_size']
        self.max_tb_log2 = d['log2_max_tb_size']
        self.depth_inter = d['max_transform_hierarchy_depth_inter']
        self.depth_intra = d['max_transform_hierarchy_depth_intra']
        self.bit_depth_luma = d['bit_depth_luma']
        self.bit_depth_chroma = d['bit_depth_chroma']
        self.amp = d['amp_enabled_flag']
        self.sao_luma = d['slice_sao_luma_flag']
        self.sao_chroma = d['slice_sao_chroma_flag']
        self.pcm_enabled = d['pcm_enabled_flag']
        self.pcm_depth_luma = d['pcm_bit_depth_luma']
        self.pcm_depth_chroma = d['pcm_bit_depth_chroma']
        self.pcm_min = d['log2_min_pcm_cb_size']
        self.pcm_max = d['log2_max_pcm_cb_size']
        self.bypass_enabled = d['transquant_bypass_enabled_flag']
        self.transform_skip_enabled = d['transform_skip_enabled_flag']
        self.sign_hiding = d['sign_data_hiding_enabled_flag']
        self.qp_delta_enabled = d['cu_qp_delta_enabled_flag']
        self.log2_min_qp_delta = self.ctb_log2 - d['diff_cu_qp_delta_depth']
        qp_bd_offset = 6 * (self.bit_depth_luma - 8)
        self.qp_delta_min = -(26 + qp_bd_offset // 2)
        self.qp_delta_max = 25 + qp_bd_offset // 2
        self.slice_type = d['slice_type']
        self.init_type = init_type(d['slice_type'], d['cabac_init_flag'])
        self.slice_qp = d['slice_qp_y']
        self.num_ref = (d['num_ref_idx_l0_active_minus1'], d['num_ref_idx_l1_active_minus1'])
        self.mvd_l1_zero = d['mvd_l1_zero_flag']
        self.max_merge = d['max_num_merge_cand']
        self.slice_addr_rs = d['slice_addr_rs']
        self.tiles_enabled = d['tiles_enabled_flag']
        self.sync_enabled = d['entropy_coding_sync_enabled_flag']
        self.wpp_states = ([pack_state(p_state, mps) for p_state, mps in wpp_in]
                           if wpp_in is not None else None)
        self.wpp_log = []

        self.tile = 0
        self.ctb_rs = 0
        self.ctb_ts = 0
        self.is_cu_qp_delta_coded = 0
        self.cu_qp_delta_val = 0
        self.ctu_pcm = False
        self.ctu_pcm_bits = []
        self.cu_bypass = 0
        self.cu_intra = False
        self.cu_chroma_mode = INTRA_DC

    # ELEMENT HELPERS

    def _element(self, name, value, bins):
        if self.elements is not None:
            self.elements.append((name, value, bins))

    def _bins(self):
        coder = self.coder
        return coder.regular + coder.bypassed + coder.terminated

    def flag(self, name, ctx, value):
        bin_value = self.coder.decision(ctx, value)
        if self.elements is not None:
            self.elements.append((name, bin_value, 1))
        return bin_value

    def truncated_unary(self, value, cmax, contexts):
        # contexts[i] is the context of bin i, or None for a bypass bin
        coder = self.coder
        count = 0
        while count < cmax:
            wanted = None if value is None else (1 if count < value else 0)
            ctx = contexts[count] if count < len(contexts) else None
            if ctx is None:
                bit = coder.bypass(wanted)
            else:
                bit = coder.decision(ctx, wanted)
            if not bit:
                break
            count += 1
        return count

    def exp_golomb(self, k, value):
        coder = self.coder
        encoding = self.encoding
        base = 0
        while True:
            bit = coder.bypass((1 if value - base >= (1 << k) else 0) if encoding else None)
            if not bit:
                break
            base += 1 << k
            k += 1
        rest = coder.bypass_bits(k, (value - base) if encoding else None)
        return base + rest

    def _alignment(self, kind):
        coder = self.coder
        while not coder.byte_aligned():
            bit = coder.raw_bits(1, self.pick('alignment_bit', kind))
            if bit:
                raise SyntaxViolation(2, kind)

    def _check_trailing_data(self):
        rest = self.coder.rbsp_bytes_from(self.coder.position >> 3)
        for index, value in enumerate(rest):
            if value:
                raise SyntaxViolation(3, index)
        if len(rest) & 1:
            raise SyntaxViolation(3, len(rest) - 1)

    # NEIGHBOURS

    def available(self, xn, yn):
        if xn < 0 or yn < 0 or xn >= self.width or yn >= self.height:
            return False
        log2 = self.ctb_log2
        ctb = (yn >> log2) * self.geo.width_ctbs + (xn >> log2)
        return self.ps.ctb_slice[ctb] == self.slice_addr_rs and self.geo.tile_id_rs[ctb] == self.tile

    def _fill(self, array, x0, y0, width, height, value):
        stride = self.ps.stride
        count = width >> 2
        row_value = bytes([value]) * count
        column = x0 >> 2
        for row in range(y0 >> 2, (y0 + height) >> 2):
            start = row * stride + column
            array[start:start + count] = row_value

    def _block(self, x, y):
        return (y >> 2) * self.ps.stride + (x >> 2)

    # CONTEXT STATE

    def _init_contexts(self):
        self.coder.states = list(initial_states(self.init_type, self.slice_qp))

    def _load_contexts(self, contexts):
        if contexts is None:
            raise ValueError('a dependent slice segment needs the contexts of the previous segment')
        if len(contexts) != NUM_CONTEXTS:
            raise ValueError('context state must hold %d entries' % NUM_CONTEXTS)
        self.coder.states = [pack_state(p_state, mps) for p_state, mps in contexts]

    def contexts(self):
        return [unpack_state(state) for state in self.coder.states]

    # WAVEFRONT SYNCHRONIZATION
    # Clause 9.3.1: the contexts are stored after the CTU in the second column of a
    # row of its tile, and a row start in the tile takes them over when the CTB above
    # and to the right is available, else it is initialized.

    def _tile_column(self, rs):
        geo = self.geo
        x = rs % geo.width_ctbs
        return max(column for column in geo.col_bd[:-1] if column <= x)

    def row_start(self, rs):
        return self.sync_enabled and rs % self.geo.width_ctbs == self._tile_column(rs)

    def _sync_row(self, rs):
        geo = self.geo
        x0 = (rs % geo.width_ctbs) << self.ctb_log2
        y0 = (rs // geo.width_ctbs) << self.ctb_log2
        ctb = 1 << self.ctb_log2
        if self.available(x0 + ctb, y0 - ctb):
            if self.wpp_states is None:
                raise ValueError('the CTB above and to the right is available but no contexts were stored')
            self.coder.states = list(self.wpp_states)
            self.wpp_log.append((rs, 'sync', tuple(self.wpp_states)))
        else:
            self._init_contexts()
            self.wpp_log.append((rs, 'init', None))

    def _store_row(self, rs):
        if self.sync_enabled and rs % self.geo.width_ctbs == self._tile_column(rs) + 1:
            self.wpp_states = list(self.coder.states)
            self.wpp_log.append((rs, 'store', tuple(self.wpp_states)))

    # SLICE SEGMENT DATA

    def run(self):
        d = self.d
        geo = self.geo
        coder = self.coder
        chooser = self.chooser
        ts = geo.rs_to_ts[d['slice_segment_address']]
        rs = geo.ts_to_rs[ts]
        index = 0
        self._mark = (coder.position, coder.regular, coder.bypassed, coder.terminated)
        try:
            while True:
                rs = geo.ts_to_rs[ts]
                self.ctb_rs = rs
                self.ctb_ts = ts
                self.tile = geo.tile_id_rs[rs]
                tile_start = geo.tile_start(ts)
                if index == 0:
                    if tile_start:
                        self._init_contexts()
                    elif self.row_start(rs):
                        self._sync_row(rs)
                    elif d['dependent_slice_segment_flag']:
                        self._load_contexts(self.contexts_in)
                    else:
                        self._init_contexts()
                    coder.init_engine()
                elif tile_start:
                    self._init_contexts()
                    coder.init_engine()
                elif self.row_start(rs):
                    self._sync_row(rs)
                    coder.init_engine()
                self.ps.ctb_slice[rs] = self.slice_addr_rs
                self.ctu_pcm = False
                self.ctu_pcm_bits = []
                if chooser is not None:
                    chooser.begin_ctu(index, rs, ts == geo.size_ctbs - 1)
                self.coding_tree_unit()
                self._store_row(rs)
                end = coder.terminate(self.pick('end_of_slice_segment_flag'))
                self._element('end_of_slice_segment_flag', end, 1)
                if end:
                    self._alignment(ALIGN_TRAILING)
                    self._close_ctu(rs, end_of_segment=True)
                    if not self.encoding:
                        self._check_trailing_data()
                    break
                ts += 1
                if ts >= geo.size_ctbs:
                    raise SyntaxViolation(7, 0)
                if (self.tiles_enabled and geo.tile_start(ts)) or self.row_start(geo.ts_to_rs[ts]):
                    bit = coder.terminate(self.pick('end_of_subset_one_bit'))
                    self._element('end_of_subset_one_bit', bit, 1)
                    if not bit:
                        raise SyntaxViolation(1, 0)
                    self._alignment(ALIGN_SUBSET)
                    self._close_ctu(rs, end_of_substream=True)
                else:
                    self._close_ctu(rs)
                index += 1
        except SyntaxViolation as exc:
            self.violation = Violation(exc.code, rs, exc.detail)
        return self.violation

    def _close_ctu(self, rs, end_of_segment=False, end_of_substream=False):
        coder = self.coder
        pos, regular, bypassed, terminated = self._mark
        record = CtuRecord(
            address=rs,
            bins=(coder.regular - regular) + (coder.bypassed - bypassed) + (coder.terminated - terminated),
            bits=coder.position - pos,
            regular=coder.regular - regular,
            bypass=coder.bypassed - bypassed,
            terminate=coder.terminated - terminated,
            end_of_segment=end_of_segment,
            end_of_substream=end_of_substream,
            pcm=self.ctu_pcm,
            pcm_bits=tuple(self.ctu_pcm_bits),
        )
        self.ctus.append(record)
        self._mark = (coder.position, coder.regular, coder.bypassed, coder.terminated)

    def result(self):
        coder = self.coder
        totals = {
            'regular': coder.regular,
            'bypass': coder.bypassed,
            'terminate': coder.terminated,
            'bins': coder.regular + coder.bypassed + coder.terminated,
            'bits': coder.position,
        }
        return SegmentResult(
            ctus=self.ctus,
            totals=totals,
            violation=self.violation,
            contexts=self.contexts(),
            neighbours=self.ps,
            elements=self.elements,
            bin_trace=coder.bin_trace,
            wpp_contexts=([unpack_state(state) for state in self.wpp_states]
                          if self.wpp_states is not None else None),
        )

    # CODING TREE UNIT

    def coding_tree_unit(self):
        rs = self.ctb_rs
        rx = rs % self.geo.width_ctbs
        ry = rs // self.geo.width_ctbs
        if self.sao_luma or self.sao_chroma:
            self.sao(rx, ry)
        self.coding_quadtree(rx << self.ctb_log2, ry << self.ctb_log2, self.ctb_log2, 0)

    def sao(self, rx, ry):
        geo = self.geo
        rs = self.ctb_rs
        tile = self.tile
        pick = self.pick
        merge_left = 0
        merge_up = 0
        if rx > 0:
            left_in_slice = rs > self.slice_addr_rs
            left_in_tile = geo.tile_id_rs[rs - 1] == tile
            if left_in_slice and left_in_tile:
                merge_left = self.flag('sao_merge_left_flag', CTX_SAO_MERGE, pick('sao_merge_left_flag'))
        if ry > 0 and not merge_left:
            up_in_slice = (rs - geo.width_ctbs) >= self.slice_addr_rs
            up_in_tile = geo.tile_id_rs[rs - geo.width_ctbs] == tile
            if up_in_slice and up_in_tile:
                merge_up = self.flag('sao_merge_up_flag', CTX_SAO_MERGE, pick('sao_merge_up_flag'))
        if merge_up or merge_left:
            return
        coder = self.coder
        sao_type = [0, 0, 0]
        for cidx in range(3):
            if not ((self.sao_luma and cidx == 0) or (self.sao_chroma and cidx > 0)):
                continue
            if cidx < 2:
                name = 'sao_type_idx_luma' if cidx == 0 else 'sao_type_idx_chroma'
                before = self._bins()
                value = self.truncated_unary(pick('sao_type_idx', cidx), 2, (CTX_SAO_TYPE, None))
                self._element(name, value, self._bins() - before)
                sao_type[cidx] = value
            else:
                sao_type[2] = sao_type[1]
            if sao_type[cidx] == 0:
                continue
            depth = self.bit_depth_luma if cidx == 0 else self.bit_depth_chroma
            cmax = (1 << (min(depth, 10) - 5)) - 1
            offsets = []
            for _ in range(4):
                before = self._bins()
                value = self.truncated_unary(pick('sao_offset_abs', cidx, cmax), cmax, ())
                self._element('sao_offset_abs', value, self._bins() - before)
                offsets.append(value)
            if sao_type[cidx] == 1:
                for value in offsets:
                    if value:
                        sign = coder.bypass(pick('sao_offset_sign'))
                        self._element('sao_offset_sign', sign, 1)
                band = coder.bypass_bits(5, pick('sao_band_position'))
                self._element('sao_band_position', band, 5)
            elif cidx < 2:
                name = 'sao_eo_class_luma' if cidx == 0 else 'sao_eo_class_chroma'
                eo_class = coder.bypass_bits(2, pick('sao_eo_class'))
                self._element(name, eo_class, 2)

    # CODING QUADTREE

    def coding_quadtree(self, x0, y0, log2, depth):
        size = 1 << log2
        if x0 + size <= self.width and y0 + size <= self.height and log2 > self.min_cb_log2:
            ps = self.ps
            ctx = CTX_SPLIT_CU
            if self.available(x0 - 1, y0) and ps.ct_depth[self._block(x0 - 1, y0)] > depth:
                ctx += 1
            if self.available(x0, y0 - 1) and ps.ct_depth[self._block(x0, y0 - 1)] > depth:
                ctx += 1
            split = self.flag('split_cu_flag', ctx, self.pick('split_cu_flag', x0, y0, log2, depth))
        else:
            split = 1 if log2 > self.min_cb_log2 else 0
        if self.qp_delta_enabled and log2 >= self.log2_min_qp_delta:
            self.is_cu_qp_delta_coded = 0
            self.cu_qp_delta_val = 0
        if split:
            half = size >> 1
            x1 = x0 + half
            y1 = y0 + half
            self.coding_quadtree(x0, y0, log2 - 1, depth + 1)
            if x1 < self.width:
                self.coding_quadtree(x1, y0, log2 - 1, depth + 1)
            if y1 < self.height:
                self.coding_quadtree(x0, y1, log2 - 1, depth + 1)
            if x1 < self.width and y1 < self.height:
                self.coding_quadtree(x1, y1, log2 - 1, depth + 1)
        else:
            self.coding_unit(x0, y0, log2, depth)

    # CODING UNIT

    def coding_unit(self, x0, y0, log2, depth):
        ps = self.ps
        pick = self.pick
        coder = self.coder
        size = 1 << log2
        self._fill(ps.ct_depth, x0, y0, size, size, depth)
        self._fill(ps.intra_mode, x0, y0, size, size, INTRA_DC)

        bypass = 0
        if self.bypass_enabled:
            bypass = self.flag('cu_transquant_bypass_flag', CTX_TRANSQUANT_BYPASS,
                               pick('cu_transquant_bypass_flag'))
        self.cu_bypass = bypass

        skip = 0
        if self.slice_type != SLICE_I:
            ctx = CTX_CU_SKIP
            if self.available(x0 - 1, y0) and ps.skip[self._block(x0 - 1, y0)]:
                ctx += 1
            if self.available(x0, y0 - 1) and ps.skip[self._block(x0, y0 - 1)]:
                ctx += 1
            skip = self.flag('cu_skip_flag', ctx, pick('cu_skip_flag'))
        self._fill(ps.skip, x0, y0, size, size, skip)

        if skip:
            self.cu_intra = False
            self.prediction_unit(x0, y0, size, size, depth, True)
            return

        if self.slice_type != SLICE_I:
            intra = self.flag('pred_mode_flag', CTX_PRED_MODE, pick('pred_mode_flag')) == 1
        else:
            intra = True
        self.cu_intra = intra

        part = PART_2Nx2N
        if not intra or log2 == self.min_cb_log2:
            part = self.part_mode(intra, log2)

        pcm = 0
        first_merge = 0
        if intra:
            if (part == PART_2Nx2N and self.pcm_enabled
                    and self.pcm_min <= log2 <= self.pcm_max):
                pcm = coder.terminate(pick('pcm_flag', log2))
                self._element('pcm_flag', pcm, 1)
            if pcm:
                self.pcm_sample(log2)
            else:
                self.intra_modes(x0, y0, log2, part)
        else:
            first_merge = self.inter_partitions(x0, y0, size, depth, part)

        if pcm:
            return
        root_cbf = 1
        if not intra and not (part == PART_2Nx2N and first_merge):
            root_cbf = self.flag('rqt_root_cbf', CTX_RQT_ROOT_CBF, pick('rqt_root_cbf'))
        if not root_cbf:
            return
        self.cu_intra_split = 1 if (intra and part == PART_NxN) else 0
        if intra:
            self.cu_max_trafo_depth = self.depth_intra + self.cu_intra_split
        else:
            self.cu_max_trafo_depth = self.depth_inter
        self.cu_inter_split_allowed = (self.depth_inter == 0 and not intra and part != PART_2Nx2N)
        self.transform_tree(x0, y0, x0, y0, log2, 0, 0, 0, 0)

    def part_mode(self, intra, log2):
        coder = self.coder
        wanted = self.pick('part_mode', intra, log2)
        before = self._bins()

        def bit(ctx, condition):
            return coder.decision(ctx, None if wanted is None else (1 if condition else 0))

        if intra:
            part = PART_2Nx2N if bit(CTX_PART_MODE, wanted == PART_2Nx2N) else PART_NxN
        elif bit(CTX_PART_MODE, wanted == PART_2Nx2N):
            part = PART_2Nx2N
        elif log2 == self.min_cb_log2:
            if bit(CTX_PART_MODE + 1, wanted == PART_2NxN):
                part = PART_2NxN
            elif log2 == 3:
                part = PART_Nx2N
            elif bit(CTX_PART_MODE + 2, wanted == PART_Nx2N):
                part = PART_Nx2N
            else:
                part = PART_NxN
        else:
            horizontal = bit(CTX_PART_MODE + 1, wanted in (PART_2NxN, PART_2NxnU, PART_2NxnD))
            if not self.amp:
                part = PART_2NxN if horizontal else PART_Nx2N
            elif horizontal:
                if bit(CTX_PART_MODE + 3, wanted == PART_2NxN):
                    part = PART_2NxN
                else:
                    lower = coder.bypass(None if wanted is None else (1 if wanted == PART_2NxnD else 0))
                    part = PART_2NxnD if lower else PART_2NxnU
            else:
                if bit(CTX_PART_MODE + 3, wanted == PART_Nx2N):
                    part = PART_Nx2N
                else:
                    right = coder.bypass(None if wanted is None else (1 if wanted == PART_nRx2N else 0))
                    part = PART_nRx2N if right else PART_nLx2N
        self._element('part_mode', part, self._bins() - before)
        return part

    def pcm_sample(self, log2):
        coder = self.coder
        pick = self.pick
        self.ctu_pcm = True
        first = coder.position
        self._alignment(ALIGN_PCM)
        luma_count = 1 << (log2 << 1)
        chroma_count = luma_count >> 1
        luma = pick('pcm_samples', luma_count, self.pcm_depth_luma)
        chroma = pick('pcm_samples', chroma_count, self.pcm_depth_chroma)
        depth = self.pcm_depth_luma
        luma = tuple(coder.raw_bits(depth, None if luma is None else luma[index])
                     for index in range(luma_count))
        depth = self.pcm_depth_chroma
        chroma = tuple(coder.raw_bits(depth, None if chroma is None else chroma[index])
                       for index in range(chroma_count))
        self._element('pcm_sample_luma', luma, 0)
        self._element('pcm_sample_chroma', chroma, 0)
        coder.init_engine()
        self.ctu_pcm_bits.append(coder.position - first)

    def intra_modes(self, x0, y0, log2, part):
        coder = self.coder
        pick = self.pick
        ps = self.ps
        size = 1 << log2
        pb_size = size >> 1 if part == PART_NxN else size
        offsets = ((0, 0), (pb_size, 0), (0, pb_size), (pb_size, pb_size)) if part == PART_NxN else ((0, 0),)
        prev_flags = [self.flag('prev_intra_luma_pred_flag', CTX_PREV_INTRA_LUMA,
                                pick('prev_intra_luma_pred_flag')) for _ in offsets]
        luma_modes = []
        for index, (dx, dy) in enumerate(offsets):
            x_pb = x0 + dx
            y_pb = y0 + dy
            if prev_flags[index]:
                before = self._bins()
                mpm_idx = self.truncated_unary(pick('mpm_idx'), 2, ())
                self._element('mpm_idx', mpm_idx, self._bins() - before)
            else:
                rem = coder.bypass_bits(5, pick('rem_intra_luma_pred_mode'))
                self._element('rem_intra_luma_pred_mode', rem, 5)
            cand_a = INTRA_DC
            if self.available(x_pb - 1, y_pb):
                cand_a = ps.intra_mode[self._block(x_pb - 1, y_pb)]
            cand_b = INTRA_DC
            ctb_top = (y_pb >> self.ctb_log2) << self.ctb_log2
            if y_pb - 1 >= ctb_top and self.available(x_pb, y_pb - 1):
                cand_b = ps.intra_mode[self._block(x_pb, y_pb - 1)]
            candidates = mpm_candidates(cand_a, cand_b)
            if prev_flags[index]:
                mode = candidates[mpm_idx]
            else:
                mode = rem
                for candidate in sorted(candidates):
                    if mode >= candidate:
                        mode += 1
            self._fill(ps.intra_mode, x_pb, y_pb, pb_size, pb_size, mode)
            luma_modes.append(mode)
        wanted = pick('intra_chroma_pred_mode')
        first = coder.decision(CTX_INTRA_CHROMA, None if wanted is None else (0 if wanted == 4 else 1))
        if first:
            chroma = coder.bypass_bits(2, wanted)
            self._element('intra_chroma_pred_mode', chroma, 3)
        else:
            chroma = 4
            self._element('intra_chroma_pred_mode', chroma, 1)
        self._element('IntraPredModeY', tuple(luma_modes), 0)
        self.cu_chroma_mode = chroma_pred_mode(chroma, luma_modes[0])

    # PREDICTION UNITS

    def inter_partitions(self, x0, y0, size, depth, part):
        half = size >> 1
        quarter = size >> 2
        if part == PART_2Nx2N:
            boxes = ((x0, y0, size, size),)
        elif part == PART_2NxN:
            boxes = ((x0, y0, size, half), (x0, y0 + half, size, half))
        elif part == PART_Nx2N:
            boxes = ((x0, y0, half, size), (x0 + half, y0, half, size))
        elif part == PART_2NxnU:
            boxes = ((x0, y0, size, quarter), (x0, y0 + quarter, size, size - quarter))
        elif part == PART_2NxnD:
            boxes = ((x0, y0, size, size - quarter), (x0, y0 + size - quarter, size, quarter))
        elif part == PART_nLx2N:
            boxes = ((x0, y0, quarter, size), (x0 + quarter, y0, size - quarter, size))
        elif part == PART_nRx2N:
            boxes = ((x0, y0, size - quarter, size), (x0 + size - quarter, y0, quarter, size))
        else:
            boxes = ((x0, y0, half, half), (x0 + half, y0, half, half),
                     (x0, y0 + half, half, half), (x0 + half, y0 + half, half, half))
        first_merge = 0
        for index, (x, y, width, height) in enumerate(boxes):
            merge = self.prediction_unit(x, y, width, height, depth, False)
            if index == 0:
                first_merge = merge
        return first_merge

    def prediction_unit(self, x0, y0, width, height, depth, skip):
        pick = self.pick
        coder = self.coder
        if skip:
            merge = 1
        else:
            merge = self.flag('merge_flag', CTX_MERGE_FLAG, pick('merge_flag'))
        if merge:
            if self.max_merge > 1:
                before = self._bins()
                value = self.truncated_unary(pick('merge_idx', self.max_merge - 1),
                                             self.max_merge - 1, (CTX_MERGE_IDX,))
                self._element('merge_idx', value, self._bins() - before)
            return merge
        direction = PRED_L0
        if self.slice_type == SLICE_B:
            small = width + height == 12
            wanted = pick('inter_pred_idc', small)
            before = self._bins()
            if small:
                direction = coder.decision(CTX_INTER_PRED_IDC + 4,
                                           None if wanted is None else (1 if wanted == PRED_L1 else 0))
            elif coder.decision(CTX_INTER_PRED_IDC + depth,
                                None if wanted is None else (1 if wanted == PRED_BI else 0)):
                direction = PRED_BI
            else:
                direction = coder.decision(CTX_INTER_PRED_IDC + 4,
                                           None if wanted is None else (1 if wanted == PRED_L1 else 0))
            self._element('inter_pred_idc', direction, self._bins() - before)
        for lx in (0, 1):
            if direction == (PRED_L1 if lx == 0 else PRED_L0):
                continue
            if self.num_ref[lx] > 0:
                before = self._bins()
                value = self.truncated_unary(pick('ref_idx', lx, self.num_ref[lx]), self.num_ref[lx],
                                             (CTX_REF_IDX, CTX_REF_IDX + 1))
                self._element('ref_idx_l%d' % lx, value, self._bins() - before)
            if lx == 1 and self.mvd_l1_zero and direction == PRED_BI:
                self._element('MvdL1', (0, 0), 0)
            else:
                self.mvd_coding(lx)
            self.flag('mvp_l%d_flag' % lx, CTX_MVP_FLAG, pick('mvp_flag', lx))
        return merge

    def mvd_coding(self, lx):
        coder = self.coder
        wanted = self.pick('mvd', lx)
        encoding = wanted is not None
        magnitude = (abs(wanted[0]), abs(wanted[1])) if encoding else (0, 0)
        greater0 = [self.flag('abs_mvd_greater0_flag', CTX_MVD_GREATER0,
                              (1 if magnitude[comp] > 0 else 0) if encoding else None) for comp in (0, 1)]
        greater1 = [0, 0]
        for comp in (0, 1):
            if greater0[comp]:
                greater1[comp] = self.flag('abs_mvd_greater1_flag', CTX_MVD_GREATER1,
                                           (1 if magnitude[comp] > 1 else 0) if encoding else None)
        values = [0, 0]
        for comp in (0, 1):
            if not greater0[comp]:
                continue
            value = 1
            if greater1[comp]:
                before = self._bins()
                value = 2 + self.exp_golomb(1, (magnitude[comp] - 2) if encoding else None)
                self._element('abs_mvd_minus2', value - 2, self._bins() - before)
            sign = coder.bypass((1 if wanted[comp] < 0 else 0) if encoding else None)
            self._element('mvd_sign_flag', sign, 1)
            value = -value if sign else value
            values[comp] = value
            if value < MVD_MIN or value > MVD_MAX:
                raise SyntaxViolation(5, value)
        self._element('MvdL%d' % lx, tuple(values), 0)

    # TRANSFORM TREE

    def transform_tree(self, x0, y0, x_base, y_base, log2, depth, blk, parent_cb, parent_cr):
        pick = self.pick
        if (log2 <= self.max_tb_log2 and log2 > self.min_tb_log2 and depth < self.cu_max_trafo_depth
                and not (self.cu_intra_split and depth == 0)):
            split = self.flag('split_transform_flag', CTX_SPLIT_TRANSFORM + 5 - log2,
                              pick('split_transform_flag', log2, depth))
        else:
            split = 1 if (log2 > self.max_tb_log2 or (self.cu_intra_split and depth == 0)
                          or (self.cu_inter_split_allowed and depth == 0)) else 0
        if log2 > 2:
            cbf_cb = 0
            cbf_cr = 0
            if depth == 0 or parent_cb:
                cbf_cb = self.flag('cbf_cb', CTX_CBF_CHROMA + depth, pick('cbf_chroma', 1, log2, depth))
            if depth == 0 or parent_cr:
                cbf_cr = self.flag('cbf_cr', CTX_CBF_CHROMA + depth, pick('cbf_chroma', 2, log2, depth))
        else:
            # 4x4 luma blocks carry the chroma flags of their 8x8 parent
            cbf_cb = parent_cb
            cbf_cr = parent_cr
        if split:
            half = 1 << (log2 - 1)
            x1 = x0 + half
            y1 = y0 + half
            self.transform_tree(x0, y0, x0, y0, log2 - 1, depth + 1, 0, cbf_cb, cbf_cr)
            self.transform_tree(x1, y0, x0, y0, log2 - 1, depth + 1, 1, cbf_cb, cbf_cr)
            self.transform_tree(x0, y1, x0, y0, log2 - 1, depth + 1, 2, cbf_cb, cbf_cr)
            self.transform_tree(x1, y1, x0, y0, log2 - 1, depth + 1, 3, cbf_cb, cbf_cr)
            return
        cbf_luma = 1
        if self.cu_intra or depth != 0 or cbf_cb or cbf_cr:
            cbf_luma = self.flag('cbf_luma', CTX_CBF_LUMA + (1 if depth == 0 else 0),
                                 pick('cbf_luma', log2, depth))
        if not (cbf_luma or cbf_cb or cbf_cr):
            return
        if self.qp_delta_enabled and not self.is_cu_qp_delta_coded:
            self.cu_qp_delta()
        if cbf_luma:
            self.residual_coding(x0, y0, log2, 0)
        if log2 > 2:
            if cbf_cb:
                self.residual_coding(x0, y0, log2 - 1, 1)
            if cbf_cr:
                self.residual_coding(x0, y0, log2 - 1, 2)
        elif blk == 3:
            if cbf_cb:
                self.residual_coding(x_base, y_base, log2, 1)
            if cbf_cr:
                self.residual_coding(x_base, y_base, log2, 2)

    def cu_qp_delta(self):
        coder = self.coder
        wanted = self.pick('cu_qp_delta', self.qp_delta_min, self.qp_delta_max)
        encoding = wanted is not None
        magnitude = abs(wanted) if encoding else None
        before = self._bins()
        value = self.truncated_unary(magnitude, 5, (CTX_CU_QP_DELTA,) + (CTX_CU_QP_DELTA + 1,) * 4)
        if value == 5:
            value += self.exp_golomb(0, (magnitude - 5) if encoding else None)
        self._element('cu_qp_delta_abs', value, self._bins() - before)
        sign = 0
        if value:
            sign = coder.bypass((1 if wanted < 0 else 0) if encoding else None)
            self._element('cu_qp_delta_sign_flag', sign, 1)
        self.is_cu_qp_delta_coded = 1
        self.cu_qp_delta_val = -value if sign else value
        if not (self.qp_delta_min <= self.cu_qp_delta_val <= self.qp_delta_max):
            raise SyntaxViolation(4, self.cu_qp_delta_val)

    # RESIDUAL CODING

    def residual_coding(self, x0, y0, log2, cidx):
        coder = self.coder
        decision = coder.decision
        pick = self.pick
        encoding = self.encoding
        elements = self.elements
        chroma = 1 if cidx else 0

        if self.transform_skip_enabled and not self.cu_bypass and log2 == 2:
            self.flag('transform_skip_flag', CTX_TRANSFORM_SKIP + chroma, pick('transform_skip_flag', cidx))

        scan_idx = 0
        if self.cu_intra and (log2 == 2 or (log2 == 3 and cidx == 0)):
            if cidx == 0:
                mode = self.ps.intra_mode[self._block(x0, y0)]
            else:
                mode = self.cu_chroma_mode
            scan_idx = scan_idx_for(mode)
        hiding = self.sign_hiding and not self.cu_bypass
        levels = pick('coefficients', log2, cidx, hiding)

        sub_scan = SCAN_ORDER[log2 - 2][scan_idx]
        pos_scan = SCAN_ORDER[2][scan_idx]
        sub_width = 1 << (log2 - 2)

        # LAST SIGNIFICANT POSITION
        if encoding:
            last = len(levels) - 1
            while not levels[last]:
                last -= 1
            xs, ys = sub_scan[last >> 4]
            xp, yp = pos_scan[last & 15]
            last_x = (xs << 2) + xp
            last_y = (ys << 2) + yp
            if scan_idx == 2:
                last_x, last_y = last_y, last_x
            prefix_x, suffix_x = LAST_PREFIX[last_x]
            prefix_y, suffix_y = LAST_PREFIX[last_y]
        else:
            prefix_x = suffix_x = prefix_y = suffix_y = None
        cmax = (log2 << 1) - 1
        contexts_x = [CTX_LAST_X_PREFIX + last_prefix_ctx_inc(log2, cidx, index) for index in range(cmax)]
        contexts_y = [CTX_LAST_Y_PREFIX + last_prefix_ctx_inc(log2, cidx, index) for index in range(cmax)]
        before = self._bins()
        prefix_x = self.truncated_unary(prefix_x, cmax, contexts_x)
        self._element('last_sig_coeff_x_prefix', prefix_x, self._bins() - before)
        before = self._bins()
        prefix_y = self.truncated_unary(prefix_y, cmax, contexts_y)
        self._element('last_sig_coeff_y_prefix', prefix_y, self._bins() - before)
        if prefix_x > 3:
            width = (prefix_x >> 1) - 1
            suffix_x = coder.bypass_bits(width, suffix_x)
            self._element('last_sig_coeff_x_suffix', suffix_x, width)
            last_x = (1 << width) * (2 + (prefix_x & 1)) + suffix_x
        else:
            last_x = prefix_x
        if prefix_y > 3:
            width = (prefix_y >> 1) - 1
            suffix_y = coder.bypass_bits(width, suffix_y)
            self._element('last_sig_coeff_y_suffix', suffix_y, width)
            last_y = (1 << width) * (2 + (prefix_y & 1)) + suffix_y
        else:
            last_y = prefix_y
        if scan_idx == 2:
            last_x, last_y = last_y, last_x
        last_sub = SCAN_POSITION[log2 - 2][scan_idx][(last_x >> 2, last_y >> 2)]
        last_pos = SCAN_POSITION[2][scan_idx][(last_x & 3, last_y & 3)]

        # SUB-BLOCKS
        csbf = bytearray(sub_width * sub_width)
        csbf_base = CTX_CODED_SUB_BLOCK + (2 if chroma else 0)
        greater1_base = CTX_GREATER1 + (16 if chroma else 0)
        greater2_base = CTX_GREATER2 + (4 if chroma else 0)
        greater1_state = 1
        coefficients = []
        for sub in range(last_sub, -1, -1):
            xs, ys = sub_scan[sub]
            base = sub << 4
            right = csbf[ys * sub_width + xs + 1] if xs < sub_width - 1 else 0
            below = csbf[(ys + 1) * sub_width + xs] if ys < sub_width - 1 else 0
            infer_dc = 0
            if 0 < sub < last_sub:
                wanted = None
                if encoding:
                    wanted = 1 if any(levels[base:base + 16]) else 0
                coded = decision(csbf_base + (1 if (right or below) else 0), wanted)
                if elements is not None:
                    elements.append(('coded_sub_block_flag', coded, 1))
                infer_dc = 1
            else:
                coded = 1
            csbf[ys * sub_width + xs] = coded

            significant = []
            if sub == last_sub:
                significant.append(last_pos)
                start = last_pos - 1
            else:
                start = 15
            if coded:
                table = _sig_table(log2, chroma, scan_idx, right + 2 * below, sub == 0)
                for n in range(start, -1, -1):
                    if n > 0 or not infer_dc:
                        wanted = None
                        if encoding:
                            wanted = 1 if levels[base + n] else 0
                        sig = decision(table[n], wanted)
                        if elements is not None:
                            elements.append(('sig_coeff_flag', sig, 1))
                        if sig:
                            significant.append(n)
                            infer_dc = 0
                    else:
                        significant.append(0)
            if not significant:
                continue

            ctx_set = 0 if (sub == 0 or chroma) else 2
            if greater1_state == 0:
                ctx_set += 1
            greater1_state = 1
            greater1 = {}
            first_greater1 = -1
            for n in significant[:8]:
                wanted = None
                if encoding:
                    wanted = 1 if abs(levels[base + n]) > 1 else 0
                flag = decision(greater1_base + ctx_set * 4 + greater1_state, wanted)
                if elements is not None:
                    elements.append(('coeff_abs_level_greater1_flag', flag, 1))
                greater1[n] = flag
                if flag:
                    greater1_state = 0
                    if first_greater1 < 0:
                        first_greater1 = n
                elif 0 < greater1_state < 3:
                    greater1_state += 1
            greater2 = 0
            if first_greater1 >= 0:
                wanted = None
                if encoding:
                    wanted = 1 if abs(levels[base + first_greater1]) > 2 else 0
                greater2 = decision(greater2_base + ctx_set, wanted)
                if elements is not None:
                    elements.append(('coeff_abs_level_greater2_flag', greater2, 1))

            first_sig = significant[-1]
            hidden = hiding and (significant[0] - first_sig > 3)
            signed = significant[:-1] if hidden else significant
            wanted = None
            if encoding:
                wanted = 0
                for n in signed:
                    wanted = (wanted << 1) | (1 if levels[base + n] < 0 else 0)
            sign_bits = coder.bypass_bits(len(signed), wanted)
            if elements is not None:
                elements.append(('coeff_sign_flag', sign_bits, len(signed)))
            signs = {}
            for index, n in enumerate(signed):
                signs[n] = (sign_bits >> (len(signed) - 1 - index)) & 1

            count = 0
            sum_abs = 0
            rice = 0
            for n in significant:
                base_level = 1 + greater1.get(n, 0) + (greater2 if n == first_greater1 else 0)
                if count < 8:
                    threshold = 3 if n == first_greater1 else 2
                else:
                    threshold = 1
                if base_level == threshold:
                    remaining = self.coeff_abs_level_remaining(
                        rice, (abs(levels[base + n]) - base_level) if encoding else None)
                    magnitude = base_level + remaining
                    if magnitude > 3 * (1 << rice):
                        rice = min(rice + 1, 4)
                else:
                    magnitude = base_level
                level = -magnitude if signs.get(n, 0) else magnitude
                if hidden:
                    sum_abs += magnitude
                    if n == first_sig and (sum_abs & 1):
                        level = -level
                if hidden and n == first_sig:
                    if magnitude > 32768:
                        raise SyntaxViolation(6, level)
                elif level < COEFF_MIN or level > COEFF_MAX:
                    raise SyntaxViolation(6, level)
                coefficients.append((base + n, level))
                count += 1
        self._element('TransCoeffLevel', tuple(coefficients), 0)

    def coeff_abs_level_remaining(self, rice, value):
        coder = self.coder
        encoding = self.encoding
        ones = 0
        suffix = None
        if encoding:
            if value < (4 << rice):
                ones = value >> rice
                suffix = value & ((1 << rice) - 1)
            else:
                rest = value - (4 << rice)
                k = rice + 1
                while rest >= (1 << k):
                    rest -= 1 << k
                    k += 1
                ones = 4 + k - (rice + 1)
                suffix = rest
        count = 0
        bins = 0
        while True:
            bit = coder.bypass((1 if count < ones else 0) if encoding else None)
            bins += 1
            if not bit:
                break
            count += 1
            if count == REMAINING_PREFIX_LIMIT:
                raise SyntaxViolation(6, 0)
        if count < 4:
            result = (count << rice) + coder.bypass_bits(rice, suffix)
            bins += rice
        else:
            width = rice + 1 + (count - 4)
            result = (4 << rice) + (1 << (rice + 1)) * ((1 << (count - 4)) - 1) + coder.bypass_bits(width, suffix)
            bins += width
        if self.elements is not None:
            self.elements.append(('coeff_abs_level_remaining', result, bins))
        return result
