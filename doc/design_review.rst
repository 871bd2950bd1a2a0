Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete cases through it. A second round of cases was taken on the plan later. Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 100 KB I slice fills lane 0's 2 KB FIFO, and holding ``s_axis_tready`` low for it starves lanes 1 to 3 within 0.35 ms.
     - serious
     - Lane packets carry at most 512 bytes of slice data, and ``s_axis_lane_room`` tells the demultiplexer which lanes can take a whole packet.
     - bench ``lane_full``
   * - 2
     - Tile-start re-initialization (3 x 78 writes on a 2x2-tile 1080p slice) lifts the figure to 2003, and a wavefront copy per row to over 2030.
     - serious
     - Context table in 78-word banks; a tile start switches the bank base, and the next bank is initialized in the background.
     - bench ``workload`` (tiled streams, throughput figure)
   * - 3
     - A 7680-wide picture needs 45 line-store words against 32 reserved, so split_cu_flag and cu_skip_flag contexts alias.
     - serious
     - 48 words, packed without gaps, cover 8192 samples; a wider descriptor is unsupported.
     - bench ``limits`` (width 8192 and 8200)
   * - 4
     - REC0 and INIT side by side leave 49 um in the north-west arm's bottom row for 250 to 310 north-south wires.
     - serious
     - INIT moves beside the intake; at least 500 um stay open at the notch corner; a distribution channel runs under the notch's south edge; s_axis pins stand clear of macros.
     - floorplan check (wires per opening against tracks), passed at e0e90fd with 555 um open at the corner and at 99d149e; global-route overflow at placement, 4,146 at e0e90fd, little of it at the notch corner (runs/place-freeze.rst); 8,869 at 99d149e with timing-driven placement, mostly on Metal4 and Metal2 (open, runs/place-timing.rst)
   * - 5
     - Three record memories fill 94% of a 2500 um south band, with 57% local utilization against 39% in the arm.
     - serious
     - With three lanes the band holds two record memories in 1050 um columns, leaving a 451 um opening between them; the outline is derived in the floorplan note, with the free area split between band and arm by their share of flops.
     - floorplan check (utilization per region: 50.3% in the band, 49.0% in the arm at e0e90fd; 50.5% and 50.8% of the netlist's cells at 99d149e); global-route overflow at placement, 4,146 at e0e90fd, most of it over the record memories, which the statistics writers' wires must cross, and 1,934 once those memories faced a record channel (f5cf4cc, runs/place-freeze.rst); 8,869 with timing-driven placement at 99d149e (open, runs/place-timing.rst)
   * - 6
     - All-skip 16x16 CTBs need more record-port accesses than cycles, and four lanes make 1.33 records a cycle against one output beat.
     - serious
     - Line-store words held in flops; the output rate stays a stated limit, with multi-record packets and rings that absorb bursts.
     - bench ``output_limit``
   * - 7
     - A core reset in beat 10 of a 60-beat table load makes beat 11 parse as a header; the DMA sees a packet without ``tlast``.
     - serious
     - After reset the intake discards beats through the first ``tlast``; output headers carry their length.
     - bench ``core_reset``
   * - 8
     - Resynchronizing at a dependent segment starts from contexts and line-store entries that were never computed.
     - serious
     - Resume at the next independent segment; skipped dependent segments are reported unchecked and their picture is excluded from the bin-count check.
     - bench ``violations``
   * - 9
     - An asynchronous clear of the Gray count can show a count that the counter never held.
     - moderate
     - A synchronized running flag qualifies the count.
     - bench ``stc_reset``
   * - 10
     - The record memory's 6.5 ns clock-to-output leaves 1.2 ns for a 1.2 mm route and a lane mux.
     - moderate
     - Read data of every macro captured in flops at its pins; drains pipelined.
     - placed timing report of macro read paths
   * - 11
     - 67 entry-point offsets of 32 bits per lane in flops would add 60% to the base's cell area.
     - moderate
     - Each substream starts a packet that carries its own offset.
     - wavefront bench, substream-length cases
   * - 12
     - A lane that loses a cycle after each emulation-prevention byte and calls it a stall still reads 2000.
     - minor
     - A stall is defined as an empty FIFO while the decoder needs bits; the bench keeps FIFOs fed and asserts that no stall was counted.
     - bench ``workload``, ``stalls``
   * - 13
     - One tie cell per BIST pin adds about 2,200 cells, and SRAM hold buffers about 1,000.
     - minor
     - Shared tie cells in the wrappers; tie and hold cells counted apart from logic cells.
     - synthesis cell report

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A B slice with mvd_l1_zero_flag set codes no L1 motion vector difference for a bi-predicted PU; without the flag the lane parses abs_mvd_greater0_flag and loses the slice.
     - serious
     - mvd_l1_zero_flag is in the slice descriptor; the descriptor list was checked against the conditions of the slice-data syntax.
     - bench ``limits`` (B slices with the flag), independent-encoder fixtures
   * - 15
     - After reset the intake discards through the first ``tlast``, so a complete table load sent first is lost and contexts start from an invalid table.
     - serious
     - The demultiplexer sends a null packet after each release of ``rst_core_n``; a lane that initializes from a table not loaded completely reports initialization code 4.
     - bench ``core_reset``, ``violations``
   * - 16
     - The bin-count bound counts all VCL NAL bytes, but the lane sees slice data only, so eight slices with 12 header bytes make the bound 1,024 bins too low and flag a legal padded picture.
     - serious
     - The descriptor carries the segment's header bytes, which the lane adds to its byte count.
     - bench ``violations`` (a picture that just meets the bound)
   * - 17
     - In a 720-wide all-skip picture with 64x64 CTBs, the wavefront save of 77 words cannot finish on the idle port edges of a row, and the figure reaches 3.0.
     - serious
     - For the wavefront revision: copy no words. A bit per word tells which bank holds its current value; the first update after a save is written to the other bank, and save and restore copy only these bits.
     - wavefront bench ``skip_rows`` (720-wide all-skip pictures, 64x64 CTBs)
   * - 18
     - A report packet cut by reset after 5 of 12 beats, joined to a 7-beat packet after the reset, shows the old header's length and passes.
     - serious
     - After each core reset the output first sends a reset notice of 33 beats, longer than any other packet.
     - bench ``core_reset``
   * - 19
     - A clk_stc reset just before a clk_core edge can let the synchronizers capture a mix of old and cleared bits with the flag still set, and the two-sample rule accepts it.
     - serious
     - The count is accepted one sample late, only when the flag is set in the samples before, with and after it.
     - bench ``stc_reset`` (zero-delay simulation cannot show the skew itself)

Third round
-----------

The cases of this round were taken on the decisions that followed the first full pass to GDS: the quarter notch, the utilization measure, the planned size and the throughput rule. They were worked through by reading, before the next routed pass.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - With the notch exactly the north-east quarter, the arm is a third of the L's core, but lane 0, the intake and the init-value table take about 36% of the cells and memories. At 2,780 x 2,770 um the arm would sit at 55.0% and the band at 47.6%, and the final drop would take the arm to 59.4%.
     - serious
     - The init-value table moves into the band's FIFO row under the notch corner, and the intake's cells may spread across the corner, so that both regions stay within 4 points of the target.
     - floorplan check (regions, notch corner), for both revisions
   * - 21
     - A check of 50 +/- 2 on the placed database fails a design that is on target, because placement reads about 46.7% where the routed design reads 50.1%.
     - moderate
     - ``make signoff`` holds the final database at 50 +/- 2. At placement the target is 50% over the growth factor of the last full pass, which the floorplan note states.
     - floorplan check on the placed database (CI) and on the final database (``make signoff``)
   * - 22
     - Charging every initialization as a fixed cost credits cycles that are never spent: counting the 33 row starts of a 1080p picture like slice starts subtracts 2,376 cycles.
     - serious
     - Only slice-segment initialization and input stalls are left out of the figure. Tile starts, row starts and substream switches count against regular bins.
     - bench ``workload`` (per-lane figure)
   * - 23
     - Leaving PCM reads out at the lane's own rate would hide a slow PCM read and make the 2048 disappear with no change to the hardware.
     - serious
     - PCM reads are charged at the fixed rate of one 32-bit FIFO word a cycle, ceil(b / 32) cycles for b bits, and the figure that charges them in full is printed beside it.
     - bench ``workload`` (both figures)
   * - 24
     - A ceiling of 290,000 cells leaves the size check unable to fail for any likely netlist.
     - minor
     - No change. The die-area goal and the utilization check bound growth more tightly.
     - sign-off goal ``die_area_um2``, floorplan check
   * - 25
     - The final drop adds about 8% of logic in the same outline, so a check held at 50% fails it, and an outline resized for it would move the pins that the chip has already placed.
     - moderate
     - Its utilization is held to 54 +/- 2 by its own check. The outline is fixed with the next routed pass of the base and frozen for the drop.
     - floorplan check of the final drop

Fourth round
------------

The cases of this round were taken on the changes after the freeze that reach into the architecture: bank bits in the base's context table, the line store that keeps a row's first entries and reads ahead, and the packetizer's reply queue. A reviewer who had no part in them worked cases through the RTL with the bench, on pictures made with the model: tiles one to five CTUs wide, pictures 8192 samples wide at every CTB size, segments that end inside a row followed by dependent segments, read-backs between table loads, and core resets in mid-traffic. Only the first row below failed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Narrow tiles: a 256x256 all-skip picture with CTB 32 and tile columns of 1, 1, 2 and 4 CTBs in two rows decodes in 239 cycles against the loop's 199, so its seven tile starts cost 5.7 cycles each, and the lane's figure reads 3071. With CTB 64 and columns of 1, 3 and 1 in four rows the eleven starts cost 4.5 each.
     - minor
     - None in this RTL. The specification states the cost of a tile start, end_of_subset_one_bit's alignment, the next substream's first word and the engine start, and the workload's figure is not affected. Hiding them means starting the next tile's engine beside the previous tile's last CTU.
     - bench ``regress`` section 6 (at most 8 cycles a start)
   * - 27
     - The mends after the freeze grow the base's netlist by 14.4% and the revision's by 6.7%, so in the outline that was fixed for the chip both placed databases stand over their utilization targets (53.5% and 54.6% of the L against 46.3% and 50.0%).
     - moderate
     - None that keeps the function. The outline, pins and die area stay as they are, and the placed items are open in the floorplan check up to the figures of the first pass of the mended RTL (floorplan note, Open utilization).
     - floorplan check (open items)

