import random
from dataclasses import dataclass, field

from .cabac import ArithmeticEncoder, add_emulation_prevention, remove_emulation_prevention
from .syntax import (
    ALIGN_PCM, ALIGN_SUBSET, ALIGN_TRAILING, DESCRIPTOR_FIELDS, PART_2Nx2N, PART_2NxN,
    PART_2NxnD, PART_2NxnU, PART_NxN, PART_Nx2N, PART_nLx2N, PART_nRx2N, PRED_BI, PRED_L0,
    PRED_L1, SLICE_B, SLICE_I, SLICE_P, PictureState, SliceWalker, Violation, geometry_for,
    uniform_tile_boundaries, validate_descriptor,
)

ALIGN_KINDS = {'subset': ALIGN_SUBSET, 'trailing': ALIGN_TRAILING, 'pcm': ALIGN_PCM}
CHOOSER_CODES = (1, 2, 4, 5, 6, 7)


def default_params():
    return {
        # PARAMETER SETS AND SLICE HEADER
        'pic_width_in_luma_samples': 256,
        'pic_height_in_luma_samples': 128,
        'log2_ctb_size': 5,
        'log2_min_cb_size': 3,
        'log2_min_tb_size': 2,
        'log2_max_tb_size': 5,
        'max_transform_hierarchy_depth_inter': 1,
        'max_transform_hierarchy_depth_intra': 1,
        'bit_depth_luma': 8,
        'bit_depth_chroma': 8,
        'amp_enabled_flag': 0,
        'slice_sao_luma_flag': 0,
        'slice_sao_chroma_flag': 0,
        'pcm_enabled_flag': 0,
        'pcm_bit_depth_luma': 8,
        'pcm_bit_depth_chroma': 8,
        'log2_min_pcm_cb_size': 3,
        'log2_max_pcm_cb_size': 5,
        'transquant_bypass_enabled_flag': 0,
        'transform_skip_enabled_flag': 0,
        'sign_data_hiding_enabled_flag': 0,
        'cu_qp_delta_enabled_flag': 0,
        'diff_cu_qp_delta_depth': 0,
        'slice_type': SLICE_P,
        'cabac_init_flag': 0,
        'slice_qp_y': 30,
        'num_ref_idx_l0_active_minus1': 0,
        'num_ref_idx_l1_active_minus1': 0,
        'mvd_l1_zero_flag': 0,
        'max_num_merge_cand': 5,
        'tiles_enabled_flag': 0,
        'tile_columns': 1,
        'tile_rows': 1,
        'tile_column_widths': None,
        'tile_row_heights': None,
        'entropy_coding_sync_enabled_flag': 0,
        # GENERATOR KNOBS
        'segments': None,
        'max_segments': 4,
        'dependent_probability': 0.5,
        'vary_slices': False,
        'density': 0.5,
        'bin_stress': False,
        'bin_limit': None,
        'cabac_zero_words': 0,
        'header_bytes': 0,
        'extreme_values': 0.02,
        'inject': None,
        'trace_bins': False,
    }


@dataclass
class GeneratedSegment:
    descriptor: dict
    payload: bytes
    record: object


@dataclass
class GeneratedPicture:
    segments: list
    bin_limit: dict = field(default_factory=dict)


# CHOOSER
# Picks every syntax element value for the encoding walker. Values are legal
# unless a violation is being injected, in which case the chooser steers the
# coding tree towards a place where the chosen violation can be written.

class Chooser:
    def __init__(self, rng, descriptor, params, segment_length, inject):
        self.r = rng
        self.d = descriptor
        self.density = params['density']
        self.stress = params['bin_stress']
        self.extreme = params['extreme_values']
        self.length = segment_length
        self.inject = inject or {}
        self.code = self.inject.get('code', 0)
        self.target = self.inject.get('ctu', 0)
        self.kind = self.inject.get('kind')
        self.fired = False
        self.armed = False
        self.index = 0
        self.last_in_picture = False
        self.qp_delta_range = (0, 0)

    def pick(self, name, *args):
        return getattr(self, name)(*args)

    def begin_ctu(self, index, address, last_in_picture):
        self.index = index
        self.last_in_picture = last_in_picture
        self.armed = (self.code in (1, 2, 4, 5, 6) and not self.fired and index >= self.target)

    def _chance(self, probability):
        return self.r.random() < probability

    def _forcing(self, *codes):
        return self.armed and self.code in codes

    def _pcm_forcing(self):
        return self.armed and self.code == 2 and self.kind == 'pcm'

    # SAO
    def sao_merge_left_flag(self):
        return 1 if (self.stress or self._chance(0.3)) else 0

    def sao_merge_up_flag(self):
        return 1 if (self.stress or self._chance(0.3)) else 0

    def sao_type_idx(self, cidx):
        return self.r.randrange(3)

    def sao_offset_abs(self, cidx, cmax):
        roll = self.r.random()
        if roll < 0.3:
            return 0
        if roll < 0.4:
            return cmax
        return self.r.randint(0, cmax)

    def sao_offset_sign(self):
        return self.r.getrandbits(1)

    def sao_band_position(self):
        return self.r.randrange(32)

    def sao_eo_class(self):
        return self.r.randrange(4)

    # CODING QUADTREE AND CODING UNIT
    def split_cu_flag(self, x0, y0, log2, depth):
        if self._pcm_forcing():
            return 1 if log2 > self.d['log2_max_pcm_cb_size'] else 0
        if self.stress:
            return 0
        return 1 if self._chance(self.density * 0.85 * (0.8 ** depth)) else 0

    def cu_transquant_bypass_flag(self):
        return 1 if self._chance(0.25) else 0

    def cu_skip_flag(self):
        if self._forcing(4, 5, 6) or self._pcm_forcing() or self.stress:
            return 0
        return 1 if self._chance((1.0 - self.density) ** 2) else 0

    def pred_mode_flag(self):
        if self._forcing(5):
            return 0
        if self._pcm_forcing() or self.stress:
            return 1
        return 1 if self._chance(0.25 + 0.3 * self.density) else 0

    def part_mode(self, intra, log2):
        d = self.d
        if intra:
            if self._pcm_forcing() or self.stress:
                return PART_2Nx2N
            return PART_NxN if self._chance(0.4) else PART_2Nx2N
        if self.stress or self._chance(0.4):
            return PART_2Nx2N
        choices = [PART_2NxN, PART_Nx2N]
        if log2 == d['log2_min_cb_size'] and log2 > 3:
            choices.append(PART_NxN)
        if log2 > d['log2_min_cb_size'] and d['amp_enabled_flag']:
            choices += [PART_2NxnU, PART_2NxnD, PART_nLx2N, PART_nRx2N]
        return self.r.choice(choices)

    def pcm_flag(self, log2):
        if self._pcm_forcing():
            return 1
        if self._forcing(4, 6) or self.stress:
            return 0
        return 1 if self._chance(0.15) else 0

    def pcm_samples(self, count, depth):
        return [self.r.getrandbits(depth) for _ in range(count)]

    def alignment_bit(self, kind):
        if self.armed and self.code == 2 and ALIGN_KINDS.get(self.kind) == kind:
            self.fired = True
            return 1
        return 0

    def prev_intra_luma_pred_flag(self):
        if self.stress:
            return 1
        return self.r.getrandbits(1)

    def mpm_idx(self):
        return 0 if self.stress else self.r.randrange(3)

    def rem_intra_luma_pred_mode(self):
        return self.r.randrange(32)

    def intra_chroma_pred_mode(self):
        return 4 if self.stress else self.r.randrange(5)

    # PREDICTION UNITS
    def merge_flag(self):
        if self._forcing(5):
            return 0
        return 1 if self._chance(0.4) else 0

    def merge_idx(self, cmax):
        if self.density == 0:
            return 0
        return self.r.randint(0, cmax)

    def inter_pred_idc(self, small):
        if self._forcing(5):
            return PRED_L0
        if small:
            return self.r.choice((PRED_L0, PRED_L1))
        return self.r.choice((PRED_L0, PRED_L1, PRED_BI))

    def ref_idx(self, lx, cmax):
        return self.r.randint(0, cmax)

    def _mvd_component(self):
        roll = self.r.random()
        if roll < self.extreme:
            return self.r.choice((-32768, 32767, self.r.randint(-32768, 32767)))
        if roll < 0.3:
            return 0
        if roll < 0.7:
            return self.r.choice((-1, 1)) * self.r.randint(1, 8)
        return self.r.randint(-1000, 1000)

    def mvd(self, lx):
        if self._forcing(5):
            self.fired = True
            bad = 32768 if self.kind != 'negative' else -32769
            return (bad, self._mvd_component())
        return (self._mvd_component(), self._mvd_component())

    def mvp_flag(self, lx):
        return self.r.getrandbits(1)

    # TRANSFORM TREE
    def rqt_root_cbf(self):
        if self._forcing(4, 6) or self.stress:
            return 1
        return 1 if self._chance(0.3 + 0.6 * self.density) else 0

    def split_transform_flag(self, log2, depth):
        if self.stress:
            return 0
        return 1 if self._chance(0.2 + 0.5 * self.density) else 0

    def cbf_chroma(self, cidx, log2, depth):
        if self.stress:
            return 1
        return 1 if self._chance(0.15 + 0.6 * self.density) else 0

    def cbf_luma(self, log2, depth):
        if self._forcing(4, 6) or self.stress:
            return 1
        return 1 if self._chance(0.25 + 0.65 * self.density) else 0

    def cu_qp_delta(self, low, high):
        if self._forcing(4):
            self.fired = True
            if self.kind == 'negative':
                return low - 1 - self.r.randrange(3)
            return high + 1 + self.r.randrange(3)
        if self.stress:
            return 0
        roll = self.r.random()
        if roll < self.extreme * 5:
            return self.r.choice((low, high))
        if roll < 0.4:
            return 0
        if roll < 0.8:
            return self.r.choice((-1, 1)) * self.r.randint(1, 4)
        return self.r.randint(low, high)

    def transform_skip_flag(self, cidx):
        return 1 if (not self.stress and self._chance(0.3)) else 0

    # RESIDUALS
    def _level(self):
        roll = self.r.random()
        if roll < self.extreme:
            magnitude = self.r.choice((32767, self.r.randint(1000, 32767)))
        elif roll < 0.55:
            magnitude = 1
        elif roll < 0.75:
            magnitude = 2
        elif roll < 0.85:
            magnitude = 3
        elif roll < 0.95:
            magnitude = self.r.randint(4, 20)
        else:
            magnitude = self.r.randint(21, 3000)
        return -magnitude if self.r.getrandbits(1) else magnitude

    def coefficients(self, log2, cidx, hiding):
        size = 1 << (log2 << 1)
        levels = [0] * size
        if self.stress:
            levels[size - 1] = self.r.choice((-1, 1))
            for sub in range((size >> 4) - 1):
                levels[sub << 4] = self.r.choice((-1, 1))
            return levels
        span = min(1.0, 0.03 + self.density * self.r.random() * 1.2)
        last = self.r.randrange(max(1, int(size * span)))
        levels[last] = self._level()
        if self._chance(self.extreme):
            # the sign of the last coefficient is always coded, so the most
            # negative level is legal there
            levels[last] = -32768
        sub_chance = 0.3 + 0.6 * self.density
        position_chance = 0.15 + 0.6 * self.density
        last_sub = last >> 4
        for sub in range(last_sub, -1, -1):
            if not (sub == last_sub or sub == 0 or self._chance(sub_chance)):
                continue
            if sub != last_sub and self._chance(0.1):
                levels[sub << 4] = self._level()
                continue
            for n in range(16):
                position = (sub << 4) + n
                if position < last and self._chance(position_chance):
                    levels[position] = self._level()
        if self._forcing(6):
            self.fired = True
            if self.kind == 'prefix':
                levels[last] = 1 << 40
            elif self.kind == 'negative':
                levels[last] = -32769
            else:
                levels[last] = 32768
        return levels

    # SLICE SEGMENT DATA
    def end_of_slice_segment_flag(self):
        if self.code == 7 and self.last_in_picture:
            self.fired = True
            return 0
        return 1 if self.index == self.length - 1 else 0

    def end_of_subset_one_bit(self):
        if self._forcing(1):
            self.fired = True
            return 0
        return 1


# PARAMETERS AND LAYOUT

def _tile_boundaries(p, width_ctbs, height_ctbs):
    if p['tile_column_widths']:
        columns = [0]
        for width in p['tile_column_widths']:
            columns.append(columns[-1] + width)
    else:
        columns = uniform_tile_boundaries(p['tile_columns'], width_ctbs)
    if p['tile_row_heights']:
        rows = [0]
        for height in p['tile_row_heights']:
            rows.append(rows[-1] + height)
    else:
        rows = uniform_tile_boundaries(p['tile_rows'], height_ctbs)
    return columns, rows


def descriptor_from_params(p):
    d = {name: p[name] for name in DESCRIPTOR_FIELDS if name in p}
    ctb = 1 << p['log2_ctb_size']
    width_ctbs = (p['pic_width_in_luma_samples'] + ctb - 1) // ctb
    height_ctbs = (p['pic_height_in_luma_samples'] + ctb - 1) // ctb
    if p['tiles_enabled_flag']:
        columns, rows = _tile_boundaries(p, width_ctbs, height_ctbs)
    else:
        columns, rows = [0, width_ctbs], [0, height_ctbs]
    d['tile_column_boundaries'] = columns
    d['tile_row_boundaries'] = rows
    d['slice_segment_address'] = 0
    d['slice_addr_rs'] = 0
    d['dependent_slice_segment_flag'] = 0
    d['first_slice_segment_in_pic_flag'] = 1
    validate_descriptor(d)
    return d


def _tiles_in_ts_order(geo):
    tiles = []
    for ts in range(geo.size_ctbs):
        if geo.tile_start(ts):
            tiles.append([ts, 0])
        tiles[-1][1] += 1
    return tiles


def _segment_tiles(geo, start, count):
    return {geo.tile_id_rs[geo.ts_to_rs[ts]] for ts in range(start, start + count)}


def _complete_tiles(geo, start, count):
    end = start + count
    return geo.tile_start(start) and (end == geo.size_ctbs or geo.tile_start(end))


def _row_start(geo, ts):
    rs = geo.ts_to_rs[ts]
    x = rs % geo.width_ctbs
    return x == max(column for column in geo.col_bd[:-1] if column <= x)


def _same_row(geo, first, last):
    a = geo.ts_to_rs[first]
    b = geo.ts_to_rs[last]
    return a // geo.width_ctbs == b // geo.width_ctbs and geo.tile_id_rs[a] == geo.tile_id_rs[b]


def check_layout(geo, layout, sync=False):
    # every slice segment and every slice lies inside one tile or is made of whole tiles
    position = layout[0][0] if layout else 0
    for start, count, dependent in layout:
        if start != position or count <= 0:
            raise ValueError('slice segments must follow each other in tile scan')
        position += count
        if len(_segment_tiles(geo, start, count)) > 1 and not _complete_tiles(geo, start, count):
            raise ValueError('a slice segment spans tiles without covering them')
    if layout and layout[0][2] and layout[0][0] == 0:
        raise ValueError('the first slice segment of a picture is independent')
    for start, count in _slices(layout):
        if len(_segment_tiles(geo, start, count)) > 1 and not _complete_tiles(geo, start, count):
            raise ValueError('a slice spans tiles without covering them')
    if sync:
        # clause 7.4.7.1: a slice or segment that starts inside a CTB row ends in that row
        for start, count in [(start, count) for start, count, _ in layout] + _slices(layout):
            if not _row_start(geo, start) and not _same_row(geo, start, start + count - 1):
                raise ValueError('a wavefront slice segment that starts inside a row leaves the row')


def _slices(layout):
    slices = []
    for start, count, dependent in layout:
        if dependent and slices:
            slices[-1][1] += count
        else:
            slices.append([start, count])
    return slices


def _random_layout(p, geo, rng):
    # split some tiles into several slice segments, then join whole tiles
    # until the segment count fits the limit where the tile rules allow
    limit = max(1, p['max_segments'])
    tiles = _tiles_in_ts_order(geo)
    pieces = []
    for number, (first, count) in enumerate(tiles):
        spare = limit - len(pieces) - (len(tiles) - number)
        if count > 1 and spare >= 1 and rng.random() < 0.5:
            parts = rng.randint(2, min(4, count, spare + 1))
            cuts = sorted(rng.sample(range(1, count), parts - 1))
            bounds = [0] + cuts + [count]
            for index in range(parts):
                pieces.append([first + bounds[index], bounds[index + 1] - bounds[index], False])
        else:
            pieces.append([first, count, True])
    layout = []
    for start, count, whole in pieces:
        if whole and layout and layout[-1][2] and rng.random() < 0.5:
            layout[-1][1] += count
        else:
            layout.append([start, count, whole])
    while len(layout) > limit:
        pairs = [index for index in range(len(layout) - 1) if layout[index][2] and layout[index + 1][2]]
        if not pairs:
            break
        index = rng.choice(pairs)
        layout[index][1] += layout[index + 1][1]
        del layout[index + 1]
    layout = [[start, count, index > 0 and rng.random() < p['dependent_probability']]
              for index, (start, count, _) in enumerate(layout)]
    while True:
        try:
            check_layout(geo, [tuple(item) for item in layout])
            break
        except ValueError:
            pass
        for start, count in _slices(layout):
            if len(_segment_tiles(geo, start, count)) > 1 and not _complete_tiles(geo, start, count):
                members = [item for item in layout if start <= item[0] < start + count]
                for item in members[1:]:
                    if item[2] and geo.tile_start(item[0]):
                        item[2] = False
                        break
                else:
                    for item in members[1:]:
                        item[2] = False
                break
    return [tuple(item) for item in layout]


def build_layout(p, geo, rng):
    spec = p['segments']
    sync = p['entropy_coding_sync_enabled_flag']
    if spec is None:
        layout = [(0, geo.size_ctbs, False)]
    elif spec == 'random':
        if sync:
            raise ValueError('random layouts are not drawn for wavefront pictures')
        layout = _random_layout(p, geo, rng)
    else:
        layout = []
        position = spec[0].get('start', 0) if spec else 0
        for item in spec:
            layout.append((position, item['ctus'], bool(item.get('dependent', False))))
            position += item['ctus']
        if position > geo.size_ctbs:
            raise ValueError('slice segments run past the picture')
    check_layout(geo, layout, sync)
    return layout


def _slice_fields(p, rng):
    if not p['vary_slices']:
        return {}
    low = -6 * (p['bit_depth_luma'] - 8)
    fields = {
        'slice_qp_y': rng.randint(low, 51),
        'cabac_init_flag': rng.getrandbits(1),
        'slice_sao_luma_flag': rng.getrandbits(1),
        'slice_sao_chroma_flag': rng.getrandbits(1),
        'slice_type': rng.choice((SLICE_B, SLICE_P, SLICE_I)),
        'max_num_merge_cand': rng.randint(1, 5),
    }
    return fields


def bin_limit_figures(bins, num_bytes, p):
    min_cb = 1 << p['log2_min_cb_size']
    raw_min_cu_bits = (min_cb * min_cb * p['bit_depth_luma']
                       + 2 * (min_cb // 2) * (min_cb // 2) * p['bit_depth_chroma'])
    min_cbs = (p['pic_width_in_luma_samples'] // min_cb) * (p['pic_height_in_luma_samples'] // min_cb)
    # bins <= 32/3 * bytes + raw * count / 32, scaled by 96 to stay in integers
    within = 96 * bins <= 1024 * num_bytes + 3 * raw_min_cu_bits * min_cbs
    return {
        'bins': bins,
        'bytes': num_bytes,
        'raw_min_cu_bits': raw_min_cu_bits,
        'pic_size_in_min_cbs': min_cbs,
        'limit': 32.0 / 3.0 * num_bytes + raw_min_cu_bits * min_cbs / 32.0,
        'within_limit': within,
    }


# GENERATION

def _encode_segment(descriptor, p, rng, length, inject, contexts, state, wpp=None):
    chooser = Chooser(random.Random(rng.getrandbits(64)), descriptor, p, length, inject)
    coder = ArithmeticEncoder(trace_bins=p['trace_bins'])
    walker = SliceWalker(descriptor, coder, chooser, contexts, state, trace_elements=True, wpp_in=wpp)
    walker.run()
    if walker.violation is not None:
        coder.finish_after_violation()
    record = walker.result()
    record.extra['wpp_log'] = walker.wpp_log
    rbsp = coder.rbsp()
    record.rbsp_bits = len(rbsp) * 8
    return rbsp, record


def _cut_for_truncation(record, target):
    start = 0
    for index, ctu in enumerate(record.ctus):
        end = start + ctu.bits
        if index >= target:
            boundary = (start + 7) & ~7
            if boundary < end:
                return boundary, ctu.address
        start = end
    return None, None


def _try_generate(p, seed):
    rng = random.Random(seed)
    base = descriptor_from_params(p)
    geo = geometry_for(base)
    layout = build_layout(p, geo, rng)
    inject = dict(p['inject']) if p['inject'] else None
    inject_segment = None
    if inject:
        inject_segment = inject.get('segment', len(layout) - 1)
        if inject_segment < 0:
            inject_segment += len(layout)
        if inject['code'] == 7:
            inject_segment = len(layout) - 1
            last_start, last_count, _ = layout[-1]
            if last_start + last_count != geo.size_ctbs:
                raise ValueError('violation 7 needs a last segment that reaches the picture end')
        if inject['code'] == 2 and not inject.get('kind'):
            inject['kind'] = 'trailing'
    state = PictureState(geo.width, geo.height, geo.size_ctbs)
    contexts = None
    wpp = None
    slice_fields = {}
    slice_addr = 0
    segments = []
    for index, (start, count, dependent) in enumerate(layout):
        descriptor = dict(base)
        address = geo.ts_to_rs[start]
        if not dependent:
            slice_addr = address
            slice_fields = _slice_fields(p, rng)
        descriptor.update(slice_fields)
        descriptor['slice_segment_address'] = address
        descriptor['slice_addr_rs'] = slice_addr
        descriptor['dependent_slice_segment_flag'] = 1 if dependent else 0
        descriptor['first_slice_segment_in_pic_flag'] = 1 if start == 0 else 0
        here = inject if index == inject_segment else None
        chooser_inject = here if (here and here['code'] in CHOOSER_CODES) else None
        rbsp, record = _encode_segment(descriptor, p, rng, count, chooser_inject, contexts, state, wpp)
        contexts = record.contexts
        wpp = record.wpp_contexts
        if chooser_inject and (record.violation is None or record.violation.code != here['code']):
            return None
        if chooser_inject is None and record.violation is not None:
            raise AssertionError('generator wrote an unexpected violation %r' % (record.violation,))
        zero_words = p['cabac_zero_words']
        if here and here['code'] == 8:
            cut, address = _cut_for_truncation(record, here.get('ctu', 0))
            if cut is None:
                return None
            rbsp = rbsp[:cut >> 3]
            record.violation = Violation(8, address, cut)
            zero_words = 0
        rbsp = rbsp + b'\x00\x00' * zero_words
        if here and here['code'] == 3:
            words = rng.randrange(3)
            tail = b'\x00\x00' * words
            if here.get('kind') == 'odd':
                tail += b'\x00'
            else:
                tail += bytes([rng.randint(1, 255)]) + bytes(rng.getrandbits(8) for _ in range(rng.randrange(4)))
            rbsp = rbsp + tail
        record.extra['cabac_zero_words'] = zero_words
        payload = add_emulation_prevention(rbsp)
        if here and here['code'] == 3:
            # an odd zero byte at the end gains a 0x03 from emulation
            # prevention, and that byte is the first one out of place
            offset = 2 * (words + zero_words) + (1 if here.get('kind') == 'odd' else 0)
            record.violation = Violation(3, record.ctus[-1].address, offset)
        segments.append(GeneratedSegment(descriptor, payload, record))
    picture = GeneratedPicture(segments)
    _apply_bin_limit(picture, p)
    for segment in segments:
        set_entry_points(segment)
    return picture


# ENTRY POINTS
# Clause 7.4.7.1: offsets count the escaped bytes of every substream but the last.

def substream_sizes(payload, record):
    escaped_index = []
    zeros = 0
    for index, value in enumerate(payload):
        if zeros >= 2 and value == 3:
            zeros = 0
            continue
        escaped_index.append(index)
        zeros = zeros + 1 if value == 0 else 0
    starts = [0]
    position = 0
    for number, ctu in enumerate(record.ctus):
        position += ctu.bits
        if ctu.end_of_substream and number + 1 < len(record.ctus):
            byte = position // 8
            if byte < len(escaped_index):
                starts.append(escaped_index[byte])
    ends = starts[1:] + [len(payload)]
    return [end - start for start, end in zip(starts, ends)]


def set_entry_points(segment):
    sizes = substream_sizes(segment.payload, segment.record)
    offsets = [size - 1 for size in sizes[:-1]]
    segment.record.extra['entry_point_offset_minus1'] = offsets
    segment.record.extra['offset_len_minus1'] = max([0] + [offset.bit_length() - 1 for offset in offsets])


def _picture_figures(picture, p):
    bins = sum(segment.record.totals['bins'] for segment in picture.segments)
    num_bytes = sum(len(segment.payload) + p['header_bytes'] for segment in picture.segments)
    return bin_limit_figures(bins, num_bytes, p)


def _apply_bin_limit(picture, p):
    figures = _picture_figures(picture, p)
    if p['bin_limit'] == 'meet' and not figures['within_limit']:
        last = picture.segments[-1]
        if last.record.violation is not None:
            raise ValueError('padding cannot follow an injected violation')
        base_rbsp = _rbsp_without_padding(last)
        words = last.record.extra.get('cabac_zero_words', 0)
        while True:
            words += 1
            last.payload = add_emulation_prevention(base_rbsp + b'\x00\x00' * words)
            figures = _picture_figures(picture, p)
            if figures['within_limit']:
                break
        last.record.extra['cabac_zero_words'] = words
    figures['cabac_zero_words'] = sum(segment.record.extra.get('cabac_zero_words', 0)
                                      for segment in picture.segments)
    picture.bin_limit = figures


def _rbsp_without_padding(segment):
    rbsp = remove_emulation_prevention(segment.payload)
    words = segment.record.extra.get('cabac_zero_words', 0)
    return rbsp[:len(rbsp) - 2 * words] if words else rbsp


def generate_picture(params, seed=0):
    p = default_params()
    unknown = set(params) - set(p)
    if unknown:
        raise ValueError('unknown generator parameters: ' + ', '.join(sorted(unknown)))
    p.update(params)
    if p['inject'] and p['inject'].get('code') not in range(1, 9):
        raise ValueError('violation codes run from 1 to 8')
    for attempt in range(40):
        picture = _try_generate(p, seed * 7919 + attempt)
        if picture is not None:
            return picture
    raise ValueError('the requested violation could not be placed in this configuration')


def generate_segment(params, seed=0, index=0):
    picture = generate_picture(params, seed)
    segment = picture.segments[index]
    return segment.descriptor, segment.payload, segment.record


# RANDOM CONFIGURATIONS

def random_params(seed, **fixed):
    r = random.Random(seed)
    ctb = r.choice((4, 5, 6))
    min_cb = r.randint(3, ctb)
    min_tb = r.randint(2, min_cb - 1)
    max_tb = r.randint(min_tb, min(ctb, 5))
    min_size = 1 << min_cb
    ctb_size = 1 << ctb
    width = min_size * r.randint(1, max(1, (ctb_size * r.randint(1, 6)) // min_size))
    height = min_size * r.randint(1, max(1, (ctb_size * r.randint(1, 4)) // min_size))
    bit_depth_luma = r.choice((8, 8, 10))
    bit_depth_chroma = r.choice((8, bit_depth_luma, 10))
    p = {
        'pic_width_in_luma_samples': width,
        'pic_height_in_luma_samples': height,
        'log2_ctb_size': ctb,
        'log2_min_cb_size': min_cb,
        'log2_min_tb_size': min_tb,
        'log2_max_tb_size': max_tb,
        'max_transform_hierarchy_depth_inter': r.randint(0, ctb - min_tb),
        'max_transform_hierarchy_depth_intra': r.randint(0, ctb - min_tb),
        'bit_depth_luma': bit_depth_luma,
        'bit_depth_chroma': bit_depth_chroma,
        'amp_enabled_flag': r.getrandbits(1),
        'slice_sao_luma_flag': r.getrandbits(1),
        'slice_sao_chroma_flag': r.getrandbits(1),
        'transquant_bypass_enabled_flag': r.getrandbits(1),
        'transform_skip_enabled_flag': r.getrandbits(1),
        'sign_data_hiding_enabled_flag': r.getrandbits(1),
        'cu_qp_delta_enabled_flag': r.getrandbits(1),
        'diff_cu_qp_delta_depth': r.randint(0, ctb - min_cb),
        'slice_type': r.choice((SLICE_B, SLICE_P, SLICE_I)),
        'cabac_init_flag': r.getrandbits(1),
        'slice_qp_y': r.randint(-6 * (bit_depth_luma - 8), 51),
        'num_ref_idx_l0_active_minus1': r.choice((0, 0, 1, r.randint(0, 14))),
        'num_ref_idx_l1_active_minus1': r.choice((0, 0, 1, r.randint(0, 14))),
        'mvd_l1_zero_flag': r.getrandbits(1),
        'max_num_merge_cand': r.randint(1, 5),
        'density': r.choice((0.0, 0.2, 0.5, 0.8, r.random())),
        'extreme_values': r.choice((0.0, 0.02, 0.1)),
    }
    pcm_low = min(min_cb, 5)
    pcm_high = min(ctb, 5)
    if r.random() < 0.5 and pcm_low <= pcm_high:
        pcm_min = r.randint(pcm_low, pcm_high)
        p.update({
            'pcm_enabled_flag': 1,
            'pcm_bit_depth_luma': r.randint(1, bit_depth_luma),
            'pcm_bit_depth_chroma': r.randint(1, bit_depth_chroma),
            'log2_min_pcm_cb_size': pcm_min,
            'log2_max_pcm_cb_size': r.randint(pcm_min, pcm_high),
        })
    width_ctbs = -(-width // ctb_size)
    height_ctbs = -(-height // ctb_size)
    if r.random() < 0.4 and width_ctbs * height_ctbs > 1:
        p['tiles_enabled_flag'] = 1
        columns = r.randint(1, min(width_ctbs, 4))
        rows = r.randint(1, min(height_ctbs, 4))
        if r.random() < 0.5:
            p['tile_columns'] = columns
            p['tile_rows'] = rows
        else:
            p['tile_column_widths'] = _random_split(r, width_ctbs, columns)
            p['tile_row_heights'] = _random_split(r, height_ctbs, rows)
    if r.random() < 0.5:
        p['segments'] = 'random'
        p['vary_slices'] = r.random() < 0.5
    p.update(fixed)
    return p


def _random_split(r, total, parts):
    cuts = sorted(r.sample(range(1, total), parts - 1)) if parts > 1 else []
    bounds = [0] + cuts + [total]
    return [bounds[index + 1] - bounds[index] for index in range(parts)]
