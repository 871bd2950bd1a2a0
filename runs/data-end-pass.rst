Segment data that ends with a substream, and the layout pass of its RTL
=======================================================================

The fault
---------

A segment whose NAL unit ends right after a substream's alignment, or inside the bytes after it that the lane drops, has no substream to follow, and syntax code 8 is due (interface note, Rule checks and Record words). The syntax sequencer waits for the next substream-start word in ``MSubWait``, and its count of 64 cycles to code 8 there ran only while ``fifo_starved`` was low. With the NAL unit ended, the lane's FIFO is empty, so the count waited until another packet for the lane arrived: a lane whose stream stopped at an entry point never reported the violation, and every cycle of the wait counted as input stall, since ``waiting`` held in ``MSubWait`` while ``sub_valid`` was low. The condition is in the base RTL, in the wavefront patch and in Release 1.0.

Regress section 13 (testbench note, Regress run) is that input. Each lane's only segment is a 256x128 all-skip picture of 64x64 CTBs in two substreams, tile rows in the base and wavefront rows in the revision, cut at its first entry point: in its slice-start packet on lane 0, in packets of one byte on lane 1, and on lane 2 with 24 of 40 bytes that follow the substream's alignment. Nothing more comes for the lanes. Bench and cases of 19f0879, ``+test=regress +seed=14 +section=13 +show_segments``, Verilator builds as in ``tests/cycles/write_reference.sh``:

=================================================  ===================================================================
RTL                                                Result
=================================================  ===================================================================
e815f89 (before the mend), base and revision       BENCH FAIL: watchdog, no transfer on s_axis or m_axis for 100000
                                                   cycles (at 873,087 ns); every lane at 4 of its 11 words
19f0879 with only the count mended, base           BENCH FAIL: ``regress: end of data after a substream``, stall 64 on
                                                   every lane (decode 15, 15 and 20)
19f0879, base and revision                         BENCH PASS: status 1, decode 79, 79 and 84 cycles, stall 0, end
                                                   stamps 394, 406 and 429 (start stamps 150, 162 and 180, 166
                                                   initialization cycles each)
=================================================  ===================================================================

The mend (19f0879)
------------------

The count to code 8 runs whenever ``bits_end`` is high in ``MSubWait``. The intake commits a packet to the lane's FIFO whole, so a substream-start word that bit fetch has read brings its tile words with it, and ``bits_end`` without ``sub_valid`` lasts only the few cycles in which those words are read, or for good once the segment's data has ended. The substream wait counts as waiting for bits only while ``bits_end`` is low, so it is an input stall only while data of the segment is still to come. The wavefront patch has the same two changes, with its context lines written again so that it applies without fuzz.

The block-level model raised "substream data does not end where its substream ends" on such a segment. It now cuts the data after the last substream's alignment as after any other, and code 8 at a substream's end carries the address of the substream's last CTU, as the lane gives it, since only the next substream-start packet tells where the next substream starts (interface note, Record words). With the model changed, every case of both revisions was generated again: only ``regress`` changed (section 13 appended), and ``python3 -m model.selftest`` passed 1009 of 1009. ``tests/cycles/write_reference.sh`` wrote both revisions' references again from the RTL of 19f0879, with the regress, workload and skip_rows runs passing: sections 0 to 12 and the throughput runs kept every line, and section 13 adds three summaries in each revision.

Synthesis of 19f0879
--------------------

================  ===============================  ===============================
Netlist           Base                             Revision
================  ===============================  ===============================
Logic cells       167,989 (5097dcb: 167,362)       172,995 (5097dcb: 173,593)
Flops             14,297 (14,295)                  14,799 (14,798)
================  ===============================  ===============================

The layout passes of 19f0879
----------------------------

First start
~~~~~~~~~~~

Both revisions, from a clean clone of e815f89 with the RTL and wavefront patch of 19f0879 in its work tree (its RTL, patch, flow, constraints and sign-off files then equal to those of 19f0879), by ``make signoff THREADS=7 WPP_THREADS=6``, from 04:50. The flow was that of cb9341c.

==============================  ===================================  ===================================
Stage (flow's reports)          Base                                 Revision
==============================  ===================================  ===================================
Place (992 s and 923 s)         setup -2.124 ns; band 53.5%,         setup -4.703 ns; band 54.9%,
                                arm 57.0%                            arm 58.0%
Repair (354 s and 466 s)        setup +0.042 ns; band 53.7%,         setup +0.004 ns; band 55.2%,
                                arm 57.2%                            arm 58.3%
Clock tree (654 s and 715 s)    setup -0.357 ns (TNS -1.095 ns),     setup -1.831 ns (TNS -6.782 ns),
                                hold +0.040 ns; band 57.8%,          hold +0.050 ns; band 59.2%,
                                arm 61.1%                            arm 62.2%, L 60.3%
==============================  ===================================  ===================================

``flow/paths.tcl`` on the two tree databases (functional mode, placement parasitics) read the revision's worst path at -1.675 ns: the intake's ``byte_count[1]`` to ``byte_count[7]``, 53 um apart, through 68 cells, 56 of them ``sg13g2_buf_1`` named rebuffer103107 to rebuffer103291, each driving only the next (1,543 um from cell to cell). The base's worst, -0.243 ns from lane 1's sequencer ``tile_y`` to ``follow_sao_up``, held 25 such buffers. The tree stage's setup repair had strung them; only placement's repair removed such chains. 87 buffers of the revision's tree database lay in chains of three or more. The pass was stopped at 05:44 in both route stages, and the chain removal went into the tree stage, the route stage and the ECO rounds (77e15ea).

Second start
~~~~~~~~~~~~

The same clone at 77e15ea (RTL and patch of 19f0879), ``make signoff THREADS=7 WPP_THREADS=6``, from 05:44. Synthesis, floorplan and placement were kept (their inputs hash the same); the repair stage ran again, since its procedures moved to ``flow/rebuffer.tcl``.

==============================  ===================================  ===================================
Stage (flow's reports)          Base                                 Revision
==============================  ===================================  ===================================
Repair (342 s and 448 s)        setup +0.042 ns, as in the first     setup +0.004 ns, as in the first
                                start; L 54.9%                       start; L 56.2%
Clock tree (673 s and 739 s)    33 chain buffers removed, none       87 chain buffers removed, none
                                after the second setup repair;       after the second; setup -0.029 ns
                                setup -0.014 ns (TNS -0.014 ns),     (TNS -0.029 ns), hold +0.050 ns;
                                hold +0.040 ns; L 58.9%              L 60.2%
==============================  ===================================  ===================================

Beside it, ``make wpp-ci`` on a clean clone of 77e15ea (``CI_JOBS=2``) passed lock, design, bench (16 of 16) and coverage (lines 97.2%, branches 94.3% by the revision's own bench) on the revision's RTL, with throughput 2014; the CI of 19f0879 (``make ci``, ``THREADS=2 CI_JOBS=2``, clean clone, beside the first start) passed in 3,033 s with bench 16 of 16, coverage, mutants 26 of 30 and 17 of 20 in control (survivors 21, 26, 32 and 33; 102, 104 and 108, as before) and the floorplan check with three open items (54.7% of the L placed).

Route stage of the second start, up to its detailed route (flow's reports, global-route parasitics):

=================================  ===================================  ===================================
Step                               Base                                 Revision
=================================  ===================================  ===================================
Global route, before repair        setup -0.948 ns (TNS -131.3 ns)      setup -1.028 ns (TNS -169.1 ns)
Setup repair, first pass           -0.297 ns, 297 buffers added; no     -0.257 ns, 303 added; 6 chain
                                   chain                                buffers removed
Setup repair without buffering     -0.147 ns                            -0.087 ns
After hold repair and the final    setup -0.145 ns (TNS -1.024 ns),     setup -0.132 ns (TNS -1.115 ns),
incremental global route           hold +0.007 ns; L 59.3%              hold -0.077 ns at the intake's
                                                                        ``copy_data[2]`` scan input; L 60.6%
Overflow                           none, 37.74% of the capacity used    none, 39.40%
Guides in the notch or across a    none                                 none
memory's blocked layers
=================================  ===================================  ===================================

The pass of 5097dcb read -0.205 and -0.361 ns (TNS -3.916 and -24.074 ns) at the same point. The detailed routes started at 06:48 and 06:52.

Detailed routes of the second start (seven threads for the base, six for the revision):

- Base: 114,314 violations after the first iteration (55 min), then 61,176, 59,112, 2,377, 57, 61, 8 and 8, and none after the eighth; the route stage took 12,696 s and ended at 09:32. The fill stage then found 47 nets over the antenna rule and repaired them (one left after the first repair round, none after the second), routed again with no violation and read setup -0.871 ns (TNS -112.311 ns) and hold -0.048 ns (TNS -0.084 ns) on the filled database with extracted parasitics (the run of cb9341c read -1.069 ns and -0.058 ns there); it took 3,519 s and ended at about 10:31, when the ECO stage started. The pass ends with the working session: no ECO result, GDS, views or sign-off.
- Revision: 119,160 violations after the first iteration, then 66,893, 64,280, 3,491, 191, 73, 2, 2 and 2, and none after the tenth; the route stage took 15,636 s and ended at about 10:31, when its fill stage started.

The revision's mutant check on the RTL of 19f0879 (``make wpp-ci WPP_CI_CHECKS=mutants``, clean clone of 9cc0d13, ``CI_JOBS=2``) passed in 2,820 s with its extra benches: 26 of 30 and 18 of 20 in control, survivors 21, 26, 32 and 33, and 103 and 105; the revision's own bench alone catches 80.0% of the whole draw and 85.0% of the control draw.

Third part: the revision's fill stage and both ECO stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone and its build folders were still on the machine in the next working session (2027-01-02). At 11:07 ``make final`` ran again in the same clone (77e15ea), the base at seven threads and the revision with its settings at six, side by side, as ``make signoff`` starts them; every stage up to the base's fill and the revision's route kept its stamp. The base's ECO stage and the revision's fill stage started at once.

- Revision, fill stage (2,551 s): 64 nets over the antenna rule, 102 diodes in one repair round, none left; routed again with no violation; setup -1.134 ns (TNS -205.359 ns) and hold -0.010 ns (TNS -0.010 ns) on the filled database with extracted parasitics. Its worst path is lane 1's sequencer ``cur[325]`` to ``cur[315]``, 30 cells, most of them of drive strength 1 (an ``inv_1`` and an ``a21oi_1`` drive 118 and 72 fF at 0.74 and 0.95 ns of slew), with the capture clock 0.42 ns before the launch clock (0.32 ns of it taken back as reconvergence pessimism).
- Both ECO stages ran their first round in two passes: the first pass's global route found the rerouted nets on detours, and the second pass ran without the repairs on those nets and cells.

ECO stages (flow's reports, ``reports/10_eco_*``; setup at the slow corner, hold at the fast corner, pins over a slew, capacitance or fanout limit at any corner):

=========================  =========================================  =========================================
Round                      Base                                       Revision
=========================  =========================================  =========================================
Filled database (round 0)  setup -0.871 ns (TNS -112.311 ns), hold    setup -1.134 ns (TNS -205.359 ns), hold
                           -0.048 ns; 35 pins over a limit (3 slew,   -0.010 ns; 23 pins over a limit
                           2 capacitance, 30 fanout)
Clock slew session         28 edits                                   21 edits
Round 1, first pass        182 cells added, 244 resized, 1,090 nets   161 added, 324 resized, 1,294 nets
                           rerouted, 222 on detours                   rerouted, 217 on detours
Round 1, second pass       314 nets and cells kept off; 2 delay       343 kept off; no delay cell; 145 added,
                           cells on register clocks; 155 added, 122   176 resized, 787 nets rerouted
                           resized, 660 nets rerouted
Round 1, outcome           setup -0.937 ns (TNS -100.761 ns), hold    setup -1.146 ns, hold +0.006 ns, 8 pins
                           -0.014 ns, 14 pins over a limit; worse     over a limit; worse in setup (by 12 ps),
                           in setup, undone                           undone
Closing round 2 (hold and  first pass 172 added, 121 resized, 693     first pass 150 added, 159 resized, 783
electrical, with the       nets rerouted, 118 on detours; second      nets rerouted, 125 on detours; second
clock slew edits)          pass 152 added, 60 resized, 432 nets;      pass 134 added, 85 resized, 467 nets;
                           setup -0.870 ns (TNS -123.743 ns), hold    setup -1.121 ns (TNS -212.499 ns), hold
                           -0.035 ns (TNS -0.169 ns), 16 pins over    +0.006 ns, 7 pins over the fanout limit;
                           a limit (2 slew, 1 capacitance, 13         kept
                           fanout); kept
Closing round 3            98 detours in its first pass, 146 nets     110 detours in its first pass, 159 kept
                           and cells kept off, 177 nets rerouted in   off, 268 nets rerouted in its second
                           its second; in its antenna repairs (17     pass; routing at the session's end, no
                           nets, then 2) at the session's end, no     outcome
                           outcome
=========================  =========================================  =========================================

The base's 16 pins after its kept closing round, read in a flow session on that round's database and its slow and fast extraction (``report_check_types -violators``): 13 outputs over the fanout limit of 8 (9 to 12 loads), lane 1's record memory ``A_REN`` and lane 0's ``A_DIN[30]`` at 0.64 ns against the memory's 0.60 ns slew limit at the slow corner, and lane 0's line-store register ``merge_mask[29]`` at 0.32 pF against 0.30 pF. The revision's 7 are outputs over the fanout limit (9 to 16 loads); none of its memory pins is over a capacitance limit in the flow, where 826604f's sign-off found lane 2's ``A_DOUT[41]`` at 123.1 fF.

The base's worst path after its kept round is lane 2's sequencer ``cur[323]`` to ``cur[86]``, 24 cells: a ``nor2_1`` drives 92 fF at 1.18 ns of slew (1.13 ns of delay), and the capture clock arrives 0.43 ns before the launch clock, 0.28 ns of it taken back as reconvergence pessimism. The revision's is lane 1's ``cur[325]`` to ``cur[315]``, as on its filled database.

In both revisions the first round's setup repair ended worse than the filled database, so it was undone with all it gained: in the revision hold from -0.010 to +0.006 ns and 15 of 23 pins over a limit, for 12 ps of setup. The closing rounds, which repair hold and electrical limits alone, then carried the clock slew edits.

The working session ended at about 17:00 with both stages in their third closing round: no ECO stage finished, so there is no ``10_eco.odb``, GDS, hand-off view, own check, pin comparison or sign-off run of this pass. The clone's filled databases stay on the machine, and ``make final`` in that clone would run the ECO stages again from them, since every earlier stamp holds.
