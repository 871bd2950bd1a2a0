from .cabac import (
    BYPASS, TERMINATE, ArithmeticDecoder, ArithmeticEncoder, SyntaxViolation,
    add_emulation_prevention, remove_emulation_prevention,
)
from .slicegen import (
    GeneratedPicture, GeneratedSegment, bin_limit_figures, default_params, descriptor_from_params,
    generate_picture, generate_segment, random_params,
)
from .syntax import (
    DESCRIPTOR_FIELDS, SLICE_B, SLICE_I, SLICE_P, CtuRecord, PictureState, SegmentResult,
    SliceWalker, Violation, geometry_for, uniform_tile_boundaries, validate_descriptor,
)
from .tables import (
    INIT_WORDS_PER_TYPE, NUM_CONTEXTS, context_init_values, init_context, init_contexts,
    init_type, pack_init_table, unpack_init_table,
)

__all__ = [
    'BYPASS', 'TERMINATE', 'DESCRIPTOR_FIELDS', 'NUM_CONTEXTS', 'INIT_WORDS_PER_TYPE',
    'SLICE_B', 'SLICE_P', 'SLICE_I',
    'CtuRecord', 'Violation', 'SegmentResult', 'PictureState', 'GeneratedPicture', 'GeneratedSegment',
    'SyntaxViolation', 'ArithmeticDecoder', 'ArithmeticEncoder', 'SliceWalker',
    'decode_segment', 'decode_picture', 'generate_segment', 'generate_picture',
    'default_params', 'random_params', 'descriptor_from_params', 'validate_descriptor',
    'geometry_for', 'uniform_tile_boundaries', 'bin_limit_figures',
    'add_emulation_prevention', 'remove_emulation_prevention',
    'context_init_values', 'pack_init_table', 'unpack_init_table',
    'init_type', 'init_context', 'init_contexts',
]


def _needs_neighbours(descriptor):
    geo = geometry_for(descriptor)
    return (descriptor['dependent_slice_segment_flag']
            and not geo.tile_start(geo.rs_to_ts[descriptor['slice_segment_address']]))


def decode_segment(descriptor, payload, contexts_in=None, neighbours_in=None,
                   trace_elements=True, trace_bins=False, wpp_in=None):
    rbsp = remove_emulation_prevention(payload)
    if neighbours_in is None and _needs_neighbours(descriptor):
        raise ValueError('a dependent slice segment needs the neighbour state of its slice')
    coder = ArithmeticDecoder(rbsp, trace_bins=trace_bins)
    neighbours = neighbours_in.copy() if neighbours_in is not None else None
    walker = SliceWalker(descriptor, coder, None, contexts_in, neighbours, trace_elements, wpp_in)
    walker.run()
    result = walker.result()
    result.rbsp_bits = coder.nbits
    result.extra['wpp_log'] = walker.wpp_log
    return result


def decode_picture(segments, trace_elements=True, trace_bins=False):
    results = []
    previous = None
    for descriptor, payload in segments:
        contexts = None
        neighbours = None
        wpp = None
        if previous is not None:
            neighbours = previous.neighbours
            wpp = previous.wpp_contexts
            if descriptor['dependent_slice_segment_flag']:
                contexts = previous.contexts
        result = decode_segment(descriptor, payload, contexts, neighbours, trace_elements, trace_bins, wpp)
        results.append(result)
        previous = result
    return results
