import dataclasses
from dataclasses import dataclass, field

NUM_LANES = 3
REVISION = 0
REVISION_WAVEFRONT = 1
MAX_SLICE_BYTES = 512
MAX_TABLE_BEATS = 128
TABLE_WORDS = 256
INIT_TABLE_WORDS = 117
WORD_MASK = (1 << 64) - 1

# PACKET TYPES
NULL = 0x00
TABLE_LOAD = 0x01
LANE_ENABLE = 0x02
RULE_MASK = 0x03
READ_BACK = 0x04
SLICE_START = 0x10
SUBSTREAM_START = 0x11
PAYLOAD = 0x12
LANE_TYPES = (SLICE_START, SUBSTREAM_START, PAYLOAD)

# READ-BACK TARGETS
TARGET_TABLE = 0
TARGET_REGISTERS = 1

# RECORD TAGS
TAG_CTU = 0x1
TAG_SUMMARY_ADDRESS = 0x4
TAG_SUMMARY_BINS = 0x5
TAG_SUMMARY_TERMINATE = 0x6
TAG_SUMMARY_CYCLES = 0x7
TAG_SUMMARY_START = 0x8
TAG_SUMMARY_END = 0x9
TAG_VIOLATION = 0xC

# SEGMENT STATUS
COMPLETE = 0
VIOLATION = 1
UNCHECKED = 2
UNSUPPORTED = 3

# BIN-COUNT CHECK RESULT
CHECK_NOT_MADE = 0
CHECK_WITHIN = 1
CHECK_OVER = 2
CHECK_EXCLUDED = 3

# RULE CLASSES
CLASS_SYNTAX = 0
CLASS_INIT = 1
CLASS_BIN_COUNT = 2

# SYNTAX CODE OF THE WAVEFRONT REVISION
SUBSTREAM_LENGTH = 9

# SLICE TYPES
SLICE_B = 0
SLICE_P = 1
SLICE_I = 2


class ModelError(Exception):
    """The stimulus leaves the block's output undetermined or is outside what the model covers."""


def bits_of(value, width):
    return value & ((1 << width) - 1)


def field_mask(low, high):
    return ((1 << (high - low + 1)) - 1) << low


def signed(value, width):
    value = bits_of(value, width)
    if value >> (width - 1):
        value -= 1 << width
    return value


# SLICE DESCRIPTOR

@dataclass
class Tile:
    column: int = 0
    width: int = 0
    row: int = 0
    height: int = 0

    def words(self):
        return [bits_of(self.column, 10) | bits_of(self.width, 10) << 16,
                bits_of(self.row, 10) | bits_of(self.height, 10) << 16]

    @classmethod
    def from_words(cls, word6, word7):
        return cls(column=bits_of(word6, 10), width=bits_of(word6 >> 16, 10),
                   row=bits_of(word7, 10), height=bits_of(word7 >> 16, 10))


# (name, word, low bit, width); SliceQpY is two's complement
DESCRIPTOR_FIELDS = [
    ("pic_width_in_luma_samples", 0, 0, 16),
    ("pic_height_in_luma_samples", 0, 16, 16),
    ("CtbLog2SizeY", 1, 0, 3),
    ("MinCbLog2SizeY", 1, 3, 3),
    ("Log2MinTrafoSize", 1, 6, 3),
    ("Log2MaxTrafoSize", 1, 9, 3),
    ("max_transform_hierarchy_depth_inter", 1, 12, 3),
    ("max_transform_hierarchy_depth_intra", 1, 15, 3),
    ("bit_depth_luma_minus8", 1, 18, 3),
    ("bit_depth_chroma_minus8", 1, 21, 3),
    ("pcm_sample_bit_depth_luma_minus1", 1, 24, 4),
    ("pcm_sample_bit_depth_chroma_minus1", 1, 28, 4),
    ("amp_enabled_flag", 2, 0, 1),
    ("slice_sao_luma_flag", 2, 1, 1),
    ("slice_sao_chroma_flag", 2, 2, 1),
    ("pcm_enabled_flag", 2, 3, 1),
    ("Log2MinIpcmCbSizeY", 2, 4, 3),
    ("Log2MaxIpcmCbSizeY", 2, 7, 3),
    ("transquant_bypass_enabled_flag", 2, 10, 1),
    ("transform_skip_enabled_flag", 2, 11, 1),
    ("sign_data_hiding_enabled_flag", 2, 12, 1),
    ("cu_qp_delta_enabled_flag", 2, 13, 1),
    ("diff_cu_qp_delta_depth", 2, 14, 2),
    ("slice_type", 2, 16, 2),
    ("cabac_init_flag", 2, 18, 1),
    ("SliceQpY", 2, 19, 7),
    ("mvd_l1_zero_flag", 2, 26, 1),
    ("MaxNumMergeCand", 2, 27, 3),
    ("entropy_coding_sync_enabled_flag", 2, 30, 1),
    ("tiles_enabled_flag", 2, 31, 1),
    ("num_ref_idx_l0_active_minus1", 3, 0, 4),
    ("num_ref_idx_l1_active_minus1", 3, 4, 4),
    ("dependent_slice_segment_flag", 3, 8, 1),
    ("first_slice_segment_in_pic_flag", 3, 9, 1),
    ("header_bytes", 3, 12, 20),
    ("slice_segment_address", 4, 0, 18),
    ("SliceAddrRs", 5, 0, 18),
]


@dataclass
class Descriptor:
    pic_width_in_luma_samples: int = 64
    pic_height_in_luma_samples: int = 64
    CtbLog2SizeY: int = 4
    MinCbLog2SizeY: int = 3
    Log2MinTrafoSize: int = 2
    Log2MaxTrafoSize: int = 4
    max_transform_hierarchy_depth_inter: int = 1
    max_transform_hierarchy_depth_intra: int = 1
    bit_depth_luma_minus8: int = 0
    bit_depth_chroma_minus8: int = 0
    pcm_sample_bit_depth_luma_minus1: int = 7
    pcm_sample_bit_depth_chroma_minus1: int = 7
    amp_enabled_flag: int = 0
    slice_sao_luma_flag: int = 0
    slice_sao_chroma_flag: int = 0
    pcm_enabled_flag: int = 0
    Log2MinIpcmCbSizeY: int = 3
    Log2MaxIpcmCbSizeY: int = 3
    transquant_bypass_enabled_flag: int = 0
    transform_skip_enabled_flag: int = 0
    sign_data_hiding_enabled_flag: int = 0
    cu_qp_delta_enabled_flag: int = 0
    diff_cu_qp_delta_depth: int = 0
    slice_type: int = SLICE_I
    cabac_init_flag: int = 0
    SliceQpY: int = 32
    mvd_l1_zero_flag: int = 0
    MaxNumMergeCand: int = 5
    entropy_coding_sync_enabled_flag: int = 0
    tiles_enabled_flag: int = 0
    num_ref_idx_l0_active_minus1: int = 0
    num_ref_idx_l1_active_minus1: int = 0
    dependent_slice_segment_flag: int = 0
    first_slice_segment_in_pic_flag: int = 1
    header_bytes: int = 0
    slice_segment_address: int = 0
    SliceAddrRs: int = 0
    tile: Tile = field(default_factory=Tile)

    def words(self):
        words = [0] * 8
        for name, index, low, width in DESCRIPTOR_FIELDS:
            words[index] |= bits_of(getattr(self, name), width) << low
        words[6], words[7] = self.tile.words()
        return words

    @classmethod
    def from_words(cls, words):
        values = {}
        for name, index, low, width in DESCRIPTOR_FIELDS:
            values[name] = bits_of(words[index] >> low, width)
        values["SliceQpY"] = signed(values["SliceQpY"], 7)
        values["tile"] = Tile.from_words(words[6], words[7])
        return cls(**values)

    def replace(self, **changes):
        return dataclasses.replace(self, **changes)

    @classmethod
    def from_dict(cls, values):
        """From a dictionary with the field names above and flat tile fields, as the stream
        header parser gives."""
        names = {name for name, _, _, _ in DESCRIPTOR_FIELDS}
        tile = Tile(column=values["tile_first_column"], width=values["tile_width"],
                    row=values["tile_first_row"], height=values["tile_height"])
        return cls(tile=tile, **{name: values[name] for name in names if name in values})

    @property
    def ctb_size(self):
        return 1 << self.CtbLog2SizeY

    @property
    def width_in_ctbs(self):
        return -(-self.pic_width_in_luma_samples // self.ctb_size)

    @property
    def height_in_ctbs(self):
        return -(-self.pic_height_in_luma_samples // self.ctb_size)

    @property
    def size_in_ctbs(self):
        return self.width_in_ctbs * self.height_in_ctbs

    @property
    def bit_depth_luma(self):
        return 8 + self.bit_depth_luma_minus8

    @property
    def bit_depth_chroma(self):
        return 8 + self.bit_depth_chroma_minus8

    @property
    def qp_bd_offset_luma(self):
        return 6 * self.bit_depth_luma_minus8

    def init_type(self):
        if self.slice_type == SLICE_I:
            return 0
        if self.slice_type == SLICE_P:
            return 2 if self.cabac_init_flag else 1
        return 1 if self.cabac_init_flag else 2


def unsupported(descriptor, tile=None, revision=REVISION):
    """Returns the first reason that makes the descriptor unsupported, or None."""
    d = descriptor
    tile = tile or d.tile
    width = d.pic_width_in_luma_samples
    height = d.pic_height_in_luma_samples
    ctb = d.CtbLog2SizeY
    min_cb = d.MinCbLog2SizeY
    min_tb = d.Log2MinTrafoSize
    max_tb = d.Log2MaxTrafoSize
    if width == 0 or width > 8192:
        return "width"
    if height == 0 or height > 4352:
        return "height"
    if not 4 <= ctb <= 6 or not 3 <= min_cb <= 6 or not 2 <= min_tb <= 5 or not 2 <= max_tb <= 5:
        return "log2 size range"
    if width % (1 << min_cb) or height % (1 << min_cb):
        return "size not a multiple of the minimum CB"
    if min_cb > ctb:
        return "minimum CB larger than the CTB"
    if min_tb >= min_cb:
        return "minimum transform not smaller than the minimum CB"
    if max_tb < min_tb or max_tb > min(ctb, 5):
        return "maximum transform size"
    if d.max_transform_hierarchy_depth_inter > ctb - min_tb:
        return "inter hierarchy depth"
    if d.max_transform_hierarchy_depth_intra > ctb - min_tb:
        return "intra hierarchy depth"
    if d.bit_depth_luma > 10 or d.bit_depth_chroma > 10:
        return "bit depth"
    if (d.pcm_sample_bit_depth_luma_minus1 + 1 > d.bit_depth_luma
            or d.pcm_sample_bit_depth_chroma_minus1 + 1 > d.bit_depth_chroma):
        return "PCM bit depth"
    if d.pcm_enabled_flag:
        low = d.Log2MinIpcmCbSizeY
        high = d.Log2MaxIpcmCbSizeY
        if not 3 <= low <= min(ctb, 5) or not 3 <= high <= min(ctb, 5) or low > high:
            return "PCM CB sizes"
    if d.diff_cu_qp_delta_depth > ctb - min_cb:
        return "diff_cu_qp_delta_depth"
    if d.slice_type == 3:
        return "slice_type"
    if d.MaxNumMergeCand == 0 or d.MaxNumMergeCand > 5:
        return "MaxNumMergeCand"
    if d.num_ref_idx_l0_active_minus1 > 14 or d.num_ref_idx_l1_active_minus1 > 14:
        return "reference count"
    if tile_outside(d, tile):
        return "tile"
    if d.entropy_coding_sync_enabled_flag and revision < REVISION_WAVEFRONT:
        return "entropy_coding_sync_enabled_flag"
    return None


def tile_outside(descriptor, tile):
    if tile.width == 0 or tile.height == 0:
        return True
    return (tile.column + tile.width > descriptor.width_in_ctbs
            or tile.row + tile.height > descriptor.height_in_ctbs)


def next_ctb(descriptor, tile, address):
    """Raster address of the CTB after `address` in tile scan, or the picture size after the last."""
    columns = descriptor.width_in_ctbs
    x = address % columns
    y = address // columns
    if x + 1 < tile.column + tile.width:
        return address + 1
    if y + 1 < tile.row + tile.height:
        return (y + 1) * columns + tile.column
    if tile.column + tile.width < columns:
        return tile.row * columns + tile.column + tile.width
    if tile.row + tile.height < descriptor.height_in_ctbs:
        return (tile.row + tile.height) * columns
    return descriptor.size_in_ctbs


# PACKET BUILDER
# A beat is (last, keep, data) and a packet is a list of beats.

def header(kind, lane=0, last=0, commit=0, length=0, argument=0):
    return (bits_of(kind, 8) | bits_of(lane, 4) << 8 | bits_of(last, 1) << 12
            | bits_of(commit, 1) << 13 | bits_of(length, 16) << 16 | bits_of(argument, 32) << 32)


def packet(head, body=()):
    beats = [(0xFF, head)] + list(body)
    return [(int(index == len(beats) - 1), keep, data) for index, (keep, data) in enumerate(beats)]


def byte_beats(data):
    for start in range(0, len(data), 8):
        chunk = bytes(data[start:start + 8])
        yield (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")


def word_beats(words):
    words = list(words)
    if len(words) % 2:
        words.append(0)
    for index in range(0, len(words), 2):
        yield 0xFF, bits_of(words[index], 32) | bits_of(words[index + 1], 32) << 32


def null_packet():
    return packet(header(NULL))


def lane_enable_packet(mask):
    return packet(header(LANE_ENABLE, argument=mask))


def rule_mask_packet(lane, mask):
    return packet(header(RULE_MASK, lane=lane, argument=mask))


def read_back_packet(target, address, count):
    assert 1 <= count <= 16
    return packet(header(READ_BACK, argument=bits_of(target, 2) | bits_of(address, 8) << 8
                         | (count - 1) << 16))


def table_load_packets(words, address=0, beats_per_packet=MAX_TABLE_BEATS, commit=True):
    """Table words from `address` on, in packets of at most `beats_per_packet` data beats."""
    words = list(words)
    if len(words) % 2:
        words.append(0)
    step = 2 * beats_per_packet
    packets = []
    for start in range(0, len(words), step):
        chunk = words[start:start + step]
        final = start + step >= len(words)
        head = header(TABLE_LOAD, commit=int(commit and final), length=4 * len(chunk),
                      argument=address + start)
        packets.append(packet(head, word_beats(chunk)))
    return packets


def segment_packets(lane, descriptor, substreams, packet_bytes=MAX_SLICE_BYTES):
    """Lane packets of one slice segment.

    `substreams` is a list of (tile, data) with the slice data of each substream. Each substream
    starts its own packet, and the packet that carries the segment's final byte has `last` set.
    """
    assert 1 <= packet_bytes <= MAX_SLICE_BYTES
    packets = []
    offset = 0
    for index, (tile, data) in enumerate(substreams):
        chunks = [data[start:start + packet_bytes] for start in range(0, len(data), packet_bytes)]
        chunks = chunks or [b""]
        for number, chunk in enumerate(chunks):
            final = index == len(substreams) - 1 and number == len(chunks) - 1
            if number == 0 and index == 0:
                head = header(SLICE_START, lane=lane, last=int(final), length=len(chunk))
                body = list(word_beats(descriptor.words())) + list(byte_beats(chunk))
            elif number == 0:
                head = header(SUBSTREAM_START, lane=lane, last=int(final), length=len(chunk),
                              argument=offset)
                body = list(word_beats(tile.words())) + list(byte_beats(chunk))
            else:
                head = header(PAYLOAD, lane=lane, last=int(final), length=len(chunk))
                body = list(byte_beats(chunk))
            packets.append(packet(head, body))
        offset += len(data)
    return packets


def packet_type(beats):
    return bits_of(beats[0][2], 8)


def packet_lane(beats):
    return bits_of(beats[0][2] >> 8, 4)


# RECORD WORDS

CTU_TIME_MASK = field_mask(35, 59)


def ctu_record(bins, bits, end_of_segment, end_of_substream, pcm):
    word = (TAG_CTU << 60 | min(bins, 0xFFFF) | min(bits, 0xFFFF) << 16
            | int(end_of_segment) << 32 | int(end_of_substream) << 33 | int(pcm) << 34)
    return word, WORD_MASK & ~CTU_TIME_MASK


def violation_record(rule_class, code, address, detail, detail_known=True):
    word = (TAG_VIOLATION << 60 | rule_class | code << 4 | bits_of(address, 18) << 8
            | bits_of(detail, 34) << 26)
    mask = WORD_MASK if detail_known else WORD_MASK & ~field_mask(26, 59)
    return word, mask


@dataclass
class Summary:
    address: int = 0
    ctus: int = 0
    status: int = COMPLETE
    completed_picture: int = 0
    bin_check: int = CHECK_NOT_MADE
    regular: int = 0
    bypass: int = 0
    terminate: int = 0
    bytes: int = 0
    bins_known: bool = True
    bytes_known: bool = True
    picture_known: bool = True
    pcm_bits: tuple = ()              # bits read by each PCM unit, for the throughput figure only

    def records(self):
        first = (TAG_SUMMARY_ADDRESS << 60 | bits_of(self.address, 18) | bits_of(self.ctus, 18) << 18
                 | self.status << 36 | self.completed_picture << 39 | self.bin_check << 40)
        first_mask = WORD_MASK
        if not self.picture_known:
            first_mask &= ~field_mask(39, 41)
        bins = TAG_SUMMARY_BINS << 60 | bits_of(self.regular, 30) | bits_of(self.bypass, 30) << 30
        terminate = TAG_SUMMARY_TERMINATE << 60 | bits_of(self.terminate, 24)
        bins_mask = WORD_MASK
        terminate_mask = WORD_MASK & ~field_mask(24, 59)
        if not self.bins_known:
            bins_mask = field_mask(60, 63)
            terminate_mask = field_mask(60, 63)
        start = TAG_SUMMARY_START << 60 | bits_of(self.bytes, 28) << 32
        start_mask = WORD_MASK & ~field_mask(0, 31)
        if not self.bytes_known:
            start_mask = field_mask(60, 63)
        return [
            (first, first_mask),
            (bins, bins_mask),
            (terminate, terminate_mask),
            (TAG_SUMMARY_CYCLES << 60, field_mask(48, 63)),
            (start, start_mask),
            (TAG_SUMMARY_END << 60, field_mask(32, 63)),
        ]


# BIN-COUNT BOUND

def bin_count_within(bins, total_bytes, descriptor):
    """ITU-T H.265, clause 9.3.1, bound for 4:2:0, scaled by 192."""
    d = descriptor
    raw = 3 * d.pic_width_in_luma_samples * d.pic_height_in_luma_samples * (
        2 * d.bit_depth_luma + d.bit_depth_chroma)
    return 192 * bins <= 2048 * total_bytes + raw


# DECODER RESULT
# The slice-data decoder is supplied by the caller and returns a Decoded.

@dataclass
class Ctu:
    address: int
    bins: int
    bits: int
    end_of_segment: bool = False
    end_of_substream: bool = False
    pcm: bool = False
    pcm_bits: tuple = ()
    regular: int = 0
    bypass: int = 0
    terminate: int = 0


@dataclass
class Decoded:
    ctus: list
    regular: int
    bypass: int
    terminate: int
    violation: tuple = None           # (code, address, detail)
    carry: object = None              # state for a following dependent segment
    next_address: int = 0


# Syntax details as the interface note gives them. The slice-data model reports a long
# coeff_abs_level_remaining prefix as code 6 with detail 0, and the offset of the first
# byte out of place for code 3, where the lane reports the prefix length and 0.
REMAINING_PREFIX_LIMIT = 32
# A value beyond the 34-bit detail field reads as the field's nearest limit.
DETAIL_LIMIT = 1 << 33


def syntax_detail(code, detail):
    if code == 3:
        return 0
    if code == 6 and detail == 0:
        return REMAINING_PREFIX_LIMIT
    return min(max(detail, -DETAIL_LIMIT), DETAIL_LIMIT - 1)


# Violations that are found at a defined bin or bit, so the bins before them are exact.
# For the others the note leaves open at which bin of the element the check fires.
BINS_KNOWN_SYNTAX = {1, 2, 3, 7, SUBSTREAM_LENGTH}


def entry_point_check(d, segment, decoded):
    """Wavefront revision: at each substream start the slice data bytes received for the
    segment must equal the packet's entry point, else the segment stops there."""
    position = 0
    for number, (tile, data) in enumerate(segment.substreams[:-1]):
        position += len(data)
        argument = segment.entry_points[number]
        if argument == position:
            continue
        ends = [index for index, ctu in enumerate(decoded.ctus) if ctu.end_of_substream]
        if len(ends) <= number:
            return decoded
        ctus = decoded.ctus[:ends[number] + 1]
        address = next_ctb(d, tile, ctus[-1].address)
        return dataclasses.replace(
            decoded, ctus=ctus, regular=sum(ctu.regular for ctu in ctus),
            bypass=sum(ctu.bypass for ctu in ctus), terminate=sum(ctu.terminate for ctu in ctus),
            violation=(SUBSTREAM_LENGTH, address, position - argument), carry=None, next_address=address)
    return decoded


# LANE

@dataclass
class Segment:
    index: int
    descriptor_words: list
    substreams: list = field(default_factory=list)   # [Tile, bytearray]
    entry_points: list = field(default_factory=list) # argument of each substream-start packet
    bytes: int = 0
    ended: bool = False


@dataclass
class Picture:
    seen_first: bool
    excluded: bool = False
    bins: int = 0
    bytes: int = 0


@dataclass
class Previous:
    """What a dependent segment needs of the lane's last decoded segment."""
    next_address: int
    slice_address: int
    carry: object
    completed_picture: bool
    size: tuple                       # (pic_width_in_luma_samples, pic_height_in_luma_samples)


@dataclass
class SectionResult:
    records: list                     # per lane, [(word, mask)]
    replies: list                     # reply data beats
    requests: list                    # (target, first address, count) of each reply
    totals: list                      # per lane, (regular, bypass, terminate)
    segments: list                    # per lane, [(Descriptor, Summary, first word)]
    errors: int = 0


class Lane:
    def __init__(self, number, decoder, table_values, revision=REVISION):
        self.number = number
        self.revision = revision
        self.decoder = decoder
        self.table_values = table_values
        self.records = []
        self.segments = []
        self.resync = False
        self.previous = None          # Previous of the last decoded segment
        self.picture = None
        self.totals = [0, 0, 0]
        self.decoded = {}

    def run(self, segment, masks, table_state):
        """Runs one segment under every rule mask that it may take, which must agree."""
        outcomes = [self.decide(segment, mask, table_state) for mask in masks]
        words, summary, after = outcomes[0]
        for other in outcomes[1:]:
            if other[0] != words:
                raise ModelError(f"lane {self.number}: segment {segment.index} depends on when "
                                 "it takes its rule mask")
        self.resync, self.previous, self.picture, totals = after
        self.segments.append((Descriptor.from_words(segment.descriptor_words), summary, len(self.records)))
        self.records.extend(words)
        for index in range(3):
            self.totals[index] += totals[index]

    def decide(self, segment, rule_mask, table_state):
        d = Descriptor.from_words(segment.descriptor_words)
        words = []
        summary = Summary(address=d.slice_segment_address)
        resync = self.resync
        previous = self.previous
        totals = (0, 0, 0)

        # picture bookkeeping
        if d.first_slice_segment_in_pic_flag:
            picture = Picture(seen_first=True)
        elif self.picture is None:
            picture = Picture(seen_first=False)
        else:
            picture = dataclasses.replace(self.picture)
        picture.bytes += segment.bytes + d.header_bytes

        # An unchecked or unsupported segment reports 0 bytes, and one stopped by an
        # initialization violation leaves its bytes open.
        def skipped(status):
            summary.status = status
            summary.bytes_known = status != VIOLATION
            picture.excluded = True
            return words + summary.records(), summary, (resync, None, picture, totals)

        # verdict
        if resync and d.dependent_slice_segment_flag:
            return skipped(UNCHECKED)
        resync = False
        if unsupported(d, revision=self.revision):
            return skipped(UNSUPPORTED)
        init_violation = self.init_check(d, previous, table_state)
        if init_violation:
            code, detail, known = init_violation
            if not rule_mask & 1 << CLASS_INIT:
                words.append(violation_record(CLASS_INIT, code, d.slice_segment_address, detail, known))
            resync = True
            return skipped(VIOLATION)

        # decode
        carry = previous.carry if d.dependent_slice_segment_flag else None
        key = (segment.index, id(carry))
        if key not in self.decoded:
            self.decoded[key] = self.decoder(d, segment, carry, self.table_values(table_state, d))
        decoded = self.decoded[key]
        if self.revision >= REVISION_WAVEFRONT:
            decoded = entry_point_check(d, segment, decoded)
        totals = (decoded.regular, decoded.bypass, decoded.terminate)
        picture.bins += sum(totals)
        for ctu in decoded.ctus:
            words.append(ctu_record(ctu.bins, ctu.bits, ctu.end_of_segment, ctu.end_of_substream, ctu.pcm))
        summary.ctus = len(decoded.ctus)
        summary.pcm_bits = tuple(bits for ctu in decoded.ctus for bits in ctu.pcm_bits)
        summary.regular, summary.bypass, summary.terminate = totals

        if decoded.violation:
            code, address, detail = decoded.violation
            if not rule_mask & 1 << CLASS_SYNTAX:
                words.append(violation_record(CLASS_SYNTAX, code, address, syntax_detail(code, detail)))
            summary.status = VIOLATION
            summary.bins_known = code in BINS_KNOWN_SYNTAX
            summary.bytes_known = False
            # Whether a violation found in the picture's last CTU still completes the
            # picture and makes the bin-count check is open.
            summary.picture_known = address != d.size_in_ctbs - 1
            picture.excluded = True
            return words + summary.records(), summary, (True, None, picture, totals)

        last = decoded.ctus[-1].address if decoded.ctus else None
        summary.bytes = segment.bytes + d.header_bytes
        if last == d.size_in_ctbs - 1:
            summary.completed_picture = 1
            if picture.excluded or not picture.seen_first:
                summary.bin_check = CHECK_EXCLUDED
            elif bin_count_within(picture.bins, picture.bytes, d):
                summary.bin_check = CHECK_WITHIN
            else:
                summary.bin_check = CHECK_OVER
                if not rule_mask & 1 << CLASS_BIN_COUNT:
                    words.append(violation_record(CLASS_BIN_COUNT, 1, last, picture.bins))
            picture = None
        previous = Previous(decoded.next_address, d.SliceAddrRs, decoded.carry, bool(summary.completed_picture),
                            (d.pic_width_in_luma_samples, d.pic_height_in_luma_samples))
        return words + summary.records(), summary, (resync, previous, picture, totals)

    def init_check(self, d, previous, table_state):
        """Class 1 checks in code order: (code, detail, detail known) or None."""
        if not -d.qp_bd_offset_luma <= d.SliceQpY <= 51:
            return 1, d.SliceQpY, True
        if d.slice_type == SLICE_I and d.cabac_init_flag:
            return 2, 1, True
        if d.dependent_slice_segment_flag:
            if (previous is None or previous.next_address != d.slice_segment_address
                    or previous.slice_address != d.SliceAddrRs or previous.completed_picture
                    or previous.size != (d.pic_width_in_luma_samples, d.pic_height_in_luma_samples)):
                return 3, d.slice_segment_address, False
        if not table_state[1]:
            return 4, 0, False
        return None


# BLOCK

class Leveret:
    """The block from the release of rst_core_n: feed it one section's beats."""

    def __init__(self, decoder, table_values, num_lanes=NUM_LANES, table=None, revision=REVISION):
        self.num_lanes = num_lanes
        self.revision = revision
        self.decoder = decoder
        self.table_values = table_values
        self.table = list(table) if table else [None] * TABLE_WORDS
        self.valid = False
        self.enables = 0
        self.masks = [0] * num_lanes
        self.errors = 0
        self.replies = []
        self.requests = []
        self.events = [[] for _ in range(num_lanes)]
        self.mask_history = [[(0, 0)] for _ in range(num_lanes)]
        self.table_history = [(0, self.table_state())]
        self.index = 0

    def table_state(self):
        return tuple(self.table[:INIT_TABLE_WORDS]), self.valid

    # INTAKE

    def run(self, beats):
        synchronized = False
        current = []
        for beat in beats:
            if not synchronized:
                synchronized = bool(beat[0])
                continue
            current.append(beat)
            if beat[0]:
                self.index += 1
                self.take(current)
                current = []
        if current:
            raise ModelError("section ends inside a packet")
        return self.finish()

    def take(self, beats):
        head = beats[0][2]
        body = beats[1:]
        kind = bits_of(head, 8)
        lane = bits_of(head >> 8, 4)
        last = bits_of(head >> 12, 1)
        commit = bits_of(head >> 13, 1)
        length = bits_of(head >> 16, 16)
        argument = bits_of(head >> 32, 32)

        if kind in (NULL, LANE_ENABLE, RULE_MASK, READ_BACK) and body:
            raise ModelError("header-only packet with data beats")
        if kind == NULL:
            return
        if kind == TABLE_LOAD:
            self.table_load(body, length, argument, commit)
            return
        if kind == LANE_ENABLE:
            self.enables = bits_of(argument, self.num_lanes)
            return
        if kind == RULE_MASK:
            if lane < self.num_lanes:
                self.masks[lane] = bits_of(argument, 3)
                self.mask_history[lane].append((self.index, self.masks[lane]))
            return
        if kind == READ_BACK:
            self.read_back(argument)
            return
        if kind not in LANE_TYPES or lane >= self.num_lanes or not self.enables >> lane & 1:
            return

        # lane packet: framing beats, then slice data
        framing = {SLICE_START: 4, SUBSTREAM_START: 1, PAYLOAD: 0}[kind]
        if any(keep != 0xFF for _, keep, _ in beats[:-1]):
            raise ModelError("partial beat inside a packet")
        if len(body) < framing:
            raise ModelError("lane packet shorter than its framing beats")
        words = []
        for _, _, data in body[:framing]:
            words += [bits_of(data, 32), bits_of(data >> 32, 32)]
        data = bytearray()
        for _, keep, value in body[framing:]:
            count = bin(keep).count("1")
            if keep != (1 << count) - 1:
                raise ModelError("tkeep not contiguous")
            data += value.to_bytes(8, "little")[:count]
        if length > MAX_SLICE_BYTES or len(data) != length:
            self.errors = min(self.errors + 1, 0xFFFF)
            return
        self.events[lane].append((kind, self.index, words, bytes(data), last, argument))

    def table_load(self, body, length, address, commit):
        if length != 8 * len(body) or len(body) > MAX_TABLE_BEATS or not body:
            raise ModelError("table load with a length that its beats do not match")
        address = bits_of(address, 8)
        if address + 2 * len(body) > TABLE_WORDS:
            raise ModelError("table load past the last word")
        for _, keep, data in body:
            if keep != 0xFF:
                raise ModelError("partial table beat")
            self.table[address] = bits_of(data, 32)
            self.table[address + 1] = bits_of(data >> 32, 32)
            address += 2
        if commit:
            self.valid = True
        self.table_history.append((self.index, self.table_state()))

    def registers(self, address):
        if address == 0:
            return self.enables
        if address == 1:
            return int(self.valid) | self.errors << 16
        if 2 <= address < 2 + self.num_lanes:
            return self.masks[address - 2]
        if address == 8:
            return self.num_lanes
        if address == 9:
            return self.revision
        return 0

    def read_back(self, argument):
        target = bits_of(argument, 2)
        first = bits_of(argument >> 8, 8)
        count = bits_of(argument >> 16, 4) + 1
        if target not in (TARGET_TABLE, TARGET_REGISTERS):
            raise ModelError("read-back of an unassigned target")
        self.requests.append((target, first, count))
        for offset in range(count):
            address = (first + offset) & 0xFF
            if target == TARGET_TABLE:
                value = self.table[address]
                if value is None:
                    raise ModelError(f"read-back of table word {address}, which the section has not written")
            else:
                value = self.registers(address)
            self.replies.append(bits_of(value, 32) | address << 40 | target << 48)

    # LANES

    def finish(self):
        lanes = [Lane(number, self.decoder, self.table_values, self.revision) for number in range(self.num_lanes)]
        for number, lane in enumerate(lanes):
            for segment in self.segments(number):
                masks = self.possible_masks(number, segment.index)
                lane.run(segment, masks, self.segment_table(segment.index))
        return SectionResult(records=[lane.records for lane in lanes], replies=self.replies,
                             requests=self.requests,
                             totals=[tuple(lane.totals) for lane in lanes],
                             segments=[lane.segments for lane in lanes], errors=self.errors)

    def segments(self, number):
        segment = None
        found = []
        for kind, index, words, data, last, argument in self.events[number]:
            if kind == SLICE_START:
                segment = Segment(index=index, descriptor_words=words)
                segment.substreams.append([Tile.from_words(words[6], words[7]), bytearray(data)])
                found.append(segment)
            elif segment is None:
                raise ModelError(f"lane {number}: data before the first slice start")
            elif segment.ended:
                raise ModelError(f"lane {number}: data after the end of a segment")
            elif kind == SUBSTREAM_START:
                segment.substreams.append([Tile.from_words(words[0], words[1]), bytearray(data)])
                segment.entry_points.append(argument)
            else:
                segment.substreams[-1][1] += data
            segment.bytes += len(data)
            segment.ended = segment.ended or bool(last)
        if segment and not segment.ended:
            raise ModelError(f"lane {number}: the last segment never ends")
        return found

    def possible_masks(self, number, index):
        history = self.mask_history[number]
        masks = [mask for at, mask in history if at <= index][-1:]
        masks += [mask for at, mask in history if at > index]
        return sorted(set(masks))

    def segment_table(self, index):
        # A segment can start at any time after its slice-start packet, so every table state
        # from then on must give it the same start: all invalid, or all valid with one content.
        states = [state for at, state in self.table_history if at <= index][-1:]
        states += [state for at, state in self.table_history if at > index]
        if all(not valid for _, valid in states):
            return states[0]
        if any(state != states[0] for state in states):
            raise ModelError("the table changes while a segment may be waiting to start")
        return states[0]


# SLICE-DATA DECODER

def slice_descriptor(d, tiles):
    """The slice-data model's descriptor for the lane's descriptor and the tiles it has been sent.

    The tile boundaries that the substreams show are a subset of the picture's, which orders the
    segment's CTBs exactly as the full tile grid does.
    """
    columns = {0, d.width_in_ctbs}
    rows = {0, d.height_in_ctbs}
    for tile in tiles:
        columns |= {tile.column, tile.column + tile.width}
        rows |= {tile.row, tile.row + tile.height}
    return {
        "pic_width_in_luma_samples": d.pic_width_in_luma_samples,
        "pic_height_in_luma_samples": d.pic_height_in_luma_samples,
        "log2_ctb_size": d.CtbLog2SizeY,
        "log2_min_cb_size": d.MinCbLog2SizeY,
        "log2_min_tb_size": d.Log2MinTrafoSize,
        "log2_max_tb_size": d.Log2MaxTrafoSize,
        "max_transform_hierarchy_depth_inter": d.max_transform_hierarchy_depth_inter,
        "max_transform_hierarchy_depth_intra": d.max_transform_hierarchy_depth_intra,
        "bit_depth_luma": d.bit_depth_luma,
        "bit_depth_chroma": d.bit_depth_chroma,
        "amp_enabled_flag": d.amp_enabled_flag,
        "slice_sao_luma_flag": d.slice_sao_luma_flag,
        "slice_sao_chroma_flag": d.slice_sao_chroma_flag,
        "pcm_enabled_flag": d.pcm_enabled_flag,
        "pcm_bit_depth_luma": d.pcm_sample_bit_depth_luma_minus1 + 1,
        "pcm_bit_depth_chroma": d.pcm_sample_bit_depth_chroma_minus1 + 1,
        "log2_min_pcm_cb_size": d.Log2MinIpcmCbSizeY,
        "log2_max_pcm_cb_size": d.Log2MaxIpcmCbSizeY,
        "transquant_bypass_enabled_flag": d.transquant_bypass_enabled_flag,
        "transform_skip_enabled_flag": d.transform_skip_enabled_flag,
        "sign_data_hiding_enabled_flag": d.sign_data_hiding_enabled_flag,
        "cu_qp_delta_enabled_flag": d.cu_qp_delta_enabled_flag,
        "diff_cu_qp_delta_depth": d.diff_cu_qp_delta_depth,
        "slice_type": d.slice_type,
        "cabac_init_flag": d.cabac_init_flag,
        "slice_qp_y": d.SliceQpY,
        "num_ref_idx_l0_active_minus1": d.num_ref_idx_l0_active_minus1,
        "num_ref_idx_l1_active_minus1": d.num_ref_idx_l1_active_minus1,
        "mvd_l1_zero_flag": d.mvd_l1_zero_flag,
        "max_num_merge_cand": d.MaxNumMergeCand,
        "slice_segment_address": d.slice_segment_address,
        "slice_addr_rs": d.SliceAddrRs,
        "dependent_slice_segment_flag": d.dependent_slice_segment_flag,
        "first_slice_segment_in_pic_flag": d.first_slice_segment_in_pic_flag,
        "tiles_enabled_flag": d.tiles_enabled_flag,
        "tile_column_boundaries": sorted(columns),
        "tile_row_boundaries": sorted(rows),
        "entropy_coding_sync_enabled_flag": d.entropy_coding_sync_enabled_flag,
    }


def rbsp_of_substreams(substreams):
    """The segment's RBSP and where each substream ends in it.

    Emulation-prevention bytes are removed over the joined data, as the lane removes them, so a
    zero run may carry from one substream into the next."""
    rbsp = bytearray()
    ends = []
    zeros = 0
    for _, data in substreams:
        for value in bytes(data):
            if zeros >= 2 and value == 3:
                zeros = 0
                continue
            rbsp.append(value)
            zeros = zeros + 1 if value == 0 else 0
        ends.append(len(rbsp))
    return rbsp, ends


def decode_rbsp(descriptor, rbsp, contexts, neighbours, wpp=None):
    from . import SliceWalker
    from .cabac import ArithmeticDecoder

    coder = ArithmeticDecoder(bytes(rbsp))
    walker = SliceWalker(descriptor, coder, None, contexts,
                         neighbours.copy() if neighbours is not None else None, False, wpp)
    walker.run()
    return walker.result()


def decode(d, segment, carry, init_values):
    """Decodes a segment's substreams with the slice-data model."""
    from . import decode_segment

    tiles = [tile for tile, _ in segment.substreams]
    payload = b"".join(bytes(data) for _, data in segment.substreams)
    contexts, neighbours, wpp = carry if carry else (None, None, None)
    result = decode_segment(slice_descriptor(d, tiles), payload, contexts, neighbours,
                            trace_elements=False, wpp_in=wpp)

    # The lane drops what follows byte alignment in a substream, where one decoder over the
    # joined data would read on. Such data is cut from the RBSP and the segment decoded again,
    # until every substream ends where its data ends. The segment's last substream is cut too
    # when its data goes on past its alignment: its NAL unit ended at the next entry point.
    rbsp, expected = rbsp_of_substreams(segment.substreams)
    while True:
        ends = []
        position = 0
        for ctu in result.ctus:
            position += ctu.bits
            if ctu.end_of_substream:
                ends.append(position // 8)
        surplus = [index for index, (end, limit) in enumerate(zip(ends, expected)) if end < limit]
        if not surplus:
            break
        index = surplus[0]
        cut = expected[index] - ends[index]
        del rbsp[ends[index]:expected[index]]
        expected = expected[:index] + [limit - cut for limit in expected[index:]]
        result = decode_rbsp(slice_descriptor(d, tiles), rbsp, contexts, neighbours, wpp)

    violation = None
    if result.violation is not None:
        violation = (result.violation.code, result.violation.address, result.violation.detail)
        if violation[0] == 8 and len(ends) == len(expected) and result.ctus:
            # The data ended at the end of a substream: the lane has not begun the next CTU, whose position
            # only the next substream-start packet gives, so the violation names the substream's last CTU.
            violation = (8, result.ctus[-1].address, violation[2])
    if ends != expected[:len(ends)] or (violation is None and len(ends) != len(expected) - 1):
        raise ModelError("substream data does not end where its substream ends")

    ctus = [Ctu(address=ctu.address, bins=ctu.bins, bits=ctu.bits,
                end_of_segment=ctu.end_of_segment, end_of_substream=ctu.end_of_substream,
                pcm=ctu.pcm, pcm_bits=ctu.pcm_bits, regular=ctu.regular, bypass=ctu.bypass,
                terminate=ctu.terminate) for ctu in result.ctus]
    next_address = 0
    if ctus:
        tile = tiles[min(len(ends), len(tiles) - 1)]
        next_address = next_ctb(d, tile, ctus[-1].address)
    totals = result.totals
    return Decoded(ctus=ctus, regular=totals["regular"], bypass=totals["bypass"],
                   terminate=totals["terminate"], violation=violation,
                   carry=(result.contexts, result.neighbours, result.wpp_contexts), next_address=next_address)


def standard_table(table_state, d):
    """The slice-data model decodes with the standard initValues, so the table must hold them."""
    from .tables import INIT_WORDS_PER_TYPE, pack_init_table

    words, valid = table_state
    first = INIT_WORDS_PER_TYPE * d.init_type()
    wanted = pack_init_table()[first:first + INIT_WORDS_PER_TYPE]
    if list(words[first:first + INIT_WORDS_PER_TYPE]) != wanted:
        raise ModelError("a segment starts with initValues other than the standard ones")
    return None


def run_section(beats, num_lanes=NUM_LANES, revision=REVISION):
    """One section from reset. The table's contents stay across a reset but are unknown to the
    model, because the bench may cut the previous section anywhere."""
    return Leveret(decode, standard_table, num_lanes, revision=revision).run(beats)
