# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

It comes in two revisions with the same outline, pins and memories. The base (`leveret-base`) is the frozen design. The wavefront revision (`leveret-wpp`) is the final RTL drop, which adds wavefront parallel processing with its substream length check (the base RTL with `eco/wpp/*.patch` applied).

**Neither revision of the current RTL is signed off, and no layout of it has finished.** The head's RTL (19f0879) mends the twelve faults under Current RTL; the twelfth, a segment whose data ends with a substream, is mended at 19f0879 and is in every earlier layout. A layout pass of both revisions from a clean clone of 77e15ea (the head's RTL and flow) routed both with no violation and filled both, and ran both ECO stages, over two working sessions on this machine; it stopped with the second session in the ECO stages' last closing rounds, with no GDS, views or sign-off (Layout of the current RTL). In the flow, the base's ECO stage kept its first closing round at setup -0.870 ns, hold -0.035 ns and 16 pins over a fanout, slew or capacitance limit; the revision's filled database reads setup -1.134 ns and hold -0.010 ns. `make signoff` of 826604f (the RTL of 5097dcb, without the twelfth mend), run on other machines, laid out both revisions through sign-off and failed outside the pending list: in the base setup (-0.839 ns), one register clock pin's slew and three record figures; in the revision one hold endpoint (-0.034 ns), a record memory output's load (123.1 fF against 64 fF) with three more electrical items, and three record figures (Sign-off of 826604f, below). Its databases, GDS, views and reports are not in this repository. The head's flow changes for these items have no sign-off result. The last layout whose databases and reports were made for this project and that reached sign-off is Release 1.0 (below): RTL 99d149e, laid out in the fifth pass from a clean clone of **0221132**, with the revision's sign-off run again at **5d3984f**; neither revision of it passed sign-off, and it holds faults 1 and 3 to 12 of the list under Current RTL.

## Current RTL

The RTL at the head is that of **19f0879**, in both revisions. It mends the faults below. Each mend has its section in the bench's `regress` run, which fails on the RTL before the mend and passes after it in both revisions (specification, Sign-off and RTL freeze; testbench note, Regress run).

| # | Fault | Rule | Mend | Regress section |
|---|---|---|---|---|
| 1 | A PCM CU followed by a node that the picture edge forces down to the minimum CB size: no CTU record, a violation of syntax code 8 (or 7) and status 1, where one record and status 0 are due | ITU-T H.265, 7.3.8.4, 7.3.8.5 and 7.3.8.7 | 680d323 | 0 |
| 2 | Wavefront rows in a tile column of two to four CTBs after a wider tile took the wider tile's above entries (revision; it came with line-store changes after Release 1.0) | H.265, 9.3.4.2.2 | aca3486, 3818fe5 | 10 |
| 3 | The bytes field of a skipped segment held the data taken so far | interface note, Record words | 6a17abb | 1 |
| 4 | The details of syntax codes 4 to 6 saturated at 2^20 - 1 | interface note, Violation word | a2daf45, 7b82590 | 2 |
| 5 | A segment that ends before its first bin broke end - start + 1 = initialization + decode + stall | interface note, Record words | 2fbbbb3 | 3 |
| 6 | Read-back replies left between lane reports after an output stall: between replies that followed each other on `s_axis` (mended by cc841aa), and when a lane packet lay between two read-backs taken during the stall (mended by 5097dcb) | interface note, Ordering | cc841aa, 5097dcb | 4, 11 |
| 7 | CTU starts were not hidden: about six cycles for an all-skip CTU where three are due | specification, The regular-bin loop and Throughput | dcfecb1 to 5ad6520, aca3486, 3818fe5, 7b98d41 | 5 |
| 8 | A tile start after a short tile waited for a whole context initialization | specification, The regular-bin loop | ac434e2, 68c9f44 | 6 |
| 9 | A wait for a substream-start packet counted as decode cycles, not input stall | interface note, Record words | 369ebee | 7 |
| 10 | A dependent segment after a segment that completed its picture, or had another picture size, decoded from the wrong contexts instead of getting initialization code 3 | H.265, 9.3.1 | 1770491 | 8 |
| 11 | The hand-off functional SDC was written from the flow's scan-free reading of the constraints, not with the scan controls held as in the sign-off mode | integration notes, Hand-off views | 423b06d | none: the hand-off target compares each mode's SDC with sign-off's reading of it |
| 12 | A segment whose data ended with a substream (right after its alignment, or in the bytes dropped after it) stayed open until another packet came for its lane, so a lane whose stream stopped there never reported syntax code 8, and its wait counted as input stall (in Release 1.0 too) | interface note, Rule checks (syntax code 8) and Record words | 19f0879 | 13 |

The mend of 5097dcb holds the output at a packet boundary while a read-back that `s_axis` has taken is still on its way through the intake. The hold waits on nothing but the intake: while the intake waits for room for a lane packet that was started without room, lane reports leave ahead of the replies behind it (interface note, Ordering). Regress section 12 is that case; it passes before and after 5097dcb, and stops at its watchdog when the hold is kept during the wait (runs/read-back-hold-pass.rst).

### Layout of the current RTL

Both revisions of the head's RTL were laid out from a clean clone of **77e15ea** (RTL and wavefront patch of 19f0879; flow of 77e15ea, which the head keeps) by `make signoff THREADS=7 WPP_THREADS=6`, started at 05:44 and stopped with that working session after 10:31. In the next session `make final` ran on in the same clone from 11:07 at the same thread counts (the revision's fill stage, then both ECO stages), and stopped with that session in the ECO stages' last closing rounds (runs/data-end-pass.rst). Its stages, from the flow's reports:

| Target | Goal | Base (`leveret-base`) | Wavefront revision (`leveret-wpp`) |
|---|---|---|---|
| Testbench against the reference model | all pass | 16 of 16 items, the regress run (14 sections) and the throughput runs with their cycle references (CI of 19f0879) | 16 of 16 items (`make wpp-ci` on a clean clone of 77e15ea) |
| Regress section 13 alone, RTL before and after the twelfth mend | fails before, passes after | before: watchdog, no output for 100,000 cycles; after: status 1, no stall, 79 to 84 decode cycles | the same (runs/data-end-pass.rst) |
| CTU start cost, regress section 5 (decode cycles) | at most 2 x regular + terminate + 2 + 6 a substream start | 1280x704 in tile columns of 6 and 14 64x64 CTBs: 665 (at most 669); 1920x1088 in three tile columns: 1540 (1546) | the same, and 1920x1088 in 17 wavefront rows: 1610 (1644); the regress run's cycle reference holds these cycles at 19f0879 (runs/line-store-masks.rst) |
| Throughput, worst lane of the sustained workload | at most 2000 | 2016 (lane 1), open (CI of 19f0879) | 2014, open (`make wpp-ci` of 77e15ea); the all-skip row-start case 2094 (the workload and skip_rows references unchanged since 7b98d41) |
| Coverage | 90% of lines and branches | passes, 3 of 3 items (CI of 19f0879) | passes, 3 of 3 items; lines 97.2%, branches 94.3% by the design's own bench (`make wpp-ci` of 77e15ea) |
| Mutants | 26 of 30, and 14 of 20 in control | passes (CI of 19f0879): 26 of 30, the four survivors proven equivalent (testbench note); 17 of 20 in control, survivors 102, 104 and 108 (below) | passes with its extra benches (`make wpp-ci WPP_CI_CHECKS=mutants` on a clean clone of 9cc0d13): 26 of 30, the same four survivors, and 18 of 20 in control (103 and 105, the base's 102 and 104 in the revision's draw). The design's own bench alone catches 80.0% of the whole draw and 85.0% of the control draw, and the check notes that the own bench alone binds at a release |
| Synthesized size | about 145,000 cells | 167,989 logic cells, 14,297 flops | 172,995 logic cells, 14,799 flops |
| Utilization over the L, placed | 46.3 +/- 2% (base), 50.0 +/- 2% (revision) | 54.7% (band 53.5%, arm 57.0%), open; the floorplan check passes with these three items open within its bounds (55.0, 53.9, 57.1) (CI of 19f0879) | 56.0% (band 54.9%, arm 58.0%), open |
| Setup after placement's repair, slow corner (flow) | positive | +0.042 ns at 54.9% of the L | +0.004 ns at 56.2% |
| After the clock tree (flow) | positive setup and hold | setup -0.014 ns (one endpoint), hold +0.040 ns; 33 buffers of chains removed; 58.9% of the L | setup -0.029 ns (one endpoint), hold +0.050 ns; 87 buffers of chains removed; 60.2% |
| Global-route overflow | none | none (37.74% of the capacity used) | none (39.40%) |
| Setup and hold after the route stage's repair (flow, global-route parasitics) | positive | setup -0.145 ns (TNS -1.024 ns), hold +0.007 ns, 59.3% of the L (-0.948 ns before the repair; no chain left to remove) | setup -0.132 ns (TNS -1.115 ns), hold -0.077 ns at one endpoint (the intake's `copy_data[2]` scan input), 60.6% (-1.028 ns before; 6 chain buffers removed) |
| Detailed route | no violation, router unbounded | none after eight iterations (114,314, 61,176, 59,112, 2,377, 57, 61, 8 and 8 before); route stage 12,696 s at seven threads, done 09:32 | none after ten iterations (119,160, 66,893, 64,280, 3,491, 191, 73, 2, 2 and 2 before); route stage 15,636 s at six threads, done about 10:31 |
| Fill stage (flow, extracted parasitics) | no antenna violation, positive slack | 47 nets over the antenna rule repaired in two rounds, none left; setup -0.871 ns (TNS -112.311 ns), hold -0.048 ns (TNS -0.084 ns); 3,519 s | 64 nets repaired in one round, none left; setup -1.134 ns (TNS -205.359 ns), hold -0.010 ns (TNS -0.010 ns); 2,551 s |
| ECO stage (flow, extracted parasitics) | positive setup and hold, no pin over a limit | round 1 (28 clock slew edits, 2 delay cells on register clocks, 660 nets rerouted in its second pass) ended at setup -0.937 ns and was undone; closing round 2 (hold and electrical, with the clock slew edits) kept at setup -0.870 ns (TNS -123.743 ns), hold -0.035 ns, 16 pins over a limit (13 fanout, 2 slew, 1 capacitance) against 35; closing round 3 (98 detours in its first pass, 177 nets rerouted in its second) was in its antenna repairs when the session ended, with no outcome | round 1 ended at setup -1.146 ns (12 ps worse), hold +0.006 ns and 8 pins over a limit against 23, and was undone; closing round 2 (hold and electrical, with the clock slew edits; 467 nets rerouted in its second pass) kept at setup -1.121 ns (TNS -212.499 ns), hold +0.006 ns, 7 pins over the fanout limit against 23; closing round 3 (268 nets rerouted in its second pass) was routing when the session ended, with no outcome |
| GDS, views, sign-off, own checks, pin comparison, hand-off | SIGNOFF PASS | not reached | not reached |

The base and the revision after the clock tree in this pass (`flow/picture.py`, 560 px, from `7_cts.odb`; lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit in grey):

![Base after the clock tree, 77e15ea](runs/data-end-cts-base.png) ![Revision after the clock tree, 77e15ea](runs/data-end-cts-wpp.png)

The filled databases of this pass (77e15ea, `9_fill.odb`, routed with no violation; `flow/picture.py`, 560 px; colours as above, fillers in grey), base and revision:

![Base after the fill stage, 77e15ea](runs/data-end-fill-base.png) ![Revision after the fill stage, 77e15ea](runs/data-end-fill-wpp.png)

A first start of this pass (04:50, the flow of cb9341c) was stopped in its route stages: the clock tree stage's setup repair had strung 56 buffers in series on the revision's worst path (-1.831 ns after the tree, TNS -6.782 ns), and 25 on the base's (-0.357 ns). 77e15ea removes such chains after the tree's, the route stage's and the ECO rounds' setup repair, as placement's repair already did (runs/data-end-pass.rst).

Earlier passes of the RTL before the twelfth mend ended in detailed routing (5097dcb, runs/read-back-hold-pass.rst; 7b98d41, runs/mended-rtl-pass.rst), and a run of the base at cb9341c routed with no violation and was filled (-1.069 ns of setup in the flow on the filled database), with no ECO result (runs/eco-closing.rst). The base's filled database of that run (cb9341c, `9_fill.odb`; `flow/picture.py`, 560 px; lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, fillers and cells whose names carry no unit in grey):

![Base after the fill stage, cb9341c](runs/eco-fill-base.png)

### Sign-off of 826604f

`make signoff` of 826604f, from a clean checkout on other machines, ran both revisions' layouts (the flow of ce6e942, the base's ECO stage without the detour pass and the far-side clock repeaters) through sign-off. The items below failed outside the pending list; the figures are those of its sign-off output, and its files are not in this repository (runs/eco-closing.rst). The head's changes for them are in the ECO stage. The pass of 77e15ea ran that stage on both revisions (Layout of the current RTL) and did not reach sign-off, so none of these items has a sign-off figure from the current RTL; the Head column gives that pass's readings in the flow, which reads the kit's standard-cell Liberty files where sign-off reads another revision (runs/correlation.rst).

| Item | Base (`leveret-base`) | Wavefront revision (`leveret-wpp`) | Head |
|---|---|---|---|
| Setup, slow corner, mode func | -0.839 ns, 344 of 29,390 endpoints, 66.69 ns in all; lane 0's sequencer `cur[326]` to its decoder's `read_addr_q[4]` | on its pending row (figure not listed) | the base's ECO stage runs the detour pass as the revision's does (`ECO_DETOURS=1`), and setup repair in the tree, route and ECO stages no longer leaves chains of buffers in series (whether that layout's worst path held one is not known here); pending row with this figure. The pass of 77e15ea: -0.870 ns in the flow after the ECO stage's kept round (closing round 2); the stage's setup round ended worse (-0.937 ns) and was undone |
| Hold, fast corner, modes func and shift | not among the failures | -0.034 ns at one of 30,369 endpoints: lane 2's sequencer `held_ctu_tree[9]` to the scan input of `cur[315]` | closing rounds of hold and electrical repair after the ECO rounds. The pass of 77e15ea, in the flow (fast corner, scan controls free): the revision +0.006 ns after its kept closing round (closing round 2); the base -0.035 ns after its kept closing round 2, where the filled database read -0.048 ns |
| Electrical | not among the failures | lane 2's record memory output `A_DOUT[41]` at 123.1, 110.3 and 97.66 fF (slow, typical, fast) against the memory's 64 fF limit, and three more items not named | the same closing rounds. The pass of 77e15ea, in the flow at the slow and fast corners: the revision has no pin over a capacitance or slew limit on its filled database or after its ECO rounds, and 7 outputs over the fanout limit of 8 (23 on the filled database); the base 16 pins over a limit after its kept closing round 2, against 35 on the filled database: 13 outputs over the fanout limit, two memory inputs over their 0.60 ns slew limit at the slow corner (lane 1's record memory `A_REN` and lane 0's `A_DIN[30]`, 0.64 ns each) and one register output over its 0.30 pF capacitance limit (lane 0's line-store `merge_mask[29]`, 0.32 pF) |
| Clock slew, typical corner, modes func and shift | 177.54 ps at one of 14,295 register clock pins, lane 0's record read register `rdata[32]`, against 150 ps | not among the failures | the clock slew session's repeaters on their loads' side of a memory in the base too (`ECO_CLOCK_FAR=1`), and a closing round makes its edits where an undone first round drops them. The pass of 77e15ea: 28 edits in the base, its worst tree net estimated at 125 ps at the typical corner from placement, made by the kept closing round after the first round was undone; not measured on the routed database |
| Record against Release 1.0 (runs/signoff.csv) | cell area 2.6895e+06 um2, power 131.48 mW, 27,980 excepted endpoints, against 2.3328e+06, 117.99 and 24,346 | 2.761e+06 um2, 133.04 mW, 28,976, against 2.5297e+06, 122.91 and 26,072 | pending rows: the mends grew both netlists; the file is renewed by the first full sign-off of the current RTL's layout with `--record` |

## Release 1.0

![Routed base revision, Release 1.0](runs/release-base.png) ![Routed wavefront revision, Release 1.0](runs/release-wpp.png)

The routed base (second to fifth passes, the same database) and the revision's final database of the fifth pass: lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit in grey.

Release 1.0 is the RTL of 99d149e, before the mends of the current RTL. Its figures come from the fifth pass (runs/release-1.0-pass-5.rst): a clean clone of **0221132**, with both revisions' stages up to the fill stage from the earlier passes (their inputs hash the same), the base's own checks, sign-off and hand-off views, and the revision's own checks and `compare-pins`. The revision's sign-off was run again alone on the same database from a clean clone of **5d3984f**, and its sign-off figures and hand-off views come from that run (runs/release-wpp-signoff-pass-5-alone.txt).

- **Base (`leveret-base`): not signed off, SIGNOFF OPEN.** 28 checks pass, among them lock, mutants (26 of 30, 19 of 20 in the control draw), bench, gatesim, slack (setup +0.002 ns, hold +0.068 ns), clocks, electrical, routing, DRC, LVS, antenna and IR drop. Open on its pending row: goals (throughput 2016) (runs/release-base-signoff-pass-5.txt).
- **Wavefront revision (`leveret-wpp`): not signed off, SIGNOFF OPEN.** 28 checks pass, among them mutants (26 of 30, 19 of 20 in the control draw), bench, gatesim, antenna, clocks, electrical, routing, DRC, LVS, IR drop and frozen (outline and pins against the base); hold +0.0083 ns, power 122.9 mW. Open on their pending rows: slack (setup -0.505 ns, 59 endpoints, TNS -6.694 ns) and goals (2014).
- Both revisions' own checks pass but the clock report, and `compare-pins` finds their pins equal (169 pins).

| Target | Goal | Base (`leveret-base`) | Wavefront revision (`leveret-wpp`) |
|---|---|---|---|
| Testbench against the reference model | all pass | 15 of 15 items, the workload run with the cycle reference | 16 of 16 items, the workload and skip_rows runs with the cycle reference |
| Throughput, worst lane of the sustained workload, PCM reads charged at one FIFO word a cycle | at most 2000 | 2016 (lane 1; lanes 0 and 2 at 2000); 2048 with PCM reads charged in full | 2014 (lane 1; lane 0 at 2001, lane 2 at 2000); 2040 in full; the all-skip row-start case 2401 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30 and 19 of 20 in control; the four survivors proven equivalent (testbench note) | 26 of 30 and 19 of 20 in control; the same four survivors |
| Planned size | about 145,000 cells (size check at 1.5 times the locked 290,000) | 142,785 logic cells at sign-off | 157,656 logic cells synthesized (+10.4%) |
| Die area | at most 7,800,000 um2 | 7,723,944 um2 (2776.32 x 2782.08 um, notch the north-east quarter) | the same outline and pins |
| Utilization over the L, final database | 50 +/- 2% (base), 54 +/- 2% (revision) | 51.3% (2,332,801 um2 of 4,550,054); band 52.3%, arm 49.3% | 55.6% (2,529,676 um2); band 56.4%, arm 54.0% |
| Global-route overflow after the tree | none | none, and no guide in the notch or across a memory | none, and no guide in the notch |
| Detailed route, DRC, LVS | router clean; 0 markers of the kit's deck; LVS match | all pass | all pass |
| Setup, slow corner | positive | +0.002 ns at sign-off (39 of 39 items); the flow reads -0.131 ns | -0.505 ns at sign-off (59 of 27,284 endpoints, TNS -6.694 ns), open; the flow reads -0.679 ns |
| Hold, every corner | positive | +0.068 ns at sign-off | +0.0083 ns at sign-off (fast corner) |
| Electrical, antenna, IR drop | no miss; within 3% on each rail | pass | pass |
| Flow's timing against sign-off | within about 0.1 ns | 0.133 ns apart; with sign-off's standard-cell Liberty files the flow reads sign-off's figures exactly (runs/correlation.rst) | 0.174 ns apart; the same holds |
| Clock tree | insertion 3.0 ns at slow, 300 ps inside a branch, 150 ps clock slew at typical, port registers within 0.5 ns | sign-off's clocks check passes; clock report: insertion 4.11 ns at slow, spreads 786 / 939 / 839 / 1,038 ps (lanes 0 to 2, top level), 7 tree pins over 150 ps at typical | sign-off's clocks check passes; clock report: insertion 4.08 ns, spreads 887 / 694 / 580 / 919 ps, 4 tree pins up to 207 ps at typical |
| Power | reported | 118.0 mW at sign-off | 122.9 mW at sign-off |
| Own checks, final database | pass | all pass but the clock report | all pass but the clock report |
| Pin sets of the two revisions (`make compare-pins`) | identical | equal (169 pins) | equal |

## Status

Closed: the specification, interface note, floorplan note, clock tree note, integration notes and review table; the reference model and its cases for both revisions; the RTL of every unit at full size for both revisions, with the mends of the twelve faults under Current RTL, each with a regress section that fails before it; the testbench, which passes on both revisions with the regress run's and the throughput runs' cycle references; the quarter-notch outline, whose check fails on any other notch; the flow from RTL to GDS and hand-off views in every `make`, with the scripted ECO stage in rounds; the L-shaped hand-off abstract with its check (runs/handoff.rst), the hand-off SDC written with the scan controls held as sign-off holds them and compared with sign-off's reading of each mode, and the pin-set comparison; the wire-connectivity check that stands in for sign-off's shorts item where Magic merges Via1 cuts 0.22 um apart (runs/lvs-short.rst); the correlation of the flow's timing with sign-off's (the standard-cell library's revision, runs/correlation.rst); CI (`make ci`, passed on a clean clone of ac19352 in 3,071 s, and of 19f0879 in 3,033 s, at two threads and two check jobs beside a layout pass: the ECO stage's driver test 11 of 11, bench 16 of 16, coverage, mutants 26 of 30 and 17 of 20 in control, floorplan check with three open items, `signoff run --early`).

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Neither revision of the current RTL is signed off, and no layout of it has finished: the pass of 77e15ea under Layout of the current RTL routed and filled both revisions with no violation and ran both ECO stages over two working sessions, and stopped with the second in their last closing rounds, with no GDS, views, sign-off, own checks, pin comparison or hand-off. In the flow the base reads setup -0.870 ns and hold -0.035 ns after its kept closing round, and the revision -1.134 ns and -0.010 ns on its filled database; the ECO rounds' setup repair made setup worse in both (-0.937 and -1.146 ns) and was undone. The layout of 826604f (RTL of 5097dcb, without the twelfth mend) reached sign-off on other machines and failed on the items under Sign-off of 826604f; no database, GDS or hand-off view of it is in this repository. A full pass of both revisions with sign-off takes longer than a working session on this machine (runs/data-end-pass.rst): about 4 h 45 min and 6 h 45 min to the base's and the revision's filled databases at seven and six threads side by side, over 5 h 50 min for the ECO stages, neither of which finished, and about 2 h for each sign-off run, which cannot run beside another sign-off run or an ECO stage at more than three jobs for lack of memory. The last layout made for this project that reached sign-off, Release 1.0, holds faults 1 and 3 to 12 of the list at the top.
- The ECO stage undoes a round whose setup ends worse than its input by more than 0.1 ps, whatever else it gained: the revision's first round gained its hold miss (-0.010 to +0.006 ns) and 15 of 23 pins over a limit and lost 12 ps of a setup already missed by 1.134 ns, and was undone; its closing rounds then repair hold and electrical limits without setup repair. In this pass setup repair on the routed database made setup worse in both revisions, with the repairs on the first pass's detoured nets taken back.
- The base's setup, -0.839 ns at sign-off of 826604f's layout (pending), of whose worst path only the two registers are known here. The layout of 77e15ea reads -0.870 ns in the flow after its ECO stage: lane 2's sequencer `cur[323]` to `cur[86]`, where a `nor2_1` drives 92 fF at 1.18 ns of slew and the capture clock arrives 0.43 ns before the launch clock (0.28 ns of it taken back as reconvergence pessimism). Its hold (-0.035 ns) and 16 pins over a fanout, slew or capacitance limit also miss in the flow; whether sign-off, which reads another revision of the standard-cell Liberty files, finds them is not known (runs/correlation.rst).
- The record figures in runs/signoff.csv are Release 1.0's. Cell area, power and excepted endpoints of the current RTL's layouts lie over 2% from them (pending), since the mends grew both netlists; the file is renewed by the first full sign-off of the current RTL's layout run with `--record`.
- The base's control draw leaves three mutants alive (CI of ab4b17d, and again CI of bb78155): 102, the line store's request for the second word of a fetch that crosses a word never made, which the regress run meets three times and 96 random tile-grid pictures once, without a wrong record (36 dependent-segment probes did not kill it either); 104, the sequencer's `base` never reset, not analysed; 108, the condition of the line store's row start inverted, not analysed. The check passes at 17 of 20, but each needs a test that kills it or a proof that it is equivalent.
- The revision's mutant check passes on the current RTL only with its extra benches (26 of 30 and 18 of 20; `make wpp-ci` of bb78155 with the mutant check); its own bench alone catches 80.0% of the whole draw (85.0% of control), below the 26 of 30 that the check notes binds at a release.
- Utilization: the mends grew the base's netlist by 17.6% and the revision's by 9.3% in the fixed outline (RTL of 7b98d41 against Release 1.0), so both placed databases of 19f0879 stand over their targets (54.7% and 56.0% of the L against 46.3% and 50.0%), and after the tree at 58.9% and 60.2% (floorplan note, Open utilization). The floorplan check reports these items as open up to its bounds.
- Tile starts cost three to six cycles beside the loop. The workload's figure absorbs them, but a lane decoding narrow all-skip tiles reads up to 3071 (design review, fourth round, row 26). In the wavefront revision a tile start after a row of the slice has saved its contexts waits up to one initialization (about 130 cycles) when the tile before it was shorter: a 1024x512 all-skip picture in 16 tiles of 4x2 64x64 CTBs with wavefront rows took 2,625 decode cycles, 1,954 beside the loop, against 60 beside the loop without the rows (bench of 331885c, one lane).
- Throughput 2016 against 2000 in the base and 2014 in the wavefront revision: lane 1 reads PCM samples of which about a third are emulation-prevention bytes, so one FIFO read port cannot give 32 sample bits a cycle (the pending rows give the attempts).
- The clock report's targets, missed in Release 1.0: insertion 4.11 ns at slow against 3.0 ns, spreads of 786 to 1,038 ps against 300 ps and 7 tree pins over 150 ps at typical in the base; 4.08 ns, 580 to 919 ps and 4 tree pins (up to 207 ps) in the revision (runs/clock-skew-trials.rst).
- The wavefront revision's setup, -0.505 ns at sign-off in Release 1.0 (pending): the sequencers' step logic and the clock spread inside a lane limit it (runs/eco-signoff-liberty.rst, runs/clock-skew-trials.rst).
- The flow reads the kit's standard-cell Liberty files, whose revision differs from those that sign-off reads: in Release 1.0 the flow read the revision 0.174 ns and the base 0.133 ns worse than sign-off, more than the 0.1 ns that the correlation aims at, and the whole difference is the library's revision (runs/correlation.rst).
- Read in the RTL and not run by any test: the sequencer counts an Exp-Golomb prefix in the 6-bit `bin_count`, so a prefix of 64 or more ones, which no conforming stream has, wraps, and the value that abs_mvd_minus2 then gets may pass the range check of code 5 where a violation is due.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the ECO stage's driver test, then the lock, design, bench, coverage and mutant checks of `signoff` on the base revision, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check, which reports the placed utilization over its target as open up to the bounds in the floorplan note (Open utilization).
- `make signoff` builds both revisions to GDS and views, the base under `build/leveret` at `THREADS` (default 8) and the wavefront revision under `build/leveret-wpp` at `WPP_THREADS` (default 6), side by side, and runs the base's own checks (floorplan and scan chains, scan shift, four-state reset, clock report, TopMetal2, wire connectivity) once the base's layout is done. Once both layouts are done it runs `signoff` on the revision (`leveret-wpp`, at `WPP_SIGNOFF_JOBS`, default 4) with nothing beside it, then on the base (`leveret-base`, every check in both modes and at every corner, at `BASE_SIGNOFF_JOBS`, default 4) beside the revision's own checks, the comparison of the two revisions' pins and the revision's hand-off views, and last the base's hand-off views; each revision's views go under `build/handoff/base` and `build/handoff/wpp`. A sign-off run needs up to about 42 GB with its DRC jobs (the revision's at -j 4 in the fifth pass) and a layout stage up to 13 GB: the base's sign-off at -j 6 beside the revision's ECO stage was stopped by the out-of-memory killer in the fifth pass. Any failure fails it.
- `make place`, `make repair` and the later stages build the base stage by stage; `make wpp-final` builds the wavefront revision's layout alone (its RTL is the base RTL with `eco/wpp/*.patch` applied, under `build/wpp/src`). `make handoff` collects the views of both finished builds again, and compares each hand-off SDC with sign-off's reading of its mode.
- The ECO stage runs in every build. A session at the typical corner first finds clock nets that slew over 125 ps and buffers or sizes them, with repeaters looked for on their loads' side of a memory first (`ECO_CLOCK_FAR=1`). The stage then repairs setup, hold and electrical misses on the extracted routed database in rounds (`ECO_ROUNDS`, default 3), with a delay cell on the clock pin of a register that still captures late where the paths it launches have room, repairs the antennas that each round's reroute breaks in up to four rounds (`ANTENNA_ROUNDS`), and undoes a round that ends worse than its input. Each round lists its rerouted nets against their pins' half perimeter (`reports/10_eco_detours_N.txt`), and a round with detours runs again without the repairs that caused them (`ECO_DETOURS=1`). Where the kept database still misses hold or an electrical limit, or an undone first round took the clock slew edits with it, up to two closing rounds repair hold and electrical limits alone (with those edits), each kept only where it gains and loses nothing (a met setup stays met, at most 5 ps of setup given up). Both revisions' builds take `ECO_DETOURS=1` and `ECO_CLOCK_FAR=1`; 0 leaves either off, as the base's Release 1.0 database was built. `make eco-driver-test` (part of `make ci`) checks which rounds the stage runs and which database it keeps against stand-in rounds. `make signoff-tool` and `make own-checks` run one revision's sign-off or own checks alone on a finished build.
- `make congestion` routes the repaired placement globally and prints its overflow by layer, and `make paths` lists the worst setup paths by unit. `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- Own checks, each also run alone: `make check-floorplan` (placed database by default, `CHECK_STAGE=final CHECK_DB=build/leveret/10_eco.odb` for the final one), `make scan-sim`, `make xcheck`, `make clock-report`, `make top-metal2`, `make connectivity`, and `make compare-pins BASE_DEF=... REVISION_DEF=...`. `make wpp-ci` runs the lock, design, bench and coverage checks on the wavefront revision's RTL.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
