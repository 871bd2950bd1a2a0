# CONTEXT ORDER
# The block stores every context of one initType in this order. Elements
# that share a slot share the context variable, as the standard specifies.

NUM_CONTEXTS = 154
INIT_WORDS_PER_TYPE = 39
CNU = 154

CTX_SAO_MERGE = 0
CTX_SAO_TYPE = 1
CTX_SPLIT_CU = 2
CTX_TRANSQUANT_BYPASS = 5
CTX_CU_SKIP = 6
CTX_PRED_MODE = 9
CTX_PART_MODE = 10
CTX_PREV_INTRA_LUMA = 14
CTX_INTRA_CHROMA = 15
CTX_RQT_ROOT_CBF = 16
CTX_MERGE_FLAG = 17
CTX_MERGE_IDX = 18
CTX_INTER_PRED_IDC = 19
CTX_REF_IDX = 24
CTX_MVP_FLAG = 26
CTX_SPLIT_TRANSFORM = 27
CTX_CBF_LUMA = 30
CTX_CBF_CHROMA = 32
CTX_MVD_GREATER0 = 36
CTX_MVD_GREATER1 = 37
CTX_CU_QP_DELTA = 38
CTX_TRANSFORM_SKIP = 40
CTX_LAST_X_PREFIX = 42
CTX_LAST_Y_PREFIX = 60
CTX_CODED_SUB_BLOCK = 78
CTX_SIG_COEFF = 82
CTX_GREATER1 = 124
CTX_GREATER2 = 148

# (first slot, number of slots, init values for initType 0, 1, 2)
# None means that the element has no context for that initType.
_LAST_PREFIX = (
    [110, 110, 124, 125, 140, 153, 125, 127, 140, 109, 111, 143, 127, 111, 79, 108, 123, 63],
    [125, 110, 94, 110, 95, 79, 125, 111, 110, 78, 110, 111, 111, 95, 94, 108, 123, 108],
    [125, 110, 124, 110, 95, 94, 125, 111, 111, 79, 125, 126, 111, 111, 79, 108, 123, 93],
)

INIT_VALUE_TABLES = {
    'sao_merge_flag': (CTX_SAO_MERGE, 1, ([153], [153], [153])),
    'sao_type_idx': (CTX_SAO_TYPE, 1, ([200], [185], [160])),
    'split_cu_flag': (CTX_SPLIT_CU, 3, ([139, 141, 157], [107, 139, 126], [107, 139, 126])),
    'cu_transquant_bypass_flag': (CTX_TRANSQUANT_BYPASS, 1, ([154], [154], [154])),
    'cu_skip_flag': (CTX_CU_SKIP, 3, (None, [197, 185, 201], [197, 185, 201])),
    'pred_mode_flag': (CTX_PRED_MODE, 1, (None, [149], [134])),
    'part_mode': (CTX_PART_MODE, 4, ([184], [154, 139, 154, 154], [154, 139, 154, 154])),
    'prev_intra_luma_pred_flag': (CTX_PREV_INTRA_LUMA, 1, ([184], [154], [183])),
    'intra_chroma_pred_mode': (CTX_INTRA_CHROMA, 1, ([63], [152], [152])),
    'rqt_root_cbf': (CTX_RQT_ROOT_CBF, 1, (None, [79], [79])),
    'merge_flag': (CTX_MERGE_FLAG, 1, (None, [110], [154])),
    'merge_idx': (CTX_MERGE_IDX, 1, (None, [122], [137])),
    'inter_pred_idc': (CTX_INTER_PRED_IDC, 5, (None, [95, 79, 63, 31, 31], [95, 79, 63, 31, 31])),
    'ref_idx': (CTX_REF_IDX, 2, (None, [153, 153], [153, 153])),
    'mvp_flag': (CTX_MVP_FLAG, 1, (None, [168], [168])),
    'split_transform_flag': (CTX_SPLIT_TRANSFORM, 3, ([153, 138, 138], [124, 138, 94], [224, 167, 122])),
    'cbf_luma': (CTX_CBF_LUMA, 2, ([111, 141], [153, 111], [153, 111])),
    'cbf_chroma': (CTX_CBF_CHROMA, 4, ([94, 138, 182, 154], [149, 107, 167, 154], [149, 92, 167, 154])),
    'abs_mvd_greater0_flag': (CTX_MVD_GREATER0, 1, (None, [140], [169])),
    'abs_mvd_greater1_flag': (CTX_MVD_GREATER1, 1, (None, [198], [198])),
    'cu_qp_delta_abs': (CTX_CU_QP_DELTA, 2, ([154, 154], [154, 154], [154, 154])),
    'transform_skip_flag_luma': (CTX_TRANSFORM_SKIP, 1, ([139], [139], [139])),
    'transform_skip_flag_chroma': (CTX_TRANSFORM_SKIP + 1, 1, ([139], [139], [139])),
    'last_sig_coeff_x_prefix': (CTX_LAST_X_PREFIX, 18, _LAST_PREFIX),
    'last_sig_coeff_y_prefix': (CTX_LAST_Y_PREFIX, 18, _LAST_PREFIX),
    'coded_sub_block_flag': (CTX_CODED_SUB_BLOCK, 4, ([91, 171, 134, 141], [121, 140, 61, 154], [121, 140, 61, 154])),
    'sig_coeff_flag': (CTX_SIG_COEFF, 42, (
        [111, 111, 125, 110, 110, 94, 124, 108, 124, 107, 125, 141, 179, 153, 125, 107,
         125, 141, 179, 153, 125, 107, 125, 141, 179, 153, 125, 140, 139, 182, 182, 152,
         136, 152, 136, 153, 136, 139, 111, 136, 139, 111],
        [155, 154, 139, 153, 139, 123, 123, 63, 153, 166, 183, 140, 136, 153, 154, 166,
         183, 140, 136, 153, 154, 166, 183, 140, 136, 153, 154, 170, 153, 123, 123, 107,
         121, 107, 121, 167, 151, 183, 140, 151, 183, 140],
        [170, 154, 139, 153, 139, 123, 123, 63, 124, 166, 183, 140, 136, 153, 154, 166,
         183, 140, 136, 153, 154, 166, 183, 140, 136, 153, 154, 170, 153, 138, 138, 122,
         121, 122, 121, 167, 151, 183, 140, 151, 183, 140],
    )),
    'coeff_abs_level_greater1_flag': (CTX_GREATER1, 24, (
        [140, 92, 137, 138, 140, 152, 138, 139, 153, 74, 149, 92, 139, 107, 122, 152,
         140, 179, 166, 182, 140, 227, 122, 197],
        [154, 196, 196, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 137,
         169, 194, 166, 167, 154, 167, 137, 182],
        [154, 196, 167, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 122,
         169, 208, 166, 167, 154, 152, 167, 182],
    )),
    'coeff_abs_level_greater2_flag': (CTX_GREATER2, 6, (
        [138, 153, 136, 167, 152, 152],
        [107, 167, 91, 122, 107, 167],
        [107, 167, 91, 107, 107, 167],
    )),
}

# ARITHMETIC CODING TABLES
# rangeTabLps[pStateIdx][qRangeIdx]
RANGE_TAB_LPS = (
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150), (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122), (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99), (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80), (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65), (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53), (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43), (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35), (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28), (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23), (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19), (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15), (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12), (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10), (6, 7, 8, 9), (2, 2, 2, 2),
)

TRANS_IDX_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)

TRANS_IDX_MPS = tuple(min(state + 1, 62) if state < 63 else 63 for state in range(64))


# CONTEXT INITIALIZATION

def init_type(slice_type, cabac_init_flag):
    if slice_type == 2:
        return 0
    if slice_type == 1:
        return 2 if cabac_init_flag else 1
    return 1 if cabac_init_flag else 2


def context_init_values():
    values = [[CNU] * NUM_CONTEXTS for _ in range(3)]
    for first, count, per_type in INIT_VALUE_TABLES.values():
        for kind in range(3):
            row = per_type[kind]
            if row is None:
                continue
            if len(row) > count:
                raise ValueError('init table longer than its slots')
            for offset, value in enumerate(row):
                values[kind][first + offset] = value
    return values


def pack_init_table(values=None):
    if values is None:
        values = context_init_values()
    words = []
    for kind in range(3):
        padded = list(values[kind]) + [CNU] * (INIT_WORDS_PER_TYPE * 4 - NUM_CONTEXTS)
        for address in range(INIT_WORDS_PER_TYPE):
            word = 0
            for lane in range(4):
                word |= padded[address * 4 + lane] << (8 * lane)
            words.append(word)
    return words


def unpack_init_table(words):
    values = []
    for kind in range(3):
        row = []
        for ctx in range(NUM_CONTEXTS):
            word = words[kind * INIT_WORDS_PER_TYPE + (ctx >> 2)]
            row.append((word >> (8 * (ctx & 3))) & 0xFF)
        values.append(row)
    return values


def init_context(init_value, slice_qp):
    slope_idx = init_value >> 4
    offset_idx = init_value & 15
    m = slope_idx * 5 - 45
    n = (offset_idx << 3) - 16
    qp = min(max(slice_qp, 0), 51)
    pre_ctx_state = min(max(((m * qp) >> 4) + n, 1), 126)
    val_mps = 0 if pre_ctx_state <= 63 else 1
    p_state_idx = (pre_ctx_state - 64) if val_mps else (63 - pre_ctx_state)
    return p_state_idx, val_mps


def init_contexts(kind, slice_qp):
    return [init_context(value, slice_qp) for value in context_init_values()[kind]]
