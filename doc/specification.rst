Leveret-CABAC specification
===========================

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. It has ``NUM_LANES`` lanes, 3 in the delivered netlist (see Size and lane count). Each lane decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against the standard's rules, and writes a record for every CTU. The block is one flat level in IHP SG13G2, in an L-shaped outline, clocked at 115 MHz at the slow corner. The ports, packets and records are specified in the interface note (Leveret-CABAC interface). This document is the plan: units, memories, the decoding loop, clocking and reset, floorplan, and the figures that verification needs.

Units
-----

=====================  =========  ==================================================================
Module                 Instances  Function
=====================  =========  ==================================================================
stream_intake          1          input skid buffer, packet parsing, lane steering, configuration
                                  registers, FIFO writes and room flags
init_table             1          init-value memory with its arbiter: table load, lane reads,
                                  read-back
bit_fetch              per lane   FIFO reads, framing, emulation-prevention removal, bit window,
                                  byte counts, trailing-data check
arith_decoder          per lane   regular, bypass and terminate bins; range and offset; context
                                  update
syntax_sequencer       per lane   syntax walk of slice data, binarization, context selection,
                                  context initialization from SliceQpY and initType, line store
rule_checker           per lane   descriptor checks, context-initialization checks, bin-count
                                  check, resynchronization, masks
stats_writer           per lane   CTU records, violation words and summaries into the ring;
                                  record-memory port arbitration
cabac_lane             per lane   the lane's units and its three memories
report_packetizer      1          drains the rings, read-back replies and the reset notice onto
                                  m_axis
stc_timebase           1          24-bit Gray counter in clk_stc and its qualified crossing into
                                  clk_core
=====================  =========  ==================================================================

Wrappers hold every macro, clock gate and synchronizer: ``sram_2p_512x32``, ``sram_2p_256x16``, ``sram_1p_512x64``, ``sram_1p_256x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Size and lane count
-------------------

The plan estimated about 31,000 cells for four lanes. The first synthesis at ``NUM_LANES`` = 4 (Yosys, mapped to the slow library, flat) gave 73,663 logic cells, with 12,773 flops and 13 macros; buffers and ties are counted apart because the floorplan removes them and placement rebuilds them. Of the allowed values 3 to 5, three lanes come nearest the planned size, so ``NUM_LANES`` is 3: 10 macros, lane 0 in the north-west arm and lanes 1 and 2 in the south band. The function is unchanged, because every lane decodes a whole stream and the lane count only sets how many streams run at once.

The complete RTL at three lanes is larger than that first count: 131,977 logic cells and 12,237 flops at commit 601aeaf, of which the syntax sequencer with its submodules takes about 29,000 cells a lane. Even the smallest legal lane count is therefore about four times the planned size, and the size check of the sign-off (1.5 times the planned cells) is not met. The sequencer's area is open work; no function is cut to reach the figure.

Memories
--------

==================  ===============================  ==========  ===========================================
Memory              Macro                            Instances   Use
==================  ===============================  ==========  ===========================================
bitstream FIFO      RM_IHPSG13_2P_512x32_c2_bm_bist  per lane    port A written by the intake, port B read by
                                                                 bit_fetch
context table       RM_IHPSG13_2P_256x16_c2_bm_bist  per lane    port A read by the loop, port B written by
                                                                 the loop and by initialization
record memory       RM_IHPSG13_1P_512x64_c2_bm_bist  per lane    464-word record ring and 48-word line store
init-value table    RM_IHPSG13_1P_256x32_c2_bm_bist  1           four 8-bit initValues a word
==================  ===============================  ==========  ===========================================

The wrappers tie A_DLY and B_DLY high and the BIST inputs inactive through a few shared tie cells. Read data of every macro is captured in flops at its pins. The macros give undefined read data for a read and a write of the same word on one edge, so the design never relies on it.

FIFO framing
~~~~~~~~~~~~

The intake writes each accepted lane packet into the lane's FIFO as a control word and its content. It reserves the control word's address, writes the content, writes the control word last, and then moves the committed write pointer, so that bit_fetch never sees a partial packet and a discarded packet leaves nothing.

=======  ======================================================
Bits     Control word field
=======  ======================================================
31:28    kind: 1 slice start, 2 substream start, 3 payload
27       last (from the header)
9:0      slice data bytes in the packet (0 to 512)
=======  ======================================================

A slice-start control word is followed by the eight descriptor words, a substream-start control word by the entry-point offset and the two tile words, and then ceil(bytes / 4) data words, the first stream byte in bits [7:0]. The largest packet takes 137 words.

Context table
~~~~~~~~~~~~~

A context is 7 bits (pStateIdx in [5:0], valMps in [6]), two to a 16-bit word: context 2*w* in [6:0] and 2*w*+1 in [14:8]. The 154 contexts fill 77 words of a 78-word bank. Three banks take 234 words: the active bank, a bank initialized in the background for the next tile, and the save bank. Each of the 78 words of a bank has a bank bit, a flop, that tells whether its current value is in the active bank or in the save bank, and a saved copy of the bits is kept beside them. An initialization clears both, and every later update of a word is written to the bank that does not hold its saved value, so that the initialized contexts stay in the active bank. A restore copies the saved bits back in one cycle. The sequencer computes the read address in the bank that holds the word beside the next address. A tile start that takes a background-initialized bank switches the bank base, which is a register outside the loop.

Line store
~~~~~~~~~~

The split_cu_flag and cu_skip_flag contexts need the CU depth (2 bits) and skip flag of the row above, one 3-bit entry for every 8 luma columns. The entries are packed without gaps into the top 48 words of the record memory (entry *i* at bits 3*i* to 3*i*+2 of the 3072-bit store), which covers pictures 8192 samples wide. The ring keeps the other 464 words. Inside a CTU the left and above entries, and the intra modes that the most-probable-mode derivation needs, are held in flops. A finished CTU's entries are merged into a word buffer that gathers the entries of the CTUs sharing a word and is written back under a bit mask through the record memory's A_BM pins, so a merge never reads the memory. Two prefetch buffers hold whole words for the next CTU's fetch and a word read ahead,, and each merge updates them.

The regular-bin loop
--------------------

A lane decodes one regular bin every two cycles and one bypass bin per cycle.

1. At edge *k* port A of the context table samples the context word address. During the cycle the sequencer computes the two candidate next addresses (bin 0 and bin 1) and all state updates for both outcomes.
2. At edge *k*+1 the read data are captured in flops at the macro's pins (read access 5.14 ns at the slow corner).
3. During cycle *k*+1 the context is selected from the word and decoded, the next address is selected by the bin and presented to A_ADDR for edge *k*+2. The decoder has worked out a cycle ahead, from its range and offset registers, the LPS decision and the renormalization for each of the 64 states and registered them, also for the word kept for forwarding, so the context's state only selects a flop. Bypass and terminate bins come from a separate output (``bin_early``) that depends only on the range and offset registers and the window's first bit, so the sequencer's bypass and terminate steps do not wait for the context word. The updated context is written through port B at edge *k*+2 with a bit mask on its half of the word.

The decoder keeps the last written word and uses it in place of the read data when the word read at edge *k*+2 is the one written at that edge. The address compare is made in the first cycle, so only one mux stands at the head of the loop. When a bypass run ends, the next regular read is issued in its last cycle. A terminate bin costs one cycle, and the next CTU's first read is issued speculatively beside it.

Slice-start initialization writes the active bank directly, two contexts a cycle, from 39 reads of the init-value table. A tile start restores the initialized contexts (Context table) in one cycle, so in the base revision no tile start waits for an initialization. In the wavefront revision a tile start after a row of the slice has saved its contexts finds the initialized contexts no longer held, so it takes the bank initialized in the background, like a row start (Wavefront revision), and waits for up to one initialization, about 130 cycles, when the tile before it took fewer cycles than that. A tile start still costs three to six cycles beside the loop for end_of_subset_one_bit's alignment, the next substream's first word and the engine start's nine bits, which the workload's figure absorbs but a lane decoding narrow all-skip tiles does not (Design review, fourth round). A slice segment that continues a tile has no initialized contexts saved, so its next tile's bank is initialized in the background through port B's idle edges, and that tile start takes it and saves it.

Throughput
~~~~~~~~~~

The throughput requirement rates a regular bin at two cycles and a bypass bin at one. We measure it on the sustained workload, lane by lane, as 1000 x charged cycles / regular bins, summed over the lane's segments. The figure is the worst lane's, and the goal is at most 2000, which the loop's structure makes the least possible value. A segment's charged cycles are its decode cycles less these charges:

- one cycle for each bypass and each terminate bin
- ceil(b / 32) cycles for each PCM coding unit, where b counts its alignment, sample and re-initialization bits, because PCM samples are read at one 32-bit FIFO word a cycle and are not bins

Decode cycles leave out slice-start initialization (the start of each slice segment) and input stalls (interface note, summary words), and nothing else. Tile starts, substream switches, CTU starts, element changes, line-store traffic and ring back-pressure all count against the regular bins, so the sequencer must hide them. The PCM charge is computed by the model from the slice data, not taken from the lane's counts, so a lane that reads PCM samples more slowly than a word a cycle shows the difference in the figure.

The testbench prints each lane's figure, the worst lane's as ``FIGURE cycles_per_regular_bin_x1000 N``, and beside it ``FIGURE cycles_per_regular_bin_pcm_in_full_x1000 N``, the same figure without the PCM charge.

Floorplan
---------

The outline is an L: a band along the south edge holds lanes 1 and 2 side by side with the report packetizer along the south edge, and a north-west arm holds lane 0, the stream intake and the init-value table. The north-east part of the bounding box is left to the demultiplexer's memories and holds no cell, wire or grid. Stream input enters on the notch's two inner edges, report output leaves on the south edge, and clocks, resets and scan enter on the west edge. The floorplan note (Leveret-CABAC floorplan) derives the outline, the channels and the openings from the netlist's area and lists what the floorplan check holds the placed design to.

Wavefront revision
------------------

The wavefront revision is the base RTL with the patches under ``eco/wpp`` applied to a copy of it (``make wpp-rtl``). Its rules were fixed here before it was written, so that the base floorplan and the context-table ports leave room for them. Its packets and its substream length check are given in the interface note (Wavefront revision).

- A slice with entropy_coding_sync_enabled_flag set is decoded. After the second CTU of each CTB row the lane saves its contexts, and at the start of the next row it restores them, as ITU-T H.265, clause 9.3.1 (General, of the CABAC parsing process for slice segment data) requires.
- No context word is copied. A save copies the bank bits to their saved copy (Context table), and the first update of a word after a save is written to the other bank, so that the saved value stays where it is. A restore copies the bits back. Save and restore therefore take one cycle each, whatever the CTB size and the number of idle port edges in a row.
- A row start that needs initialized contexts restores them in one cycle like a tile start while no row has saved its contexts since, and otherwise takes the bank initialized in the background.
- Each substream starts its own payload packet, whose header carries the substream's entry-point offset. The lane counts the substream's bytes and reports a syntax violation when the count and the offset differ.
- The revision adds no port and no macro.

Lane internals
--------------

The lane's units meet at these interfaces. All signals are in clk_core, active high, and registered at the unit that drives them unless marked combinational.

Bit window (bit_fetch to syntax_sequencer and arith_decoder):

=================  =====  ==========================================================================
Signal             Width  Meaning
=================  =====  ==========================================================================
bits_window        32     the next 32 bits of slice data, emulation-prevention bytes removed, the
                          next bit in bit 31
bits_avail         6      valid bits in the window (0 to 32)
bits_end           1      the segment's data ends within the window: bits past bits_avail are past
                          the end and read as 0
bits_phase         3      bits already consumed from the current byte
bits_consume       6      combinational from the decoder: bits taken this cycle (at most bits_avail,
                          or past the end once bits_end is set)
seg_valid          1      a slice-start control word and its descriptor are ready (desc, 256 bits:
                          the eight descriptor words, word 0 in [31:0])
seg_take           1      the sequencer takes the segment; the window then shows its data
sub_valid          1      a substream-start control word is ready (sub_offset 32 bits, sub_tile 64
                          bits: tile words 6 and 7)
sub_take           1      the sequencer takes it after end_of_subset_one_bit and byte alignment;
                          bit_fetch drops what is left of the previous substream from the
                          cycle in which the substream's last CTU record is written
seg_skip           1      drop the rest of the current segment up to the next slice-start word
trail_check        1      the sequencer has consumed the trailing bits; bit_fetch checks that every
                          remaining byte of the segment is zero and answers trail_done, trail_error
seg_bytes          28     slice data bytes of the segment so far, emulation-prevention bytes
                          included
=================  =====  ==========================================================================

A new slice-start word while a segment is being decoded ends that segment as truncated (syntax code 8).

Events from the sequencer (to rule_checker and stats_writer):

- ``ctu_done`` with ``ctu_addr`` (raster), ``ctu_bins``, ``ctu_bits``, ``ctu_flags`` (end of segment, end of substream, PCM) and ``pic_done`` (the CTU was the picture's last).
- Per cycle: ``count_regular``, ``count_bypass``, ``count_terminate`` (bins decoded this cycle), ``phase_init``, ``phase_decode``, ``phase_stall``.
- ``syntax_violation`` with ``violation_code`` and ``violation_detail``; the sequencer stops at once, asks bit_fetch to skip, and reports ``seg_end``.
- ``seg_end`` when the segment is over, and ``next_addr``, the raster address of the CTU that would follow, for the dependent-segment check.

Verdict (rule_checker to sequencer): when the sequencer takes a segment, rule_checker checks the descriptor and the initialization rules and answers ``verdict_valid`` with ``verdict`` (decode, skip unchecked, skip unsupported, skip violation) before the sequencer starts initialization.

Line store (sequencer to stats_writer): ``ls_req``, ``ls_write``, ``ls_addr`` (6 bits, word 0 to 47 of the store), ``ls_wdata`` (64) with its bit mask ``ls_mask`` (64, a set bit is written), ``ls_grant``; read data ``ls_rdata`` with ``ls_rvalid`` two cycles after the grant. The line store has priority over record writes, and record writes over packetizer reads.

Init-value reads (sequencer to init_table, one request port per lane): ``init_req``, ``init_addr`` (8), ``init_grant``; ``init_rdata`` (32) with ``init_rvalid`` two cycles after the grant. The arbiter serves table loads first, then read-back, then lanes in turn.

Ring (stats_writer to report_packetizer): ``ring_count`` (words waiting), ``ring_read``, and ``ring_rdata`` with ``ring_rvalid`` some cycles after the read, since ring reads wait behind line-store accesses and record writes. The packetizer's eight slots keep one beat a cycle for ring latencies up to five cycles. Read-back words bypass the slots through the packetizer's own reply queue, and the output stage starts a waiting reply at the next packet boundary, so a reply passes lane reports already queued in the slots. The intake counts the read-back headers that it has captured from ``s_axis`` and its engine has not yet parsed, and raises ``reply_owed`` while one is counted; the output stage then holds at the packet boundary, so that no lane report starts ahead of a reply whose read-back is still on its way through the intake, whatever packets lie before it. The hold waits only on the intake: it is off until the reset notice is queued, and ``reply_owed`` falls while the engine waits for FIFO room for a lane packet that was started without room, since that lane frees the room only as its reports leave.

Top-level connections (stream_intake, stc_timebase and report_packetizer with the lanes):

=================  =====  ==========================================================================
Signal             Width  Meaning
=================  =====  ==========================================================================
fifo_write         1      a FIFO word is written this cycle at fifo_waddr (one port per lane)
fifo_commit        10     the FIFO's commit pointer: words below it belong to complete packets
fifo_committing    1      fifo_commit moves at the next edge, so bit_fetch does not read the FIFO
                          as empty in that cycle
fifo_read_ptr      10     bit_fetch's read pointer, from which stream_intake computes the room
prior_cycle        32     the cycle count of the previous cycle, so that a stamp taken from it
                          equals the count in the cycle of the event
reply_pending      1      a read-back reply waits in stream_intake
reply_read         1      the packetizer asks for the reply's next word once the reply's header
                          has gone out and its four-word reply queue has room
reply_write        1      the word is on reply_data (32), with reply_target (2), reply_first (8)
                          and reply_last (4) giving the reply's target, first address and last word
=================  =====  ==========================================================================

The decoder's ``bin_early`` (bypass and terminate bins ahead of the context word) is described in the regular-bin loop section.

Clocks, resets and test
-----------------------

clk_core clocks everything but the program-clock counter. Clock gates (sg13g2_slgcp_1 in ``clock_gate``, test enable from scan_mode or scan_en) gate every register group with a common enable, lane by lane. The only crossing is the program-clock count and its running flag: a Gray counter in clk_stc, a two-flop synchronizer per bit in clk_core, the qualification of the interface note, and a binary conversion.

Each reset is asserted asynchronously and released through ``reset_sync`` in its own domain. In shift mode the reset synchronizers are bypassed (scan_mode selects the raw reset) and the clock gates are open. Every flop is a scan flop in one of eight chains; the clk_stc flops form a chain of their own, and no chain ends on a synchronizer's first stage.

Sign-off and RTL freeze
-----------------------

Leveret is hardened as one flat block with no partition inside it, so the sign-off times the whole netlist in one run with extracted parasitics. Flat timing across a hierarchy, which joins the views of separately hardened partitions, has nothing to join here and is not run.

The RTL is frozen at commit e0e90fd. The first full pass to GDS and sign-off ran on commit 601aeaf, whose placed design missed setup by 3.5 ns on the sequencer's step paths; e0e90fd shortens that logic without changing any bin trace of the testbench. Every RTL change after the freeze needs a reason from a report, a review or a failing test, and is listed here with that reason.

Two RTL changes followed the freeze, both from the placed report of the freeze netlist and both equal in function to the code they replace (proven by Yosys's equivalence check of the whole arithmetic decoder, and by a SAT miter of the sequencer's block; the bench, coverage and mutant results are unchanged):

- Arithmetic decoder, commit 99d149e. The half select of the context word, the sequencer's ``cur.ctx[0]``, stood in front of the 64-way lookups of the registered decisions and of rLPS, and its fanout tree took about 1.9 ns at the slow corner before the first lookup; 39 of the 40 worst placed paths started there. Both halves of the word are now looked up side by side, and the half select picks between the results.
- Syntax sequencer, commit 99d149e. With timing-driven placement, the only paths left below -0.1 ns ran from ``tile_w`` through ``last_column`` to ``follow_sao_left`` and ``follow_sao_up`` (-1.065 ns). Each candidate address of the next CTU is now compared with the slice's first address on its own, and the column and row tests pick among the results.

With both, the netlist has 142,763 logic cells and 12,484 flops, and its cells place at 50.6% of the L in the same outline.

The following changes mend faults that the bench's ``regress`` run shows on the RTL before them, in both revisions (its sections are given in the testbench note, Regress run). Each section fails on the RTL before its change and passes after it.

- Syntax sequencer, commit 680d323 (section 0). A CU ended by pcm_flag, a one-cycle terminate bin that can follow the CU's entry directly, took its following node from a register loaded a cycle after the CU changed, so the next CU, split down to the minimum CB by the picture edge, was given a node inside the PCM CU and the segment ended with syntax code 8 or 7. The following node now comes from the step's own state.
- Statistics writer, commit 6a17abb (section 1). The bytes field of an unchecked or unsupported segment held the data that the lane had taken plus the header bytes. It now holds 0, as the counts do.
- Syntax sequencer, commits a2daf45 and 7b82590 (section 2). MVD, coefficient level and cu_qp_delta_abs values were assembled in 20 bits that saturated, so every detail of codes 4 to 6 from about 2^18 on read 2^20 - 1. They are assembled in 34 bits, and a value beyond the detail field reads as its nearer limit.
- Syntax sequencer, commit 2fbbbb3 (section 3). A segment whose engine start ran past its data went to its violation with the initialization flag still set, so its cycles fell into no count. The violation state clears the flag.
- Report packetizer, commit cc841aa (section 4). The intake raises ``reply_pending`` only when it parses the next read-back, so after an output stall lane reports left between the replies. Replies now have their own four-word queue in the packetizer, and the output stage starts a waiting reply at the next packet boundary.
- Syntax sequencer and line store, commits dcfecb1, e4e1cbd, 0419a49, b52730f, 52b590f and 5ad6520 (section 5). The step of end_of_slice_segment_flag waited for the next CTU's above-row entries, whose prefetch was requested only after the CTU switch reached the line store. The prefetch is now requested beside the switch, buffered words are served in one cycle, and the first CTUs' entries of a row are kept for the next row's start.
- Arithmetic decoder and syntax sequencer, commits 68c9f44 (revision) and ac434e2 (base) (section 6). A tile start waited for the next bank's initialization, which takes longer than a tile of a few cheap CTUs. The base now has the revision's bank bits, an initialization saves the bank it writes, and a tile or row start restores the initialized contexts in one cycle.
- Syntax sequencer, commit 369ebee (section 7). The wait for a substream-start packet counted as decode cycles, since ``MSubWait`` has no bits to wait for. Its cycles without a substream-start word count as input stall while the FIFO is starved.
- Rule checker, commit 1770491 (section 8). Initialization code 3 tested only the address and SliceAddrRs, so a dependent segment after a segment that completed its picture, or of another picture size, decoded from the wrong contexts. Both now give code 3.
- Line store and syntax sequencer, commits aca3486 and 3818fe5 (section 10, revision). The line store's row slots were written only when a CTU ended with an advance. A wavefront row ends with a flush, so in a tile column narrower than the row slots that follows a wider tile, the slot of the row's last CTU kept the wider tile's entries, and the last CTU of the next row took them as its above entries (syntax code 1 in the revision). A flush that continues the segment now writes the slot as an advance does, and the sequencer marks a row start at such a flush too.
- Line store and syntax sequencer, commits aca3486 and 3818fe5 (section 5). With 64x64 CTBs of one regular bin, a CTU start has three cycles of bins to hide behind. The entries of columns 4 and 5 lay beyond the four row slots, and their reads waited behind the merges that bunch up at a row start in a two-entry queue, so a 576x768 picture took 434 decode cycles for 108 CTUs. In a long first row the prefetches read entries that no CTU takes and filled the queue as well (1920x1088, 1571 for 510). The line store now has six row slots and a four-entry merge queue, and a prefetch for a CTU in its tile's first row reads nothing. Both pictures now take three cycles a CTU.
- Stream intake and report packetizer, commit 5097dcb (section 11). The mend of cc841aa held only for read-backs that follow each other directly on ``s_axis``: the intake raised ``reply_pending`` only when its engine parsed a read-back, so when a lane packet lay between two read-backs taken during an output stall, the second was not yet pending at the boundary after the first reply, and lane reports waiting in the slots left ahead of it. The intake now counts read-back headers from their capture until the engine parses them, and the output stage holds at a packet boundary while one is counted (Ring, above). Section 12 guards the hold's exception: lane 0's last packet, started without room between two read-backs, waits for room that lane 0 frees only as its reports leave. It passes before and after the change, and the run stops at its watchdog on the RTL of 5097dcb with ``reply_owed`` kept high during that wait.
- Line store, statistics writer and lane, commit 7b98d41 (section 5). In a tile column that starts inside a word, the merges of a row's first CTUs read every word that the row slots had spared the fetches, at three port cycles a read, and the read ahead of the first word past the slots waited behind them. A flush also kept the read ahead off while the next substream's merges kept the merge buffer dirty, in a wavefront picture for the whole of every row. 1280x704 in tile columns of 6 and 14 64x64 CTBs took 845 decode cycles for 220 CTUs, and 1920x1088 in 17 wavefront rows 2298 for 510. Merges now write under the record memory's bit mask and read nothing, the read ahead goes before a write-back unless the merge queue is full, and a flush ends with one write-back. The two pictures now take 665 and 1610 cycles, three a CTU and at most six a substream start.
- Syntax sequencer, commit 19f0879 (section 13). A segment whose data ended with a substream, right after its alignment or inside the bytes dropped after it, waited for the next substream-start word, and the sequencer's count of 64 cycles to syntax code 8 ran only while the lane's FIFO held data. With the NAL unit ended, the FIFO was empty, so the segment stayed open until another packet came for the lane, and every cycle of the wait counted as input stall (Record words in the interface note). A lane whose stream stopped there never reported the violation. The count now runs once the segment's data has ended, whatever the FIFO holds: packets are committed to the FIFO whole, so a substream-start word that the lane has read brings its tile words without further input. The wait is an input stall only while data of the segment is still to come.

With these (RTL of 19f0879), the base netlist has 167,989 logic cells and 14,297 flops, against 142,763 and 12,484 at 99d149e (+17.7% and +14.5%), and the revision's 172,995 and 14,799, against 157,656 and 13,340 (+9.7% and +10.9%). Most of the growth is in each lane's sequencer and line store, and in the bank bits that the base now shares with the revision. Both netlists stand over their utilization targets in the fixed outline (floorplan note, Open utilization).

The outline is derived in the floorplan note (Leveret-CABAC floorplan, Sizing) for the cells of the final database: the netlist's placed cells grown by the factors of the last full pass, 2,268,752 um2 at the RTL of 99d149e, at 50% of the L's core less the memories. The notch is exactly the north-east quarter of a die of 2776.32 x 2782.08 um, a bounding box of 7.724 mm2, within the die-area goal of 7,800,000 um2. The final drop keeps this outline and its pins, and is held at 54% in it.
