Regress faults: mends and the new layout pass
=============================================

Nine faults were found in both revisions at RTL 44dc478, and a tenth in the hand-off SDC. The bench's ``regress`` run (``+test=regress +seed=14``, testbench note, Regress run) gives each fault a section that fails on that RTL. The base runs it as its twelfth run, and the revision as its second extra bench. Each RTL change is listed with its reason in the specification (Sign-off and RTL freeze).

Before and after
----------------

The first column is what the run printed on the RTL of 44dc478 (the same in both revisions unless named). The second is the RTL of 86ab569, on which both revisions' benches pass every run (base 16 of 16 items, revision 16 of 16, ``signoff run --only design,bench``).

=======  =======================================================  =====================================
Section  RTL of 44dc478                                           RTL of 86ab569
=======  =======================================================  =====================================
0        a syntax code 8 word where a CTU record is expected,     one CTU record, status 0
         on every lane (24x16, 32x24 and 64x40 pictures)
1        bytes field 15, 88, 54 and 35 in skipped segments        0
2        detail 1048575 (or -1048575, -1048576) for 300000,       the values themselves
         -281326, -1048576, 2^22 + 3 and -2097153; code 4
         details of 3000000 and -2097157 read 1048575 and
         -1048575 (RTL of 86ab569's parent without 7b82590)
3        end - start + 1 = 180 against 178 initialization         identity holds
         cycles for data cut to 1 and to 0 bytes
4        lane reports from cycle 1302 ahead of a reply            replies 1 to 6 ahead of every
         requested at cycle 601 (8 failures)                      waiting report
5        433 decode cycles for 72 regular and 72 terminate bins   216 and 640, the loop's cost
         (217 over the loop's cost), 16x16 CTBs 60 over
6        four tiles 455 against 98 in one (354 cycles for three   four tiles 63 against 51 (3 cycles
         starts); revision rows 1010 against 30 (973 for seven    a start); revision rows 59
         row starts)                                              against 24 (4 cycles a start)
7        decode 1855, 1780 and 1780 with no stall for first       stall about the wait in all six
         substreams 45 40, c8 40 and fe e2 80
8        CTU records where initialization code 3 is expected      code 3
=======  =======================================================  =====================================

The first line-store change (dcfecb1 and e4e1cbd) left 15 cycles over the cost on the 12x6 picture, three a CTB row start, and the base's tile starts unchanged. The later line-store commits and the base's bank bits (ac434e2) took both out.

Cycles of directed all-skip pictures on one lane, every byte in the FIFO first (decode cycles):

==================================================  =======  ====  ===========
Picture                                             44dc478  now   loop's cost
==================================================  =======  ====  ===========
12x6 CTBs of 32x32, one regular and one terminate   433      216   216
bin a CTU
32x16 CTBs of 16x16, two regular bins a CTU         2748     2560  2560
256x256 of 64x64, one tile                          98       51    48
the same in four tile rows                          455      63    51
==================================================  =======  ====  ===========

The workload's figures did not move (2016 in the base, 2014 in the revision, 2048 and 2040 with PCM in full). The revision's all-skip row-start case went from 2401 to 2094. The cycle reference files were written again with each change that moved cycles.

Hand-off SDC
------------

``flow/handoff_sdc.tcl`` read the stage through ``read_stage``, which sets ``::scan_free`` to 1, so ``leveret_func.sdc`` held the flow's ``set_max_delay 30.0`` from ``scan_en`` and ``scan_mode`` and no case analysis on them. It now reads the SDC with the flag clear, and ``scripts/check_handoff_sdc.tcl`` compares the written file with sign-off's reading of each mode's files from ``signoff/leveret.toml``. On a database of the base (the power-grid stage of 44dc478, copied as the final stage), the check failed on the file that the previous script wrote:

::

  only in sign-off's reading: set_case_analysis 0 [get_ports {scan_en}]
  only in sign-off's reading: set_case_analysis 0 [get_ports {scan_mode}]
  only in the hand-off file: set_max_delay\
  Error: check_handoff_sdc.tcl, 45 hand-off SDC of mode func differs from sign-off's reading (2 lines missing, 3 extra)

and passed on the new one (616 constraint lines in mode func, 612 in mode shift).

Netlists
--------

==================  ===============  ===============  ======
Revision            RTL of 44dc478   RTL of 86ab569   change
==================  ===============  ===============  ======
base, logic cells   142,763          163,297          +14.4%
base, flops         12,484           13,665           +9.5%
revision, cells     157,656          168,199          +6.7%
revision, flops     13,340           14,166           +6.2%
==================  ===============  ===============  ======

Generic cell counts of one lane before the mapping (Yosys, hierarchy kept) put most of the growth in the sequencer (+4,231 a lane before the second line-store change), the line store (+2,084 a lane, then 128 more flops a lane) and the arithmetic decoder's bank bits (+974 a lane). The report packetizer lost 254 with its reply queue.

Mutants
-------

The mutant check of the base's RTL at 86ab569 (clean clone, ``signoff run --only lock,design,bench,coverage,mutants -j 3``) passed lock, design, bench and coverage and failed mutants: 24 of 30 caught in the whole draw (at least 26 needed) and 14 of 20 in control logic. Besides the four survivors that the testbench note proves equivalent, two survived in the whole draw:

::

  survivor 13 (all): rtl/seq_ctx_init.sv:101: gen_lane[1].u_lane.u_sequencer.u_ctx_init.buffer_word[31] inverted (Yosys's $aldff, pin Q, bit 31 of 32)
  survivor 24 (all): rtl/syntax_sequencer.sv:4015: gen_lane[2].u_lane.u_sequencer.mode[4] inverted in 'mode == MSubWait', in the logic of gen_lane[2].u_lane.u_sequencer.u_line_store.row_keep

Survivor 13 inverts one stored bit at its output, so the bit toggles every cycle while held and the writer sees it right or wrong by the phase of the upper half's write. Every initialization in the bench ran at one phase: with the base's tile starts restoring their contexts, no initialization ran beside regular bins any more. Regress section 9 sends on every lane a dependent segment that starts inside a tile and continues into the next, so that the second tile's bank is initialized in the background while the first tile decodes (a layout that ITU-T H.265, clause 6.3.1, does not allow, and that the lane decodes as the specification describes). With the fault made by hand in a copy of the RTL, in either word of lane 1's buffer, the run fails with 10 record words that differ in section 9 (lane 1's bins 3,023 or 3,817 against the model's 4,529), and passes without it.

Survivor 24 never keeps the line store's row entries across a substream start. In the base this changes only cycles, so the regress run now takes a cycle reference as the throughput runs do. Made by hand in a copy of the RTL (row entries never kept), the four-tile picture of section 6 decodes in 69 cycles against 63 and section 7's segments end two cycles later, and the run fails.

The check run again at 9f41acb (clean clone, ``-j 5``) passed: 26 of 30 in the whole draw and 16 of 20 in control logic. Its survivors are the four that the testbench note proves equivalent, and in control logic the sequencer's ``base`` never reset, as before, and three of the line store's timing conditions:

::

  survivor 96 (control): rtl/seq_line_store.sv:249: 'op_state == OpFetch' stuck at 1, in the logic of gen_lane[2].u_lane.u_sequencer.u_line_store.merge_direct
  survivor 99 (control): rtl/seq_line_store.sv:132: 'merge_addr <= ahead_word' stuck at 1 as the condition of 'covered = word >= merge_addr && word <= ahead_word;', in the logic of gen_lane[2].u_lane.u_sequencer.u_line_store.ahead_free
  survivor 104 (control): rtl/seq_line_store.sv:500: gen_lane[2].u_lane.u_sequencer.u_line_store.queue_head stuck at 0 in '!queue_head', in the logic of gen_lane[2].u_lane.u_sequencer.u_line_store.queue_head

These three changed no summary of the regress run with its reference (run alone with the mutant bench of the earlier check). They were not analysed further. The revision's mutant check was started at 9f41acb after its bench and coverage passed, and stopped before its end.

New layout pass
---------------

Both revisions of the mended RTL were built from a clean clone of afba203 (the RTL and flow of 86ab569), the base with ``make final THREADS=8`` and the revision with ``make wpp-final WPP_THREADS=6``, side by side. The flow is that of Release 1.0 but the hand-off SDC. The session ended during detailed routing, so the pass has no filled or final database, and neither revision was signed off.

=====================================  ===============================  ===============================
Stage (flow's reports, slow corner)    Base                             Revision
=====================================  ===============================  ===============================
synthesis                              863 s; 163,297 logic cells       813 s; 168,199 logic cells
placement                              1,420 s; 53.5% of the L;         1,472 s; 54.6%; setup -1.913 ns
                                       setup -1.583 ns before repair    before repair
repair                                 630 s; setup +0.013 ns; 53.8%    613 s; setup +0.039 ns; 54.9%
clock tree, with hold repair           809 s; setup -0.483 ns (TNS      1,123 s; setup -0.316 ns (TNS
                                       -0.871 ns), hold +0.039 ns;      -1.915 ns), hold +0.024 ns;
                                       57.6%                            58.8%
global route                           no overflow (Metal2 64.2%,       no overflow (Metal2 65.6%,
                                       Metal3 58.2% of capacity)        Metal3 59.1%)
route stage's repair on global         setup -0.212 ns (TNS -7.9 ns)    setup -0.146 ns (TNS -2.0 ns)
route parasitics
=====================================  ===============================  ===============================

The base's clock tree stage repaired setup to +0.092 ns and then inserted 1,662 hold buffers, after which the worst setup path read -0.483 ns. Against the fifth pass of Release 1.0 (base 50.8% after the tree with setup +0.019 ns, revision 55.1% with -0.152 ns), both databases carry about 4 points more of the L.

``signoff run --early`` on the base's placed database passed lock, exceptions (3 of 3), constrained (19 of 19) and sdc (21 of 21), with placement not applicable.

Weaknesses left
---------------

- An Exp-Golomb prefix of 64 or more ones wraps the sequencer's 6-bit bin count in abs_mvd_minus2 and cu_qp_delta_abs, so the suffix is misread where the model reports code 5 or 4. No conforming stream comes near it. It was found while reading the code and is not mended here.
- In the base, a tile start that takes the bank initialized in the background is reached only by a dependent segment that starts inside a tile and continues into the next, which the standard does not allow. Regress section 9 sends such segments. The lane does not report the layout as a violation.
- The line store's buffer rules are exercised by the benches and directed pictures alone. A variant that keeps two row entries found three hazards that the four-entry RTL passed by timing, and they were mended.
- The guard that keeps a reply behind the reset notice cannot be reached by the bench.
- The bench's allowances (32 cycles for a reply, 2 cycles a segment and 8 a substream start) are the bench's own choices within the specification's rules.
- A tile start costs 3 cycles beside the loop on section 6's four tile rows, but 4.5 to 5.7 on pictures with tiles one to four CTBs wide, where a lane's figure reads up to 3071 (design review, fourth round, row 26).
