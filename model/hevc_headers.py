import sys
from dataclasses import dataclass, field
from types import SimpleNamespace


# NAL UNIT TYPES

RASL_R = 9
BLA_W_LP = 16
IDR_W_RADL = 19
IDR_N_LP = 20
CRA_NUT = 21
RSV_IRAP_VCL23 = 23
SPS_NUT = 33
PPS_NUT = 34

SLICE_B = 0
SLICE_P = 1
SLICE_I = 2


class HeaderError(Exception):
    pass


def ceil_log2(value):
    return (value - 1).bit_length() if value > 1 else 0


# BYTE STREAM

def split_nal_units(stream):
    """Yield (offset, nal) for every NAL unit of an Annex B byte stream.

    The offset is that of the NAL unit header byte in the stream. Zero bytes
    before the next start code are trailing_zero_8bits and are dropped.
    """
    starts = []
    position = stream.find(b"\x00\x00\x01")
    while position >= 0:
        starts.append(position + 3)
        position = stream.find(b"\x00\x00\x01", position + 3)
    for index, start in enumerate(starts):
        end = starts[index + 1] - 3 if index + 1 < len(starts) else len(stream)
        while end > start and stream[end - 1] == 0:
            end -= 1
        if end > start:
            yield start, bytes(stream[start:end])


def unescape(nal):
    """Return the RBSP of a NAL unit and, for each RBSP byte, its raw offset."""
    rbsp = bytearray()
    raw_offsets = []
    zeros = 0
    for offset, byte in enumerate(nal):
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        rbsp.append(byte)
        raw_offsets.append(offset)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(rbsp), raw_offsets


class BitReader:
    def __init__(self, data, position=0):
        self.data = data
        self.position = position

    def u(self, count):
        value = 0
        for _ in range(count):
            byte_index = self.position >> 3
            if byte_index >= len(self.data):
                raise HeaderError("read past the end of the RBSP")
            bit = (self.data[byte_index] >> (7 - (self.position & 7))) & 1
            value = (value << 1) | bit
            self.position += 1
        return value

    def flag(self):
        return self.u(1)

    def ue(self):
        leading_zeros = 0
        while self.u(1) == 0:
            leading_zeros += 1
            if leading_zeros > 31:
                raise HeaderError("Exp-Golomb code longer than 32 bits")
        return (1 << leading_zeros) - 1 + self.u(leading_zeros)

    def se(self):
        code = self.ue()
        return (code + 1) // 2 if code & 1 else -(code // 2)

    def byte_aligned(self):
        return (self.position & 7) == 0

    def skip(self, count):
        self.u(count)

    def trailing_bits(self):
        """Check that rbsp_trailing_bits() is all that is left."""
        if self.u(1) != 1:
            raise HeaderError("rbsp_stop_one_bit missing where the parameter set should end")
        while self.position < 8 * len(self.data):
            if self.u(1) != 0:
                raise HeaderError("data after rbsp_stop_one_bit")


# PROFILE, TIER AND LEVEL (clause 7.3.3)

def skip_profile_tier_level(reader, profile_present, max_sub_layers_minus1):
    profile_idc = None
    if profile_present:
        reader.skip(2 + 1)
        profile_idc = reader.u(5)
        reader.skip(32 + 4 + 43 + 1)
    reader.skip(8)
    profile_flags = []
    level_flags = []
    for _ in range(max_sub_layers_minus1):
        profile_flags.append(reader.flag())
        level_flags.append(reader.flag())
    if max_sub_layers_minus1 > 0:
        for _ in range(max_sub_layers_minus1, 8):
            reader.skip(2)
    for index in range(max_sub_layers_minus1):
        if profile_flags[index]:
            reader.skip(88)
        if level_flags[index]:
            reader.skip(8)
    return profile_idc


# SCALING LISTS (clause 7.3.4)

def skip_scaling_list_data(reader):
    for size_id in range(4):
        step = 3 if size_id == 3 else 1
        for _ in range(0, 6, step):
            if not reader.flag():
                reader.ue()
                continue
            coefficients = min(64, 1 << (4 + (size_id << 1)))
            if size_id > 1:
                reader.se()
            for _ in range(coefficients):
                reader.se()


# SHORT-TERM REFERENCE PICTURE SETS (clauses 7.3.7 and 7.4.8)

def parse_st_ref_pic_set(reader, index, count, sets):
    rps = SimpleNamespace(delta_poc_s0=[], used_s0=[], delta_poc_s1=[], used_s1=[])
    inter_rps_prediction = reader.flag() if index != 0 else 0

    if inter_rps_prediction:
        delta_idx_minus1 = reader.ue() if index == count else 0
        reference = sets[index - (delta_idx_minus1 + 1)]
        sign = reader.flag()
        abs_delta_rps_minus1 = reader.ue()
        delta_rps = (1 - 2 * sign) * (abs_delta_rps_minus1 + 1)
        reference_count = len(reference.delta_poc_s0) + len(reference.delta_poc_s1)
        used_by_curr = []
        use_delta = []
        for _ in range(reference_count + 1):
            used = reader.flag()
            used_by_curr.append(used)
            use_delta.append(1 if used else reader.flag())

        negatives = len(reference.delta_poc_s0)
        for j in reversed(range(len(reference.delta_poc_s1))):
            poc = reference.delta_poc_s1[j] + delta_rps
            if poc < 0 and use_delta[negatives + j]:
                rps.delta_poc_s0.append(poc)
                rps.used_s0.append(used_by_curr[negatives + j])
        if delta_rps < 0 and use_delta[reference_count]:
            rps.delta_poc_s0.append(delta_rps)
            rps.used_s0.append(used_by_curr[reference_count])
        for j in range(negatives):
            poc = reference.delta_poc_s0[j] + delta_rps
            if poc < 0 and use_delta[j]:
                rps.delta_poc_s0.append(poc)
                rps.used_s0.append(used_by_curr[j])

        for j in reversed(range(negatives)):
            poc = reference.delta_poc_s0[j] + delta_rps
            if poc > 0 and use_delta[j]:
                rps.delta_poc_s1.append(poc)
                rps.used_s1.append(used_by_curr[j])
        if delta_rps > 0 and use_delta[reference_count]:
            rps.delta_poc_s1.append(delta_rps)
            rps.used_s1.append(used_by_curr[reference_count])
        for j in range(len(reference.delta_poc_s1)):
            poc = reference.delta_poc_s1[j] + delta_rps
            if poc > 0 and use_delta[negatives + j]:
                rps.delta_poc_s1.append(poc)
                rps.used_s1.append(used_by_curr[negatives + j])
        return rps

    num_negative_pics = reader.ue()
    num_positive_pics = reader.ue()
    if num_negative_pics > 16 or num_positive_pics > 16:
        raise HeaderError("short-term reference picture set too large")
    poc = 0
    for _ in range(num_negative_pics):
        poc -= reader.ue() + 1
        rps.delta_poc_s0.append(poc)
        rps.used_s0.append(reader.flag())
    poc = 0
    for _ in range(num_positive_pics):
        poc += reader.ue() + 1
        rps.delta_poc_s1.append(poc)
        rps.used_s1.append(reader.flag())
    return rps


# VUI AND HRD (clauses E.2.1 to E.2.3)

def skip_sub_layer_hrd_parameters(reader, cpb_count, sub_pic_params):
    for _ in range(cpb_count + 1):
        reader.ue()
        reader.ue()
        if sub_pic_params:
            reader.ue()
            reader.ue()
        reader.skip(1)


def skip_hrd_parameters(reader, common_info, max_sub_layers_minus1):
    nal_hrd = 0
    vcl_hrd = 0
    sub_pic_params = 0
    if common_info:
        nal_hrd = reader.flag()
        vcl_hrd = reader.flag()
        if nal_hrd or vcl_hrd:
            sub_pic_params = reader.flag()
            if sub_pic_params:
                reader.skip(8 + 5 + 1 + 5)
            reader.skip(4 + 4)
            if sub_pic_params:
                reader.skip(4)
            reader.skip(5 + 5 + 5)
    for _ in range(max_sub_layers_minus1 + 1):
        fixed_rate_general = reader.flag()
        fixed_rate_within_cvs = 1 if fixed_rate_general else reader.flag()
        low_delay = 0
        if fixed_rate_within_cvs:
            reader.ue()
        else:
            low_delay = reader.flag()
        cpb_count = 0 if low_delay else reader.ue()
        if nal_hrd:
            skip_sub_layer_hrd_parameters(reader, cpb_count, sub_pic_params)
        if vcl_hrd:
            skip_sub_layer_hrd_parameters(reader, cpb_count, sub_pic_params)


def skip_vui_parameters(reader, max_sub_layers_minus1):
    if reader.flag():
        if reader.u(8) == 255:
            reader.skip(32)
    if reader.flag():
        reader.skip(1)
    if reader.flag():
        reader.skip(3 + 1)
        if reader.flag():
            reader.skip(24)
    if reader.flag():
        reader.ue()
        reader.ue()
    reader.skip(3)
    if reader.flag():
        for _ in range(4):
            reader.ue()
    if reader.flag():
        reader.skip(64)
        if reader.flag():
            reader.ue()
        if reader.flag():
            skip_hrd_parameters(reader, 1, max_sub_layers_minus1)
    if reader.flag():
        reader.skip(3)
        for _ in range(5):
            reader.ue()


# SEQUENCE PARAMETER SET (clause 7.3.2.2)

def parse_sps(reader):
    sps = SimpleNamespace()
    sps.sps_video_parameter_set_id = reader.u(4)
    sps.sps_max_sub_layers_minus1 = reader.u(3)
    sps.sps_temporal_id_nesting_flag = reader.flag()
    sps.general_profile_idc = skip_profile_tier_level(reader, 1, sps.sps_max_sub_layers_minus1)
    sps.sps_seq_parameter_set_id = reader.ue()
    if sps.sps_seq_parameter_set_id > 15:
        raise HeaderError("sps_seq_parameter_set_id out of range")

    sps.chroma_format_idc = reader.ue()
    sps.separate_colour_plane_flag = reader.flag() if sps.chroma_format_idc == 3 else 0
    sps.ChromaArrayType = 0 if sps.separate_colour_plane_flag else sps.chroma_format_idc
    sps.pic_width_in_luma_samples = reader.ue()
    sps.pic_height_in_luma_samples = reader.ue()
    if reader.flag():
        for _ in range(4):
            reader.ue()
    sps.bit_depth_luma_minus8 = reader.ue()
    sps.bit_depth_chroma_minus8 = reader.ue()
    sps.log2_max_pic_order_cnt_lsb_minus4 = reader.ue()

    sub_layer_ordering_info = reader.flag()
    first = 0 if sub_layer_ordering_info else sps.sps_max_sub_layers_minus1
    for _ in range(first, sps.sps_max_sub_layers_minus1 + 1):
        reader.ue()
        reader.ue()
        reader.ue()

    # block sizes
    sps.log2_min_luma_coding_block_size_minus3 = reader.ue()
    sps.log2_diff_max_min_luma_coding_block_size = reader.ue()
    sps.log2_min_luma_transform_block_size_minus2 = reader.ue()
    sps.log2_diff_max_min_luma_transform_block_size = reader.ue()
    sps.max_transform_hierarchy_depth_inter = reader.ue()
    sps.max_transform_hierarchy_depth_intra = reader.ue()
    sps.MinCbLog2SizeY = sps.log2_min_luma_coding_block_size_minus3 + 3
    sps.CtbLog2SizeY = sps.MinCbLog2SizeY + sps.log2_diff_max_min_luma_coding_block_size
    sps.Log2MinTrafoSize = sps.log2_min_luma_transform_block_size_minus2 + 2
    sps.Log2MaxTrafoSize = sps.Log2MinTrafoSize + sps.log2_diff_max_min_luma_transform_block_size
    if sps.CtbLog2SizeY > 6:
        raise HeaderError("CTB size above 64")
    ctb_size = 1 << sps.CtbLog2SizeY
    sps.PicWidthInCtbsY = -(-sps.pic_width_in_luma_samples // ctb_size)
    sps.PicHeightInCtbsY = -(-sps.pic_height_in_luma_samples // ctb_size)
    sps.PicSizeInCtbsY = sps.PicWidthInCtbsY * sps.PicHeightInCtbsY

    sps.scaling_list_enabled_flag = reader.flag()
    if sps.scaling_list_enabled_flag and reader.flag():
        skip_scaling_list_data(reader)
    sps.amp_enabled_flag = reader.flag()
    sps.sample_adaptive_offset_enabled_flag = reader.flag()

    # PCM
    sps.pcm_enabled_flag = reader.flag()
    sps.pcm_sample_bit_depth_luma_minus1 = 0
    sps.pcm_sample_bit_depth_chroma_minus1 = 0
    sps.Log2MinIpcmCbSizeY = 0
    sps.Log2MaxIpcmCbSizeY = 0
    sps.pcm_loop_filter_disabled_flag = 0
    if sps.pcm_enabled_flag:
        sps.pcm_sample_bit_depth_luma_minus1 = reader.u(4)
        sps.pcm_sample_bit_depth_chroma_minus1 = reader.u(4)
        sps.Log2MinIpcmCbSizeY = reader.ue() + 3
        sps.Log2MaxIpcmCbSizeY = sps.Log2MinIpcmCbSizeY + reader.ue()
        sps.pcm_loop_filter_disabled_flag = reader.flag()

    # reference picture sets
    sps.num_short_term_ref_pic_sets = reader.ue()
    if sps.num_short_term_ref_pic_sets > 64:
        raise HeaderError("num_short_term_ref_pic_sets above 64")
    sps.st_ref_pic_sets = []
    for index in range(sps.num_short_term_ref_pic_sets):
        sps.st_ref_pic_sets.append(
            parse_st_ref_pic_set(reader, index, sps.num_short_term_ref_pic_sets, sps.st_ref_pic_sets))
    sps.long_term_ref_pics_present_flag = reader.flag()
    sps.lt_used_by_curr_pic_sps = []
    if sps.long_term_ref_pics_present_flag:
        count = reader.ue()
        for _ in range(count):
            reader.skip(sps.log2_max_pic_order_cnt_lsb_minus4 + 4)
            sps.lt_used_by_curr_pic_sps.append(reader.flag())
    sps.num_long_term_ref_pics_sps = len(sps.lt_used_by_curr_pic_sps)

    sps.sps_temporal_mvp_enabled_flag = reader.flag()
    sps.strong_intra_smoothing_enabled_flag = reader.flag()
    if reader.flag():
        skip_vui_parameters(reader, sps.sps_max_sub_layers_minus1)

    # extensions
    sps.sps_range_extension_flag = 0
    sps.range_extension = SimpleNamespace(
        transform_skip_rotation_enabled_flag=0,
        transform_skip_context_enabled_flag=0,
        implicit_rdpcm_enabled_flag=0,
        explicit_rdpcm_enabled_flag=0,
        extended_precision_processing_flag=0,
        intra_smoothing_disabled_flag=0,
        high_precision_offsets_enabled_flag=0,
        persistent_rice_adaptation_enabled_flag=0,
        cabac_bypass_alignment_enabled_flag=0)
    if reader.flag():
        sps.sps_range_extension_flag = reader.flag()
        multilayer = reader.flag()
        extension_3d = reader.flag()
        scc = reader.flag()
        extension_data = reader.u(4)
        if multilayer or extension_3d or scc:
            raise HeaderError("SPS multilayer, 3D or screen content extension present")
        if sps.sps_range_extension_flag:
            for name in vars(sps.range_extension):
                setattr(sps.range_extension, name, reader.flag())
        if extension_data:
            return sps
    reader.trailing_bits()
    return sps


# PICTURE PARAMETER SET (clause 7.3.2.3)

def parse_pps(reader, sps_table):
    pps = SimpleNamespace()
    pps.pps_pic_parameter_set_id = reader.ue()
    pps.pps_seq_parameter_set_id = reader.ue()
    if pps.pps_pic_parameter_set_id > 63 or pps.pps_seq_parameter_set_id not in sps_table:
        raise HeaderError("PPS refers to an unknown SPS")
    sps = sps_table[pps.pps_seq_parameter_set_id]
    pps.dependent_slice_segments_enabled_flag = reader.flag()
    pps.output_flag_present_flag = reader.flag()
    pps.num_extra_slice_header_bits = reader.u(3)
    pps.sign_data_hiding_enabled_flag = reader.flag()
    pps.cabac_init_present_flag = reader.flag()
    pps.num_ref_idx_l0_default_active_minus1 = reader.ue()
    pps.num_ref_idx_l1_default_active_minus1 = reader.ue()
    pps.init_qp_minus26 = reader.se()
    pps.constrained_intra_pred_flag = reader.flag()
    pps.transform_skip_enabled_flag = reader.flag()
    pps.cu_qp_delta_enabled_flag = reader.flag()
    pps.diff_cu_qp_delta_depth = reader.ue() if pps.cu_qp_delta_enabled_flag else 0
    pps.pps_cb_qp_offset = reader.se()
    pps.pps_cr_qp_offset = reader.se()
    pps.pps_slice_chroma_qp_offsets_present_flag = reader.flag()
    pps.weighted_pred_flag = reader.flag()
    pps.weighted_bipred_flag = reader.flag()
    pps.transquant_bypass_enabled_flag = reader.flag()
    pps.tiles_enabled_flag = reader.flag()
    pps.entropy_coding_sync_enabled_flag = reader.flag()

    # tiles (clause 6.5.1)
    columns = [sps.PicWidthInCtbsY]
    rows = [sps.PicHeightInCtbsY]
    pps.loop_filter_across_tiles_enabled_flag = 1
    if pps.tiles_enabled_flag:
        column_count = reader.ue() + 1
        row_count = reader.ue() + 1
        if column_count > sps.PicWidthInCtbsY or row_count > sps.PicHeightInCtbsY:
            raise HeaderError("more tiles than CTBs")
        if reader.flag():
            columns = [((i + 1) * sps.PicWidthInCtbsY) // column_count
                       - (i * sps.PicWidthInCtbsY) // column_count for i in range(column_count)]
            rows = [((j + 1) * sps.PicHeightInCtbsY) // row_count
                    - (j * sps.PicHeightInCtbsY) // row_count for j in range(row_count)]
        else:
            columns = [reader.ue() + 1 for _ in range(column_count - 1)]
            columns.append(sps.PicWidthInCtbsY - sum(columns))
            rows = [reader.ue() + 1 for _ in range(row_count - 1)]
            rows.append(sps.PicHeightInCtbsY - sum(rows))
            if columns[-1] <= 0 or rows[-1] <= 0:
                raise HeaderError("explicit tile sizes exceed the picture")
        pps.loop_filter_across_tiles_enabled_flag = reader.flag()
    pps.column_widths = columns
    pps.row_heights = rows
    pps.column_starts = [sum(columns[:i]) for i in range(len(columns))]
    pps.row_starts = [sum(rows[:j]) for j in range(len(rows))]
    build_tile_scan(pps, sps)

    pps.pps_loop_filter_across_slices_enabled_flag = reader.flag()
    pps.deblocking_filter_control_present_flag = reader.flag()
    pps.deblocking_filter_override_enabled_flag = 0
    pps.pps_deblocking_filter_disabled_flag = 0
    if pps.deblocking_filter_control_present_flag:
        pps.deblocking_filter_override_enabled_flag = reader.flag()
        pps.pps_deblocking_filter_disabled_flag = reader.flag()
        if not pps.pps_deblocking_filter_disabled_flag:
            reader.se()
            reader.se()
    if reader.flag():
        skip_scaling_list_data(reader)
    pps.lists_modification_present_flag = reader.flag()
    pps.log2_parallel_merge_level_minus2 = reader.ue()
    pps.slice_segment_header_extension_present_flag = reader.flag()

    # extensions
    pps.pps_range_extension_flag = 0
    pps.log2_max_transform_skip_block_size_minus2 = 0
    pps.cross_component_prediction_enabled_flag = 0
    pps.chroma_qp_offset_list_enabled_flag = 0
    if reader.flag():
        pps.pps_range_extension_flag = reader.flag()
        multilayer = reader.flag()
        extension_3d = reader.flag()
        scc = reader.flag()
        extension_data = reader.u(4)
        if multilayer or extension_3d or scc:
            raise HeaderError("PPS multilayer, 3D or screen content extension present")
        if pps.pps_range_extension_flag:
            if pps.transform_skip_enabled_flag:
                pps.log2_max_transform_skip_block_size_minus2 = reader.ue()
            pps.cross_component_prediction_enabled_flag = reader.flag()
            pps.chroma_qp_offset_list_enabled_flag = reader.flag()
            if pps.chroma_qp_offset_list_enabled_flag:
                reader.ue()
                for _ in range(reader.ue() + 1):
                    reader.se()
                    reader.se()
            reader.ue()
            reader.ue()
        if extension_data:
            return pps
    reader.trailing_bits()
    return pps


def build_tile_scan(pps, sps):
    """Raster-to-tile scan conversion and tile index of every CTB (clause 6.5.1)."""
    width = sps.PicWidthInCtbsY
    column_of = []
    for index, count in enumerate(pps.column_widths):
        column_of += [index] * count
    row_of = []
    for index, count in enumerate(pps.row_heights):
        row_of += [index] * count
    pps.ctb_addr_rs_to_ts = [0] * sps.PicSizeInCtbsY
    pps.tile_of_rs = [0] * sps.PicSizeInCtbsY
    for address in range(sps.PicSizeInCtbsY):
        x = address % width
        y = address // width
        tile_x = column_of[x]
        tile_y = row_of[y]
        ts = 0
        for i in range(tile_x):
            ts += pps.row_heights[tile_y] * pps.column_widths[i]
        for j in range(tile_y):
            ts += width * pps.row_heights[j]
        ts += (y - pps.row_starts[tile_y]) * pps.column_widths[tile_x] + x - pps.column_starts[tile_x]
        pps.ctb_addr_rs_to_ts[address] = ts
        pps.tile_of_rs[address] = tile_y * len(pps.column_widths) + tile_x


def tile_geometry(pps, tile_index):
    columns = len(pps.column_widths)
    tile_x = tile_index % columns
    tile_y = tile_index // columns
    return (pps.column_starts[tile_x], pps.column_widths[tile_x],
            pps.row_starts[tile_y], pps.row_heights[tile_y])


# ENTRY POINTS (clauses 7.3.6.1 and 7.4.7.1)

def max_entry_points(sps, pps):
    columns = len(pps.column_widths) if pps.tiles_enabled_flag else 1
    rows = len(pps.row_heights) if pps.tiles_enabled_flag else 1
    if pps.entropy_coding_sync_enabled_flag:
        return columns * sps.PicHeightInCtbsY - 1
    return columns * rows - 1


def parse_entry_points(reader, sps, pps, header):
    header.entry_point_offset_minus1 = []
    header.offset_len_minus1 = 0
    if not (pps.tiles_enabled_flag or pps.entropy_coding_sync_enabled_flag):
        return
    count = reader.ue()
    if count > max_entry_points(sps, pps):
        raise HeaderError("num_entry_point_offsets out of range")
    if count > 0:
        header.offset_len_minus1 = reader.ue()
        if header.offset_len_minus1 > 31:
            raise HeaderError("offset_len_minus1 out of range")
        header.entry_point_offset_minus1 = [
            reader.u(header.offset_len_minus1 + 1) for _ in range(count)]


def ue_bits(value):
    code = format(value + 1, "b")
    return "0" * (len(code) - 1) + code


def entry_point_bits(entry_point_offset_minus1):
    """num_entry_point_offsets and what follows it, as a string of bits."""
    bits = ue_bits(len(entry_point_offset_minus1))
    if entry_point_offset_minus1:
        length = max(1, max(offset.bit_length() for offset in entry_point_offset_minus1))
        bits += ue_bits(length - 1)
        bits += "".join(format(offset, f"0{length}b") for offset in entry_point_offset_minus1)
    return bits


# SLICE SEGMENT HEADER (clause 7.3.6)

def skip_pred_weight_table(reader, sps, header):
    reader.ue()
    if sps.ChromaArrayType != 0:
        reader.se()
    lists = [header.num_ref_idx_l0_active_minus1]
    if header.slice_type == SLICE_B:
        lists.append(header.num_ref_idx_l1_active_minus1)
    for active_minus1 in lists:
        luma_flags = [reader.flag() for _ in range(active_minus1 + 1)]
        chroma_flags = [0] * (active_minus1 + 1)
        if sps.ChromaArrayType != 0:
            chroma_flags = [reader.flag() for _ in range(active_minus1 + 1)]
        for index in range(active_minus1 + 1):
            if luma_flags[index]:
                reader.se()
                reader.se()
            if chroma_flags[index]:
                for _ in range(4):
                    reader.se()


def parse_slice_segment_header(reader, nal_unit_type, sps_table, pps_table, previous):
    """Parse up to and including byte_alignment().

    previous is the header of the last independent slice segment, whose values
    a dependent slice segment takes over (clause 7.4.7.1).
    """
    header = SimpleNamespace()
    header.first_slice_segment_in_pic_flag = reader.flag()
    header.no_output_of_prior_pics_flag = 0
    if BLA_W_LP <= nal_unit_type <= RSV_IRAP_VCL23:
        header.no_output_of_prior_pics_flag = reader.flag()
    header.slice_pic_parameter_set_id = reader.ue()
    if header.slice_pic_parameter_set_id not in pps_table:
        raise HeaderError("slice refers to an unknown PPS")
    pps = pps_table[header.slice_pic_parameter_set_id]
    sps = sps_table[pps.pps_seq_parameter_set_id]

    header.dependent_slice_segment_flag = 0
    header.slice_segment_address = 0
    if not header.first_slice_segment_in_pic_flag:
        if pps.dependent_slice_segments_enabled_flag:
            header.dependent_slice_segment_flag = reader.flag()
        header.slice_segment_address = reader.u(ceil_log2(sps.PicSizeInCtbsY))
        if header.slice_segment_address >= sps.PicSizeInCtbsY:
            raise HeaderError("slice_segment_address beyond the picture")

    if header.dependent_slice_segment_flag:
        if previous is None or previous.slice_pic_parameter_set_id != header.slice_pic_parameter_set_id:
            raise HeaderError("dependent slice segment without its independent segment")
        inherited = dict(vars(previous))
        for name in ("first_slice_segment_in_pic_flag", "no_output_of_prior_pics_flag",
                     "slice_pic_parameter_set_id", "dependent_slice_segment_flag",
                     "slice_segment_address"):
            inherited[name] = getattr(header, name)
        header = SimpleNamespace(**inherited)
    else:
        parse_independent_fields(reader, nal_unit_type, sps, pps, header)
        header.SliceAddrRs = header.slice_segment_address

    parse_entry_points(reader, sps, pps, header)

    header.slice_segment_header_extension_length = 0
    if pps.slice_segment_header_extension_present_flag:
        header.slice_segment_header_extension_length = reader.ue()
        if header.slice_segment_header_extension_length > 256:
            raise HeaderError("slice_segment_header_extension_length above 256")
        reader.skip(8 * header.slice_segment_header_extension_length)

    # byte_alignment() (clause 7.3.2.12)
    if reader.u(1) != 1:
        raise HeaderError("alignment_bit_equal_to_one is 0")
    while not reader.byte_aligned():
        if reader.u(1) != 0:
            raise HeaderError("alignment_bit_equal_to_zero is 1")
    return header, sps, pps


def parse_independent_fields(reader, nal_unit_type, sps, pps, header):
    reader.skip(pps.num_extra_slice_header_bits)
    header.slice_type = reader.ue()
    if header.slice_type > 2:
        raise HeaderError("slice_type out of range")
    header.pic_output_flag = reader.flag() if pps.output_flag_present_flag else 1
    header.colour_plane_id = reader.u(2) if sps.separate_colour_plane_flag else 0

    # reference picture sets
    header.slice_pic_order_cnt_lsb = 0
    header.slice_temporal_mvp_enabled_flag = 0
    header.NumPicTotalCurr = 0
    if nal_unit_type not in (IDR_W_RADL, IDR_N_LP):
        header.slice_pic_order_cnt_lsb = reader.u(sps.log2_max_pic_order_cnt_lsb_minus4 + 4)
        if not reader.flag():
            rps = parse_st_ref_pic_set(reader, sps.num_short_term_ref_pic_sets,
                                       sps.num_short_term_ref_pic_sets, sps.st_ref_pic_sets)
        else:
            if sps.num_short_term_ref_pic_sets == 0:
                raise HeaderError("no short-term reference picture set in the SPS")
            index = 0
            if sps.num_short_term_ref_pic_sets > 1:
                index = reader.u(ceil_log2(sps.num_short_term_ref_pic_sets))
            if index >= sps.num_short_term_ref_pic_sets:
                raise HeaderError("short_term_ref_pic_set_idx out of range")
            rps = sps.st_ref_pic_sets[index]
        header.NumPicTotalCurr = sum(rps.used_s0) + sum(rps.used_s1)

        if sps.long_term_ref_pics_present_flag:
            num_long_term_sps = 0
            if sps.num_long_term_ref_pics_sps > 0:
                num_long_term_sps = reader.ue()
            num_long_term_pics = reader.ue()
            for index in range(num_long_term_sps + num_long_term_pics):
                if index < num_long_term_sps:
                    lt_idx = 0
                    if sps.num_long_term_ref_pics_sps > 1:
                        lt_idx = reader.u(ceil_log2(sps.num_long_term_ref_pics_sps))
                    if lt_idx >= sps.num_long_term_ref_pics_sps:
                        raise HeaderError("lt_idx_sps out of range")
                    header.NumPicTotalCurr += sps.lt_used_by_curr_pic_sps[lt_idx]
                else:
                    reader.skip(sps.log2_max_pic_order_cnt_lsb_minus4 + 4)
                    header.NumPicTotalCurr += reader.flag()
                if reader.flag():
                    reader.ue()
        if sps.sps_temporal_mvp_enabled_flag:
            header.slice_temporal_mvp_enabled_flag = reader.flag()

    # SAO
    header.slice_sao_luma_flag = 0
    header.slice_sao_chroma_flag = 0
    if sps.sample_adaptive_offset_enabled_flag:
        header.slice_sao_luma_flag = reader.flag()
        if sps.ChromaArrayType != 0:
            header.slice_sao_chroma_flag = reader.flag()

    # inter prediction
    header.num_ref_idx_l0_active_minus1 = 0
    header.num_ref_idx_l1_active_minus1 = 0
    header.mvd_l1_zero_flag = 0
    header.cabac_init_flag = 0
    header.collocated_from_l0_flag = 1
    header.collocated_ref_idx = 0
    header.five_minus_max_num_merge_cand = 0
    if header.slice_type != SLICE_I:
        header.num_ref_idx_l0_active_minus1 = pps.num_ref_idx_l0_default_active_minus1
        if header.slice_type == SLICE_B:
            header.num_ref_idx_l1_active_minus1 = pps.num_ref_idx_l1_default_active_minus1
        if reader.flag():
            header.num_ref_idx_l0_active_minus1 = reader.ue()
            if header.slice_type == SLICE_B:
                header.num_ref_idx_l1_active_minus1 = reader.ue()
        if max(header.num_ref_idx_l0_active_minus1, header.num_ref_idx_l1_active_minus1) > 14:
            raise HeaderError("num_ref_idx_active_minus1 above 14")
        if pps.lists_modification_present_flag and header.NumPicTotalCurr > 1:
            entry_bits = ceil_log2(header.NumPicTotalCurr)
            if reader.flag():
                reader.skip(entry_bits * (header.num_ref_idx_l0_active_minus1 + 1))
            if header.slice_type == SLICE_B and reader.flag():
                reader.skip(entry_bits * (header.num_ref_idx_l1_active_minus1 + 1))
        if header.slice_type == SLICE_B:
            header.mvd_l1_zero_flag = reader.flag()
        if pps.cabac_init_present_flag:
            header.cabac_init_flag = reader.flag()
        if header.slice_temporal_mvp_enabled_flag:
            if header.slice_type == SLICE_B:
                header.collocated_from_l0_flag = reader.flag()
            if header.collocated_from_l0_flag:
                active_minus1 = header.num_ref_idx_l0_active_minus1
            else:
                active_minus1 = header.num_ref_idx_l1_active_minus1
            if active_minus1 > 0:
                header.collocated_ref_idx = reader.ue()
        if ((pps.weighted_pred_flag and header.slice_type == SLICE_P)
                or (pps.weighted_bipred_flag and header.slice_type == SLICE_B)):
            skip_pred_weight_table(reader, sps, header)
        header.five_minus_max_num_merge_cand = reader.ue()
        if header.five_minus_max_num_merge_cand > 4:
            raise HeaderError("five_minus_max_num_merge_cand above 4")
    header.MaxNumMergeCand = 5 - header.five_minus_max_num_merge_cand

    # quantization
    header.slice_qp_delta = reader.se()
    header.SliceQpY = 26 + pps.init_qp_minus26 + header.slice_qp_delta
    header.slice_cb_qp_offset = 0
    header.slice_cr_qp_offset = 0
    if pps.pps_slice_chroma_qp_offsets_present_flag:
        header.slice_cb_qp_offset = reader.se()
        header.slice_cr_qp_offset = reader.se()
    header.cu_chroma_qp_offset_enabled_flag = 0
    if pps.chroma_qp_offset_list_enabled_flag:
        header.cu_chroma_qp_offset_enabled_flag = reader.flag()

    # loop filters
    override = 0
    if pps.deblocking_filter_override_enabled_flag:
        override = reader.flag()
    header.slice_deblocking_filter_disabled_flag = pps.pps_deblocking_filter_disabled_flag
    if override:
        header.slice_deblocking_filter_disabled_flag = reader.flag()
        if not header.slice_deblocking_filter_disabled_flag:
            reader.se()
            reader.se()
    header.slice_loop_filter_across_slices_enabled_flag = pps.pps_loop_filter_across_slices_enabled_flag
    if pps.pps_loop_filter_across_slices_enabled_flag and (
            header.slice_sao_luma_flag or header.slice_sao_chroma_flag
            or not header.slice_deblocking_filter_disabled_flag):
        header.slice_loop_filter_across_slices_enabled_flag = reader.flag()


# SLICE DESCRIPTOR

DESCRIPTOR_LAYOUT = (
    (0, 0, 16, "pic_width_in_luma_samples"),
    (0, 16, 16, "pic_height_in_luma_samples"),
    (1, 0, 3, "CtbLog2SizeY"),
    (1, 3, 3, "MinCbLog2SizeY"),
    (1, 6, 3, "Log2MinTrafoSize"),
    (1, 9, 3, "Log2MaxTrafoSize"),
    (1, 12, 3, "max_transform_hierarchy_depth_inter"),
    (1, 15, 3, "max_transform_hierarchy_depth_intra"),
    (1, 18, 3, "bit_depth_luma_minus8"),
    (1, 21, 3, "bit_depth_chroma_minus8"),
    (1, 24, 4, "pcm_sample_bit_depth_luma_minus1"),
    (1, 28, 4, "pcm_sample_bit_depth_chroma_minus1"),
    (2, 0, 1, "amp_enabled_flag"),
    (2, 1, 1, "slice_sao_luma_flag"),
    (2, 2, 1, "slice_sao_chroma_flag"),
    (2, 3, 1, "pcm_enabled_flag"),
    (2, 4, 3, "Log2MinIpcmCbSizeY"),
    (2, 7, 3, "Log2MaxIpcmCbSizeY"),
    (2, 10, 1, "transquant_bypass_enabled_flag"),
    (2, 11, 1, "transform_skip_enabled_flag"),
    (2, 12, 1, "sign_data_hiding_enabled_flag"),
    (2, 13, 1, "cu_qp_delta_enabled_flag"),
    (2, 14, 2, "diff_cu_qp_delta_depth"),
    (2, 16, 2, "slice_type"),
    (2, 18, 1, "cabac_init_flag"),
    (2, 19, 7, "SliceQpY"),
    (2, 26, 1, "mvd_l1_zero_flag"),
    (2, 27, 3, "MaxNumMergeCand"),
    (2, 30, 1, "entropy_coding_sync_enabled_flag"),
    (2, 31, 1, "tiles_enabled_flag"),
    (3, 0, 4, "num_ref_idx_l0_active_minus1"),
    (3, 4, 4, "num_ref_idx_l1_active_minus1"),
    (3, 8, 1, "dependent_slice_segment_flag"),
    (3, 9, 1, "first_slice_segment_in_pic_flag"),
    (3, 12, 20, "header_bytes"),
    (4, 0, 18, "slice_segment_address"),
    (5, 0, 18, "SliceAddrRs"),
    (6, 0, 10, "tile_first_column"),
    (6, 16, 10, "tile_width"),
    (7, 0, 10, "tile_first_row"),
    (7, 16, 10, "tile_height"),
)

SPS_FIELDS = (
    "pic_width_in_luma_samples", "pic_height_in_luma_samples", "CtbLog2SizeY", "MinCbLog2SizeY",
    "Log2MinTrafoSize", "Log2MaxTrafoSize", "max_transform_hierarchy_depth_inter",
    "max_transform_hierarchy_depth_intra", "bit_depth_luma_minus8", "bit_depth_chroma_minus8",
    "pcm_sample_bit_depth_luma_minus1", "pcm_sample_bit_depth_chroma_minus1", "amp_enabled_flag",
    "pcm_enabled_flag", "Log2MinIpcmCbSizeY", "Log2MaxIpcmCbSizeY")
PPS_FIELDS = (
    "transquant_bypass_enabled_flag", "transform_skip_enabled_flag", "sign_data_hiding_enabled_flag",
    "cu_qp_delta_enabled_flag", "diff_cu_qp_delta_depth", "entropy_coding_sync_enabled_flag",
    "tiles_enabled_flag")
HEADER_FIELDS = (
    "slice_sao_luma_flag", "slice_sao_chroma_flag", "slice_type", "cabac_init_flag", "SliceQpY",
    "mvd_l1_zero_flag", "MaxNumMergeCand", "num_ref_idx_l0_active_minus1",
    "num_ref_idx_l1_active_minus1", "dependent_slice_segment_flag",
    "first_slice_segment_in_pic_flag", "slice_segment_address", "SliceAddrRs")


def descriptor_words(descriptor):
    """Pack a descriptor into its eight 32-bit words."""
    words = [0] * 8
    for word, shift, width, name in DESCRIPTOR_LAYOUT:
        value = descriptor[name] & ((1 << width) - 1)
        if descriptor[name] != value and name != "SliceQpY":
            raise ValueError(f"{name} = {descriptor[name]} does not fit in {width} bits")
        words[word] |= value << shift
    return words


# STREAM

@dataclass
class SliceSegment:
    stream_offset: int            # NAL unit header byte in the byte stream
    nal_unit_type: int
    temporal_id: int
    picture: int                  # decoding-order index of the picture
    header: SimpleNamespace
    sps: SimpleNamespace
    pps: SimpleNamespace
    descriptor: dict
    data: bytes                   # slice_segment_data() to the end of the NAL unit, escaped
    header_bytes: int             # raw NAL bytes ahead of data
    header_emulation_bytes: int   # emulation-prevention bytes among them
    substreams: list = field(default_factory=list)
    ctu_count: int = 0
    end_address: int = 0          # raster address of the CTU after the segment, or PicSizeInCtbsY

    @property
    def words(self):
        return descriptor_words(self.descriptor)


def make_descriptor(header, sps, pps, header_bytes):
    descriptor = {name: getattr(sps, name) for name in SPS_FIELDS}
    descriptor.update({name: getattr(pps, name) for name in PPS_FIELDS})
    descriptor.update({name: getattr(header, name) for name in HEADER_FIELDS})
    descriptor["header_bytes"] = header_bytes
    first_column, width, first_row, height = tile_geometry(
        pps, pps.tile_of_rs[header.slice_segment_address])
    descriptor["tile_first_column"] = first_column
    descriptor["tile_width"] = width
    descriptor["tile_first_row"] = first_row
    descriptor["tile_height"] = height
    return descriptor


def make_substreams(header, sps, pps, data_length):
    """Byte ranges of the substreams within the slice data, with their tile geometry.

    Entry-point offsets count emulation-prevention bytes (clause 7.4.7.1), as
    the slice data here does.
    """
    starts = [0]
    for offset_minus1 in header.entry_point_offset_minus1:
        starts.append(starts[-1] + offset_minus1 + 1)
    if starts[-1] >= data_length:
        raise HeaderError("entry point beyond the slice data")
    first_tile = pps.tile_of_rs[header.slice_segment_address]
    if pps.entropy_coding_sync_enabled_flag:
        tiles = wavefront_substream_tiles(header, sps, pps, len(starts))
    else:
        tiles = [first_tile + index if pps.tiles_enabled_flag else first_tile for index in range(len(starts))]
    substreams = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else data_length
        tile = tiles[index]
        if tile >= len(pps.column_widths) * len(pps.row_heights):
            raise HeaderError("more tile substreams than tiles")
        substreams.append((start, end, tile_geometry(pps, tile)))
    return substreams


def wavefront_substream_tiles(header, sps, pps, count):
    """Tile of each substream when every CTB row of a tile starts one (clause 7.3.8.1)."""
    ts_to_rs = [0] * sps.PicSizeInCtbsY
    for rs, ts in enumerate(pps.ctb_addr_rs_to_ts):
        ts_to_rs[ts] = rs
    ts = pps.ctb_addr_rs_to_ts[header.slice_segment_address]
    tiles = [pps.tile_of_rs[ts_to_rs[ts]]]
    width = sps.PicWidthInCtbsY
    for ts in range(ts + 1, sps.PicSizeInCtbsY):
        if len(tiles) == count:
            break
        rs = ts_to_rs[ts]
        tile = pps.tile_of_rs[rs]
        if tile != pps.tile_of_rs[ts_to_rs[ts - 1]] or rs % width == tile_geometry(pps, tile)[0]:
            tiles.append(tile)
    if len(tiles) < count:
        raise HeaderError("more wavefront substreams than CTB rows")
    return tiles


def parse_stream(stream):
    """Parse an Annex B byte stream into its slice segments, in decoding order."""
    sps_table = {}
    pps_table = {}
    previous = None
    picture = -1
    segments = []
    for offset, nal in split_nal_units(stream):
        if len(nal) < 2 or nal[0] & 0x80:
            raise HeaderError(f"bad NAL unit header at byte {offset}")
        nal_unit_type = (nal[0] >> 1) & 0x3F
        layer_id = ((nal[0] & 1) << 5) | (nal[1] >> 3)
        temporal_id = (nal[1] & 7) - 1
        if layer_id != 0:
            continue
        rbsp, raw_offsets = unescape(nal)
        reader = BitReader(rbsp, 16)

        if nal_unit_type == SPS_NUT:
            sps = parse_sps(reader)
            sps_table[sps.sps_seq_parameter_set_id] = sps
        elif nal_unit_type == PPS_NUT:
            pps = parse_pps(reader, sps_table)
            pps_table[pps.pps_pic_parameter_set_id] = pps
        elif nal_unit_type <= RASL_R or BLA_W_LP <= nal_unit_type <= CRA_NUT:
            header, sps, pps = parse_slice_segment_header(
                reader, nal_unit_type, sps_table, pps_table, previous)
            if not header.dependent_slice_segment_flag:
                previous = header
            if header.first_slice_segment_in_pic_flag:
                picture += 1
            elif picture < 0:
                raise HeaderError("stream starts in the middle of a picture")

            # The last header byte holds alignment_bit_equal_to_one, so it is
            # never zero and no emulation-prevention byte can straddle the
            # boundary between header and slice data.
            rbsp_start = reader.position >> 3
            if rbsp_start >= len(rbsp):
                raise HeaderError("slice segment without slice data")
            header_bytes = raw_offsets[rbsp_start]
            data = nal[header_bytes:]
            segment = SliceSegment(
                stream_offset=offset, nal_unit_type=nal_unit_type, temporal_id=temporal_id,
                picture=picture, header=header, sps=sps, pps=pps,
                descriptor=make_descriptor(header, sps, pps, header_bytes), data=data,
                header_bytes=header_bytes, header_emulation_bytes=header_bytes - rbsp_start)
            segment.substreams = make_substreams(header, sps, pps, len(data))
            segments.append(segment)
    assign_extents(segments)
    return segments


def assign_extents(segments):
    """Give each segment its CTU count and the address where the next one starts."""
    for index, segment in enumerate(segments):
        pps = segment.pps
        size = segment.sps.PicSizeInCtbsY
        start = pps.ctb_addr_rs_to_ts[segment.header.slice_segment_address]
        following = segments[index + 1] if index + 1 < len(segments) else None
        if following is not None and following.picture == segment.picture:
            segment.end_address = following.header.slice_segment_address
            end = pps.ctb_addr_rs_to_ts[segment.end_address]
        else:
            segment.end_address = size
            end = size
        if end <= start:
            raise HeaderError("slice segment addresses do not increase within a picture")
        segment.ctu_count = end - start


def parse_file(path):
    with open(path, "rb") as handle:
        return parse_stream(handle.read())


SLICE_TYPE_NAMES = "BPI"


def main(arguments):
    if not arguments:
        print("usage: python3 -m model.hevc_headers STREAM...", file=sys.stderr)
        return 2
    for path in arguments:
        segments = parse_file(path)
        print(f"{path}: {len(segments)} slice segments")
        print("  pic  nal  type  addr  ctus   qp  hdr  ep  data  words")
        for segment in segments:
            header = segment.header
            words = " ".join(f"{word:08x}" for word in segment.words)
            dependent = "d" if header.dependent_slice_segment_flag else " "
            print(f"  {segment.picture:3d}  {segment.nal_unit_type:3d}  "
                  f"{SLICE_TYPE_NAMES[header.slice_type]:>4}{dependent}"
                  f" {header.slice_segment_address:4d}  {segment.ctu_count:4d}  {header.SliceQpY:3d}"
                  f"  {segment.header_bytes:3d}  {segment.header_emulation_bytes:2d}"
                  f"  {len(segment.data):4d}  {words}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
