Leveret-CABAC interface
=======================

Leveret receives HEVC slice-segment data and configuration on one 64-bit AXI4-Stream input (``s_axis``) and sends records, reports and read-back data on one 64-bit AXI4-Stream output (``m_axis``). Both run on ``clk_core``. This note gives everything that is seen at the ports: packet formats, record formats, configuration registers, ordering, the outcome where requests meet on one resource, and what each reset does. Bit positions are little-endian, and byte *i* of a beat is ``tdata[8i+7:8i]``.

Ports
-----

=====================  ===  ==========  ===========================================================
Port                   Dir  Width       Use
=====================  ===  ==========  ===========================================================
clk_core               in   1           core clock, 115 MHz
clk_stc                in   1           program clock, 27 MHz, unrelated to clk_core
rst_core_n             in   1           core reset, active low, asserted asynchronously
rst_stc_n              in   1           program-clock reset, active low, asserted asynchronously
scan_mode              in   1           0 in functional operation
scan_en                in   1           0 in functional operation
scan_in                in   8           scan chain inputs (shift mode only)
scan_out               out  8           scan chain outputs (shift mode only)
s_axis_tdata           in   64          stream data
s_axis_tkeep           in   8           byte enables, contiguous from byte 0
s_axis_tlast           in   1           last beat of a packet
s_axis_tvalid          in   1
s_axis_tready          out  1           registered
s_axis_lane_room       out  NUM_LANES   bit k high while lane k can take a whole packet; registered
m_axis_tdata           out  64          registered
m_axis_tlast           out  1           registered
m_axis_tvalid          out  1           registered
m_axis_tready          in   1
=====================  ===  ==========  ===========================================================

``NUM_LANES`` is 3 in the delivered netlist. Transfers follow AXI4-Stream: a beat moves in a cycle in which ``tvalid`` and ``tready`` are both high. ``s_axis_tready`` can be low in any cycle. Over a lane or table packet the input takes one beat every second cycle, because each memory behind it takes one 32-bit word a cycle. Its four-beat queue takes short bursts back to back.

Input packets
-------------

Every packet starts with a header beat and ends with the beat that carries ``s_axis_tlast``.

Header beat:

=======  ==========  ==================================================================
Bits     Field       Meaning
=======  ==========  ==================================================================
7:0      type        packet type, below
11:8     lane        lane number for lane packets, else 0
12       last        payload packets: this packet ends the slice segment's NAL unit
13       commit      table load: the init-value table is complete after this packet
15:14    reserved    0
31:16    length      bytes of slice data (lane packets) or of table data (table load)
63:32    argument    type-specific
=======  ==========  ==================================================================

Packet types:

======  ================  ====================================================================================
Type    Name              Content
======  ================  ====================================================================================
0x00    null              header only. Must be the first packet after each release of ``rst_core_n``
0x01    table load        argument[7:0] is the first word address; ``length`` / 8 data beats follow, each with
                          word *a* in [31:0] and word *a+1* in [63:32]; at most 128 data beats. Word addresses
                          wrap from 255 to 0. A load without ``commit`` leaves the valid flag as it was
0x02    lane enable       argument[NUM_LANES-1:0] enables lanes (1 = enabled); header only. Other argument
                          bits are ignored and read back as 0
0x03    rule mask         argument[2:0] masks the rule classes of the lane in ``lane`` (bit 0 syntax,
                          bit 1 initialization, bit 2 bin count; 1 = not reported); header only. Other
                          argument bits are ignored and read back as 0
0x04    read-back         argument[1:0] target (0 init-value table, 1 registers; targets 2 and 3 read 0),
                          argument[15:8] first address, argument[19:16] word count minus 1 (1 to 16 words);
                          header only. Word addresses wrap from 255 to 0
0x10    slice start       starts a slice segment in ``lane``: four descriptor beats, then slice data
0x11    substream start   starts the next substream (tile) of the segment in ``lane``: argument is the
                          substream's entry-point offset in bytes; one tile beat, then slice data
0x12    payload           continues the current substream with slice data
======  ================  ====================================================================================

Slice data is the raw NAL unit payload from the first byte of ``slice_segment_data()`` to the end of the NAL unit, with emulation-prevention bytes still in it. A lane packet carries at most 512 bytes of slice data, and ``tkeep`` is all ones on every beat but the last. The descriptor and tile beats carry all eight bytes. A lane packet whose slice data is longer than 512 bytes, or whose byte count at ``tlast`` differs from ``length``, is discarded whole and counted in the intake error count. Packets of unknown type, packets for a lane at or above ``NUM_LANES`` and lane packets for a disabled lane are discarded without being counted, whatever their length.

A slice segment travels as one slice-start packet, then payload packets, with a substream-start packet at each entry point. The packet that ends the NAL unit has ``last`` set. Each substream starts a new packet, so that a lane holds one entry-point offset at a time.

The demultiplexer starts a lane packet for lane *k* only while ``s_axis_lane_room[k]`` is high. If it starts one while the bit is low, the intake takes the header and at most four more beats, then holds ``s_axis_tready`` low, which holds the input for every lane, until the lane's FIFO has 137 free words. The bit is high while the lane's bitstream FIFO has at least 144 free words, which takes the largest packet (137 words). It is high for a disabled lane, whose packets are discarded, and low while ``rst_core_n`` is asserted.

Slice descriptor
~~~~~~~~~~~~~~~~

Eight 32-bit words in four beats (word 2*i* in [31:0] and word 2*i*+1 in [63:32] of beat *i*). The demultiplexer writes them from the parameter sets and the slice segment header. Names are those of ITU-T H.265, clause 7.4.

=====  =======  ============================================================
Word   Bits     Field
=====  =======  ============================================================
0      15:0     pic_width_in_luma_samples
0      31:16    pic_height_in_luma_samples
1      2:0      CtbLog2SizeY (4 to 6)
1      5:3      MinCbLog2SizeY (3 to 6)
1      8:6      log2 of the minimum transform block size (2 to 5)
1      11:9     log2 of the maximum transform block size (2 to 5)
1      14:12    max_transform_hierarchy_depth_inter
1      17:15    max_transform_hierarchy_depth_intra
1      20:18    bit_depth_luma_minus8
1      23:21    bit_depth_chroma_minus8
1      27:24    pcm_sample_bit_depth_luma_minus1
1      31:28    pcm_sample_bit_depth_chroma_minus1
2      0        amp_enabled_flag
2      1        slice_sao_luma_flag
2      2        slice_sao_chroma_flag
2      3        pcm_enabled_flag
2      6:4      Log2MinIpcmCbSizeY
2      9:7      Log2MaxIpcmCbSizeY
2      10       transquant_bypass_enabled_flag
2      11       transform_skip_enabled_flag
2      12       sign_data_hiding_enabled_flag
2      13       cu_qp_delta_enabled_flag
2      15:14    diff_cu_qp_delta_depth
2      17:16    slice_type (0 B, 1 P, 2 I)
2      18       cabac_init_flag
2      25:19    SliceQpY, two's complement
2      26       mvd_l1_zero_flag
2      29:27    MaxNumMergeCand
2      30       entropy_coding_sync_enabled_flag
2      31       tiles_enabled_flag
3      3:0      num_ref_idx_l0_active_minus1
3      7:4      num_ref_idx_l1_active_minus1
3      8        dependent_slice_segment_flag
3      9        first_slice_segment_in_pic_flag
3      31:12    header bytes: bytes of the NAL unit that are not sent as slice data (NAL unit
                header and slice segment header, emulation-prevention bytes included)
4      17:0     slice_segment_address (raster scan)
5      17:0     SliceAddrRs
6      9:0      first CTB column of the tile that holds slice_segment_address
6      25:16    width of that tile in CTBs
7      9:0      first CTB row of that tile
7      25:16    height of that tile in CTBs
=====  =======  ============================================================

Other bits are 0. The tile beat of a substream-start packet carries words 6 and 7 for the tile that the substream codes. Without tiles the tile is the whole picture.

A descriptor is unsupported, and its segment is skipped with status ``unsupported``, when any of these holds: the width is 0 or above 8192, or the height is 0 or above 4352; a size is not a multiple of the minimum CB size; a log2 size is outside its range, or the minimum CB is larger than the CTB, or the minimum transform is not smaller than the minimum CB, or the maximum transform is smaller than the minimum or larger than Min(CtbLog2SizeY, 5); a hierarchy depth exceeds CtbLog2SizeY minus the minimum transform size; a bit depth is above 10, or a PCM bit depth exceeds its sample bit depth; PCM is enabled with CB sizes outside 3 to Min(CtbLog2SizeY, 5) or with the minimum above the maximum; diff_cu_qp_delta_depth exceeds CtbLog2SizeY - MinCbLog2SizeY; slice_type is 3; MaxNumMergeCand is 0 or above 5; a reference count is above 15 (num_ref_idx minus 1 above 14); the tile lies outside the picture or is empty; or entropy_coding_sync_enabled_flag is set (base revision).

Output packets
--------------

Every output packet starts with a header beat and has ``m_axis_tlast`` on its last beat. There is no ``tkeep``.

=======  ========  ===============================================
Bits     Field     Meaning
=======  ========  ===============================================
7:0      type      0xA0 reset notice, 0xA1 lane report, 0xA2 read-back reply
11:8     lane      lane of a lane report, else 0
23:16    beats     number of beats after the header
63:24    reserved  0
=======  ========  ===============================================

- **Reset notice** (0xA0): 32 beats of zero follow. It is the first packet after each release of ``rst_core_n`` and is longer than any other packet, so a packet cut short by the reset and joined to it by the DMA always shows a wrong length.
- **Lane report** (0xA1): 1 to 16 record words of one lane, oldest first.
- **Read-back reply** (0xA2): one beat per word read, with the data in [31:0], the word address in [47:40] and the target in [49:48].

Record words
~~~~~~~~~~~~

Each lane writes 64-bit record words into its ring, tagged in bits [63:60]. For every slice segment a lane writes, in this order: one CTU record for each CTU that it decoded completely, a violation word if one was found, and the six summary words.

CTU record (tag 0x1):

=======  ===============================================================================
Bits     Field
=======  ===============================================================================
15:0     bins of the CTU (regular, bypass and terminate), saturating at 65535
31:16    bits of the CTU, saturating at 65535
32       the CTU ended the slice segment
33       the CTU ended a substream (end_of_subset_one_bit)
34       the CTU holds a PCM coding unit
35       time valid
59:36    program-clock time (24 bits) when the lane finished the CTU, its last bin and
         any alignment bits after it
=======  ===============================================================================

The bits of a CTU are the bits that the decoder read from the slice data (after emulation-prevention bytes are removed) from the end of the previous CTU to the CTU's last bin. The decoding engine's nine initialization bits count in the first CTU of a substream. The alignment bits after end_of_subset_one_bit and the trailing bits after end_of_slice_segment_flag count in the CTU that they end; PCM alignment and sample bits count in their CTU. cabac_zero_words count in no CTU.

Bytes that follow the byte alignment after end_of_subset_one_bit, up to the next substream-start packet, are dropped. They count in the segment's bytes and in no CTU, and raise no violation. If the segment's data ends or a slice-start packet arrives first, the segment ends with syntax code 8, whether or not more packets follow for the lane. Its violation word then carries the address of the substream's last CTU, since the lane learns where the next substream starts only from its substream-start packet. The segment ends 64 cycles after the lane has finished the substream and found no data of the segment left, and none of those cycles is an input stall cycle, since none of its data is left to come.

Summary words:

=====  =======  ======================================================================
Tag    Bits     Field
=====  =======  ======================================================================
0x4    17:0     slice_segment_address
0x4    35:18    CTUs decoded
0x4    38:36    status: 0 complete, 1 violation, 2 unchecked, 3 unsupported
0x4    39       the segment completed its picture
0x4    41:40    bin-count check: 0 not made, 1 within the limit, 2 over the limit,
                3 picture excluded
0x5    29:0     regular bins
0x5    59:30    bypass bins
0x6    23:0     terminate bins
0x6    59:24    decode cycles
0x7    23:0     initialization cycles
0x7    47:24    input stall cycles
0x8    31:0     start stamp (clk_core cycle count)
0x8    59:32    bytes: slice data bytes received (emulation-prevention bytes included)
                plus the descriptor's header bytes
0x9    31:0     end stamp
=====  =======  ======================================================================

The cycle count is a free-running 32-bit count of ``clk_core`` cycles, zero in the first cycle after the synchronized release of ``rst_core_n``. The start stamp is taken when the lane begins the segment, and the end stamp in the cycle in which the segment ends (end_of_slice_segment_flag decoded, or a violation found). Initialization cycles run from the start stamp to the cycle before the first CTU's first bin, also while the segment's first data has not arrived. Decode cycles are the cycles from there to the end stamp, less the input stall cycles, so that end - start + 1 = initialization + decode + stall cycles. An input stall cycle is one in which the decoder needs bits and the lane's FIFO holds none of the segment's remaining data, counting the FIFO memory, bit fetch's read pipeline and its byte buffer as the FIFO. Waiting for room in the ring counts as decode cycles. A skipped segment (unchecked or unsupported) has zero counts, its bytes field included.

Violation word (tag 0xC):

=======  =========================================================
Bits     Field
=======  =========================================================
1:0      class: 0 syntax, 1 context initialization, 2 bin count
7:4      code, below
25:8     raster address of the CTU in which it was found
59:26    detail: the offending value (two's complement), or the
         picture's bin count for class 2
=======  =========================================================

Rule checks
-----------

Each lane checks its slice segments against ITU-T H.265. A syntax or initialization violation stops the segment: the lane writes the violation word (unless the class is masked) and the summary with status ``violation``, discards the rest of the segment's packets, and resumes at the next independent slice segment (dependent_slice_segment_flag clear). Dependent segments skipped on the way get summaries with status ``unchecked``. A dependent segment that follows an unsupported segment is reported unchecked or with initialization code 3 (either). A picture with a skipped, unsupported or violating segment, or whose first segment the lane did not see, is excluded from the bin-count check.

Syntax (class 0):

====  =====================================================================================
Code  Violation
====  =====================================================================================
1     end_of_subset_one_bit equal to 0
2     a nonzero alignment bit: byte_alignment() after end_of_subset_one_bit, the zero bits of
      rbsp_slice_segment_trailing_bits, or pcm_alignment_zero_bit
3     data after rbsp_slice_segment_trailing_bits other than cabac_zero_words (0x0000)
4     CuQpDeltaVal outside -(26 + QpBdOffsetY / 2) to +(25 + QpBdOffsetY / 2)
5     an MvdLX component outside -2^15 to 2^15 - 1
6     a coefficient level outside -32768 to 32767 (an absolute level above 32768, or +32768
      where its sign is coded), or a coeff_abs_level_remaining prefix longer than 32 bins
7     end_of_slice_segment_flag equal to 0 at the last CTU of the picture
8     the segment's data ends, or a new slice-start packet arrives, before
      end_of_slice_segment_flag equal to 1
====  =====================================================================================

Where the sign of +32768 is hidden by sign data hiding, code 6 does not catch it.

For codes 4, 5 and 6 the detail is the value itself from -2^33 to 2^33 - 1, and a value beyond that range reads as the nearer limit. For a coeff_abs_level_remaining prefix longer than 32 bins, code 6 gives a detail of 32. For code 2 the detail names the alignment (0 after end_of_subset_one_bit, 1 in the trailing bits, 2 for pcm_alignment_zero_bit), and for code 3 it is 0. For code 8 it is the number of bits of slice data that the lane received for the segment, counted after emulation-prevention bytes are removed and without the bytes dropped after a substream's alignment. If the data ends after a substream's alignment while the CTU record of that substream still waits for room in the ring, the bytes that follow the alignment can count as well.

Context initialization (class 1), checked when the segment starts:

====  ==========================================================================================
Code  Violation
====  ==========================================================================================
1     SliceQpY outside -QpBdOffsetY to 51
2     cabac_init_flag set in an I slice
3     a dependent slice segment that does not continue the lane's previous segment (the lane
      decoded no previous segment completely, the previous segment completed its picture or had
      another picture width or height, its slice_segment_address is not the CTU after the
      previous segment's last, or SliceAddrRs differs), so that the contexts it must start from
      (ITU-T H.265, clause 9.3.1) are not held
4     the init-value table has not been loaded completely (no table load with ``commit``)
====  ==========================================================================================

Bin count (class 2): ITU-T H.265, clause 9.3.1, bounds the bins of a coded picture: BinCountsInNalUnits <= (32 / 3) * NumBytesInVclNalUnits + (RawMinCuBits * PicSizeInMinCbsY) / 32. The lane counts every bin of the picture's segments and their bytes (slice data and header bytes), and when a segment decodes the picture's last CTU it tests 192 * bins <= 2048 * bytes + 3 * width * height * (2 * BitDepthY + BitDepthC), which is the same bound for 4:2:0. A picture over the bound gets a violation word with code 1 before the summary. The segment is not discarded.

Configuration and read-back
---------------------------

Registers (read-back target 1):

=======  ==================================================
Address  Content
=======  ==================================================
0        lane enable mask
1        bit 0: init-value table valid; [31:16] intake error count (saturating)
2 + k    rule mask of lane k
8        NUM_LANES
9        revision: 0 base, 1 wavefront
=======  ==================================================

Other addresses read 0. After reset every lane is disabled, every mask is 0 and the table is not valid.

The init-value table holds four 8-bit initValues a word: context *c* of initType *t* is at word 39 *t* + (*c* >> 2), bits 8 (*c* & 3) + 7 to 8 (*c* & 3). initType is 0 for I slices, and for P and B slices 1 and 2 (swapped by cabac_init_flag), as ITU-T H.265, clause 9.3.2.2, gives. Contexts are numbered in this order, 154 for each initType, and spare slots hold 154:

=========  ==================================================
Index      Syntax element
=========  ==================================================
0          sao_merge_left_flag, sao_merge_up_flag
1          sao_type_idx_luma, sao_type_idx_chroma
2-4        split_cu_flag
5          cu_transquant_bypass_flag
6-8        cu_skip_flag
9          pred_mode_flag
10-13      part_mode
14         prev_intra_luma_pred_flag
15         intra_chroma_pred_mode
16         rqt_root_cbf
17         merge_flag
18         merge_idx
19-23      inter_pred_idc
24-25      ref_idx_l0, ref_idx_l1
26         mvp_l0_flag, mvp_l1_flag
27-29      split_transform_flag
30-31      cbf_luma
32-35      cbf_cb, cbf_cr
36         abs_mvd_greater0_flag
37         abs_mvd_greater1_flag
38-39      cu_qp_delta_abs
40-41      transform_skip_flag (luma, chroma)
42-59      last_sig_coeff_x_prefix
60-77      last_sig_coeff_y_prefix
78-81      coded_sub_block_flag
82-123     sig_coeff_flag
124-147    coeff_abs_level_greater1_flag
148-153    coeff_abs_level_greater2_flag
=========  ==================================================

Ordering and shared resources
-----------------------------

- Input packets take effect in their order on ``s_axis``. A lane enable applies to lane packets after it. A read-back reads the table and registers as all earlier packets left them.
- A lane initializes its contexts from the table as it stands when the lane starts the segment, which can be long after the slice-start packet arrived. A table load that arrives while a lane initializes delays the lane's reads, and each word read returns either its old or its new value (the order is free). Tables must therefore be loaded while no segment is queued, or reloaded with the same values.
- A rule mask is taken by a lane when it starts a segment. A mask that arrives while segments are queued applies to a segment either before or after it starts (free).
- Within a lane, record words leave in the order they were written. Lanes with records are served round robin, one packet each, and a packet takes up to 16 of the records waiting when it starts. A read-back reply leaves after the packet being sent, ahead of waiting lane reports, and replies leave in request order. This holds from the second cycle after ``s_axis`` takes the read-back's header, whatever packets lie between it and the read-back before it. The one exception is a lane packet that the demultiplexer started without room (Input packets): while the intake waits for that lane's FIFO room, lane reports leave ahead of the replies to read-backs behind the packet, since the lane frees the room only as its reports leave.
- The ring holds 464 words a lane. While it is full the lane waits. While ``m_axis_tready`` is low nothing is lost.
- The output carries at most one beat a cycle. Four lanes decoding CTUs of one or two bins each (all-skip pictures with 16x16 CTBs) write records faster than that; the rings absorb bursts and the lanes then wait, which counts in their decode cycles.

Resets
------

``rst_core_n`` must be held low for at least 4 ``clk_core`` cycles, and ``rst_stc_n`` for at least 2 ``clk_stc`` cycles. Both are asserted asynchronously and released through two-flop synchronizers.

- While ``rst_core_n`` is low and until its release is synchronized, ``s_axis_tready``, ``s_axis_lane_room`` and ``m_axis_tvalid`` are low. The core clears all its state: lanes, FIFOs, rings, configuration and the table's valid flag (the table's contents stay but are not valid). After the release the intake discards beats up to and including the first ``tlast`` (the demultiplexer sends a null packet first, because it may be in mid-packet), and the output sends the reset notice before anything else. A packet cut short on ``m_axis`` is recognized by its length. The program clock keeps counting.
- ``rst_stc_n`` alone clears the program-clock count and its running flag, and leaves the core running. The core samples the synchronized count and flag every cycle. It accepts a sample's count only if the flag is set in the samples before, with and after it, and then uses it as the time of later records. Until a sample is accepted it holds the last accepted time, and it writes records with ``time valid`` clear while the flag is not set in the three latest samples.

Wavefront revision
------------------

The wavefront revision reads 1 in register 9. It decodes slice segments with entropy_coding_sync_enabled_flag set, which the base revision skips as unsupported, and it checks every substream's length against its entry point. Ports, packet types and record formats are those of the base revision.

Every CTB row of a tile is a substream (ITU-T H.265, clause 7.3.8.1). Every row but the segment's last ends with end_of_subset_one_bit and byte_alignment(), and the next row travels in a substream-start packet (0x11) whose tile beat holds words 6 and 7 of the row's tile (the whole picture without tiles). Tile substreams travel as in the base revision. The header of a substream-start packet is unchanged, with the argument defined as follows:

========  =====================================================================================
Field     Value in a substream-start packet
========  =====================================================================================
type      0x11
lane      the segment's lane
last      set if the packet ends the NAL unit
length    slice data bytes in this packet (0 to 512)
argument  entry point of substream *k*: the slice data bytes of the segment ahead of the
          substream, emulation-prevention bytes included, which is the sum of
          entry_point_offset_minus1[*n*] + 1 over *n* < *k* from the slice segment header
========  =====================================================================================

The base revision receives the same argument for tile substreams and does not check it.

When the lane takes a substream-start packet it compares the argument with the slice data bytes that it has received for the segment. These include emulation-prevention bytes and the bytes dropped after a substream's byte alignment, and exclude the header bytes. A difference means that the previous substream's byte count differs from its entry_point_offset_minus1 + 1, and the lane reports syntax code 9. This applies to tile and row substreams alike. The last substream of a segment has no entry point and is not checked.

====  =====================================================================================
Code  Violation (class 0, wavefront revision)
====  =====================================================================================
9     the bytes received ahead of a substream-start packet differ from its argument
====  =====================================================================================

The address of code 9 is the raster address of the first CTU of the substream that the packet starts. Its detail is the bytes received less the argument, so a substream one byte short of its entry-point offset gives -1 and one byte over gives +1. The CTU records of the substreams before it are written, and the segment stops as for any syntax violation, with exact bin totals in its summary. The syntax mask suppresses the word as for the other codes.

The contexts follow ITU-T H.265, clause 9.3.1. The lane stores them after the CTU in the second CTB column of a row of its tile. At the start of the next row in the tile it takes them over if the CTB above and to the right lies in the same slice and tile, and otherwise initializes them from SliceQpY and initType, so a picture one CTB wide initializes every row. The first CTU of a tile is always initialized. A dependent slice segment that starts at a row start follows the same rule, taking over contexts that a previous segment of its slice stored, and one that starts inside a row continues from the previous segment's end as in the base revision. A slice segment that starts inside a row must end in that row (clause 7.4.7.1), and the lane does not check this.
