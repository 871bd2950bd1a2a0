import argparse
import sys
import traceback
from pathlib import Path

from . import decode_segment
from .hevc_headers import HeaderError, parse_file, unescape
from .syntax import PART_2NxnU, PART_nRx2N, PRED_BI

FIXTURE_DIR = Path(__file__).resolve().parent.parent / "tests" / "fixtures"

# Content that each stream was made to hold. A stream that lacks it no longer
# tests what its options promise, so a missing feature fails the fixture.
FEATURES = {
    "ipb_ctb64": ("bi-predicted AMVP", "AMP", "transform skip", "SAO", "cu_qp_delta"),
    "ipb_ctb32": ("bi-predicted AMVP", "split transform"),
    "lossless_ctb32": ("bi-predicted AMVP", "transquant bypass", "transform skip", "SAO"),
    "main10_ctb64": ("bi-predicted AMVP", "AMP", "transform skip", "SAO", "cu_qp_delta"),
    "p_ctb16": ("P prediction", "cu_qp_delta"),
}

SLICE_TYPE_NAMES = "BPI"


# DESCRIPTOR CONVERSION

def model_descriptor(segment):
    """The model's descriptor dictionary for one parsed slice segment."""
    d = segment.descriptor
    pps = segment.pps
    sps = segment.sps
    return {
        "pic_width_in_luma_samples": d["pic_width_in_luma_samples"],
        "pic_height_in_luma_samples": d["pic_height_in_luma_samples"],
        "log2_ctb_size": d["CtbLog2SizeY"],
        "log2_min_cb_size": d["MinCbLog2SizeY"],
        "log2_min_tb_size": d["Log2MinTrafoSize"],
        "log2_max_tb_size": d["Log2MaxTrafoSize"],
        "max_transform_hierarchy_depth_inter": d["max_transform_hierarchy_depth_inter"],
        "max_transform_hierarchy_depth_intra": d["max_transform_hierarchy_depth_intra"],
        "bit_depth_luma": d["bit_depth_luma_minus8"] + 8,
        "bit_depth_chroma": d["bit_depth_chroma_minus8"] + 8,
        "amp_enabled_flag": d["amp_enabled_flag"],
        "slice_sao_luma_flag": d["slice_sao_luma_flag"],
        "slice_sao_chroma_flag": d["slice_sao_chroma_flag"],
        "pcm_enabled_flag": d["pcm_enabled_flag"],
        "pcm_bit_depth_luma": d["pcm_sample_bit_depth_luma_minus1"] + 1,
        "pcm_bit_depth_chroma": d["pcm_sample_bit_depth_chroma_minus1"] + 1,
        "log2_min_pcm_cb_size": d["Log2MinIpcmCbSizeY"],
        "log2_max_pcm_cb_size": d["Log2MaxIpcmCbSizeY"],
        "transquant_bypass_enabled_flag": d["transquant_bypass_enabled_flag"],
        "transform_skip_enabled_flag": d["transform_skip_enabled_flag"],
        "sign_data_hiding_enabled_flag": d["sign_data_hiding_enabled_flag"],
        "cu_qp_delta_enabled_flag": d["cu_qp_delta_enabled_flag"],
        "diff_cu_qp_delta_depth": d["diff_cu_qp_delta_depth"],
        "slice_type": d["slice_type"],
        "cabac_init_flag": d["cabac_init_flag"],
        "slice_qp_y": d["SliceQpY"],
        "num_ref_idx_l0_active_minus1": d["num_ref_idx_l0_active_minus1"],
        "num_ref_idx_l1_active_minus1": d["num_ref_idx_l1_active_minus1"],
        "mvd_l1_zero_flag": d["mvd_l1_zero_flag"],
        "max_num_merge_cand": d["MaxNumMergeCand"],
        "slice_segment_address": d["slice_segment_address"],
        "slice_addr_rs": d["SliceAddrRs"],
        "dependent_slice_segment_flag": d["dependent_slice_segment_flag"],
        "first_slice_segment_in_pic_flag": d["first_slice_segment_in_pic_flag"],
        "tiles_enabled_flag": d["tiles_enabled_flag"],
        "tile_column_boundaries": pps.column_starts + [sps.PicWidthInCtbsY],
        "tile_row_boundaries": pps.row_starts + [sps.PicHeightInCtbsY],
        "entropy_coding_sync_enabled_flag": d["entropy_coding_sync_enabled_flag"],
    }


# FEATURES

def features_of(elements):
    found = set()
    merge = 0
    for name, value, _ in elements:
        if name == "merge_flag":
            merge = value
        elif name == "inter_pred_idc" and value == PRED_BI and not merge:
            found.add("bi-predicted AMVP")
        elif name == "part_mode" and PART_2NxnU <= value <= PART_nRx2N:
            found.add("AMP")
        elif name == "transform_skip_flag" and value:
            found.add("transform skip")
        elif name == "cu_transquant_bypass_flag" and value:
            found.add("transquant bypass")
        elif name in ("sao_type_idx_luma", "sao_type_idx_chroma") and value:
            found.add("SAO")
        elif name == "cu_qp_delta_abs" and value:
            found.add("cu_qp_delta")
        elif name == "split_transform_flag" and value:
            found.add("split transform")
        elif name == "abs_mvd_greater0_flag" and value:
            found.add("P prediction")
    return found


# SEGMENT CHECKS

def check_segment(segment, result):
    """Disagreements between the model's decode and the stream, as text."""
    problems = []
    if result.violation is not None:
        violation = result.violation
        problems.append(f"violation code {violation.code} at CTU {violation.address} "
                        f"(detail {violation.detail})")
        return problems

    ctus = result.ctus
    if len(ctus) != segment.ctu_count:
        problems.append(f"{len(ctus)} CTUs decoded, the segment has {segment.ctu_count}")
    ends = [index for index, ctu in enumerate(ctus) if ctu.end_of_segment]
    last_address = segment.pps.ctb_addr_rs_to_ts.index(
        segment.pps.ctb_addr_rs_to_ts[segment.header.slice_segment_address] + segment.ctu_count - 1)
    if ends != [len(ctus) - 1]:
        problems.append(f"end_of_slice_segment_flag set after CTUs {ends}")
    elif ctus[-1].address != last_address:
        problems.append(f"segment ended at CTU {ctus[-1].address}, expected {last_address}")

    # What follows the trailing bits must be cabac_zero_words up to the NAL unit's end.
    rbsp, _ = unescape(segment.data)
    consumed = result.totals["bits"]
    if consumed % 8:
        problems.append(f"decoding stopped at bit {consumed}, not on a byte boundary")
    rest = rbsp[(consumed + 7) // 8:]
    if len(rest) % 2 or any(rest):
        problems.append(f"{len(rest)} bytes after rbsp_slice_segment_trailing_bits are not "
                        "cabac_zero_words")
    return problems


def element_tail(result, count=12):
    return [f"{name}={value}" for name, value, _ in (result.elements or [])[-count:]]


# FIXTURES

def run_fixture(path, verbose=False):
    name = path.stem
    try:
        segments = parse_file(path)
    except HeaderError as error:
        print(f"{name}: header parse failed: {error}")
        return False

    ok = True
    bins = 0
    ctus = 0
    found = set()
    previous = None
    for segment in segments:
        descriptor = model_descriptor(segment)
        contexts = None
        neighbours = None
        if previous is not None and previous[0].picture == segment.picture:
            neighbours = previous[1].neighbours
            if segment.header.dependent_slice_segment_flag:
                contexts = previous[1].contexts
        result = decode_segment(descriptor, segment.data, contexts, neighbours)
        previous = (segment, result)

        bins += result.totals["bins"]
        ctus += len(result.ctus)
        found |= features_of(result.elements or [])
        problems = check_segment(segment, result)
        label = (f"{name} picture {segment.picture} "
                 f"{SLICE_TYPE_NAMES[segment.header.slice_type]} segment at CTU "
                 f"{segment.header.slice_segment_address}")
        if problems:
            ok = False
            for problem in problems:
                print(f"{label}: {problem}")
            print(f"  last elements: {' '.join(element_tail(result))}")
        elif verbose:
            print(f"{label}: {len(result.ctus)} CTUs, {result.totals['bins']} bins")

    missing = [feature for feature in FEATURES.get(name, ()) if feature not in found]
    if missing:
        ok = False
        print(f"{name}: stream lacks {', '.join(missing)}")
    print(f"{name}: {len(segments)} segments, {ctus} CTUs, {bins} bins: "
          f"{'pass' if ok else 'FAIL'}")
    return ok


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Decode the HEVC fixture streams with the model.")
    parser.add_argument("streams", nargs="*", type=Path,
                        help="streams to decode (default: every fixture)")
    parser.add_argument("--verbose", action="store_true", help="report every segment")
    options = parser.parse_args(arguments)

    streams = options.streams or sorted(FIXTURE_DIR.glob("*.hevc"))
    passed = 0
    failed = 0
    if not streams:
        print(f"no fixture streams in {FIXTURE_DIR}")
        failed = 1
    for path in streams:
        try:
            ok = run_fixture(path, options.verbose)
        except Exception as error:
            where = traceback.extract_tb(error.__traceback__)[-1]
            location = f"{Path(where.filename).name}:{where.lineno}"
            print(f"{path.stem}: {type(error).__name__} at {location}: {error}")
            ok = False
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
