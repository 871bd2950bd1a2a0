# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

It comes in two revisions with the same outline, pins and memories. The base (`leveret-base`) is the frozen design. The wavefront revision (`leveret-wpp`) is the final RTL drop, which adds wavefront parallel processing with its substream length check (the base RTL with `eco/wpp/*.patch` applied).

![Routed base revision](runs/release-base.png)

Both pictures show the layouts of the RTL before the mends of the current RTL (below). The cells of the base's final database in the second release pass (runs/release-1.0-pass-2.rst): lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit (logic named by synthesis after flattening, repair buffers and fillers) in grey. The notch is the die's north-east quarter, and the init-value table stands under its corner. The third pass (runs/release-1.0-pass-3.rst, 2d0a707) rebuilt the same database byte for byte.

![Routed wavefront revision](runs/release-wpp.png)

The wavefront revision's final database in the fifth pass (runs/release-1.0-pass-5.rst, 0221132; its ECO stage's second round kept), in the same colours, drawn by `flow/picture.py` from its DEF: the same outline, memories and pins, at 55.6% of the L.

The specification is `doc/specification.rst`, the ports and packets are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, the floorplan derivation in `doc/floorplan.rst`, the clock tree in `doc/clock_tree.rst`, and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Current RTL

The RTL of **3818fe5** (the bench last changed at 4b58b57) mends nine faults that the bench's `regress` run finds in both revisions of the RTL of Release 1.0, the detail of syntax code 4, and two faults of the line store: stale row slots in wavefront rows of tile columns narrower than the tile before them (regress section 10), and CTU starts of 64x64 CTBs of one regular bin that the line store did not hide (section 5). Each change is listed with its regress section in the specification (Sign-off and RTL freeze). The figures before and after are in runs/regress-mends.rst and runs/line-store-mends.rst. The hand-off SDC is written with the scan controls held as sign-off holds them, and checked against sign-off's reading of each mode (423b06d). Neither revision of this RTL is laid out to sign-off yet. Its layout pass (clean clone of 3818fe5, base with `make final THREADS=8` and revision with `make wpp-final WPP_THREADS=6` side by side) reached the stages in the table below. Every figure under Release 1.0 and in Targets and results is of the RTL before the mends.

| Target | Goal | Base (`leveret-base`) | Wavefront revision (`leveret-wpp`) |
|---|---|---|---|
| Testbench against the reference model | all pass | 16 of 16 items, 12 runs with the regress run and its cycle reference (CI of 4b58b57) | 16 of 16 items, 12 runs and two extra benches, the regress run among them (`make wpp-ci` at 4b58b57) |
| Throughput, worst lane of the sustained workload | at most 2000 | 2016, unchanged (pending; CI of 4b58b57) | 2014, unchanged (pending); the all-skip row-start case 2094 (`make wpp-ci` at 4b58b57) |
| Coverage | 90% of lines and branches | passes (3 of 3 items, CI of 4b58b57) | passes (3 of 3 items; lines 97.2%, branches 94.3% by the design's own bench, at 4b58b57) |
| Mutants | 26 of 30, and 14 of 20 in control | passes at 4b58b57: 26 of 30 and 16 of 20 in control; the four survivors of the whole draw are the four proven equivalent (testbench note). At 3818fe5 it failed with 25 of 30, until regress section 6's second tile pair (runs/line-store-mends.rst) | passes at 4b58b57 (clean clone, `signoff run -D variant=wpp --only mutants -j 1`): 26 of 30 and 17 of 20 in control, the survivors of the whole draw the base's four proven equivalent; the design's own bench alone catches 80.0% of the whole draw and 85.0% in control, and the check notes that the own bench alone binds at a release |
| Synthesized size (layout pass of 3818fe5) | about 145,000 cells | 167,512 logic cells, 14,102 flops (+17.3%) | 173,175 logic cells, 14,601 flops (+9.8%) |
| Utilization over the L, placed (layout pass of 3818fe5) | 46.3 +/- 2% (base), 50.0 +/- 2% (revision) | 54.8% (band 54.6%, arm 55.4%), open (floorplan note, Open utilization) | 56.3% (band 56.0%, arm 56.9%), open |
| Setup after placement's repair, slow corner (flow, layout pass of 3818fe5) | positive | -0.224 ns (TNS -0.402 ns) at 55.1% of the L | +0.020 ns at 56.6% |
| After the clock tree (flow, layout pass of 3818fe5) | positive setup and hold | setup -0.336 ns (TNS -0.872 ns), hold +0.045 ns, 59.2% of the L | setup -0.275 ns (TNS -1.808 ns), hold +0.037 ns, 60.5% of the L |
| `signoff run --early` on the placed database | passes | lock, exceptions, constrained and sdc pass, placement N/A (CI of 4b58b57) | not run |
| Routing, ECO, sign-off (layout pass of 3818fe5) | SIGNOFF PASS | global route without overflow (Metal2 65.3%, Metal3 59.3% of capacity); setup -0.361 ns (TNS -55.1 ns) and hold -0.072 ns after the route stage's repair; detailed route's first iteration left 111,250 violations and its second 60,561, and the pass was in its third iteration when this was written; fill, ECO and sign-off not run | global route without overflow (Metal2 66.3%, Metal3 60.3%); setup -0.354 ns (TNS -17.9 ns), hold +0.033 ns after the route stage's repair; first iteration 118,349 violations, then the same |

The pass's databases after the clock tree, base and revision, in the colours of the pictures above (runs/line-store-cts-base.png, runs/line-store-cts-wpp.png):

![Base after the clock tree, 3818fe5](runs/line-store-cts-base.png) ![Revision after the clock tree, 3818fe5](runs/line-store-cts-wpp.png)

## Release 1.0

Release 1.0 is of the RTL before the mends (99d149e, base and revision) and is not complete: neither revision is signed off. The base's figures come from the fifth pass (runs/release-1.0-pass-5.rst): a clean clone of **0221132**, RTL 99d149e, both revisions' layouts made again from the ECO stage on (the stages up to the fill stage from the earlier passes, whose inputs hash the same), the base's own checks, sign-off and hand-off views, and the revision's own checks and `compare-pins`, run by hand in the order that `make signoff` now runs them (8272e0e). The revision's sign-off in that pass was stopped before its end, for the session's end; it was run again alone on the same database from a clean clone of **5d3984f** (the fifth pass's build folders moved in, every stamp holding), and its sign-off figures and hand-off views come from that run (runs/release-wpp-signoff-pass-5-alone.txt), its layout and own-check figures from the fifth pass.

- **Base (`leveret-base`): not signed off, SIGNOFF OPEN.** 28 checks pass, among them lock, mutants (26 of 30, 19 of 20 in the control draw), bench, gatesim, slack (setup +0.002 ns, hold +0.068 ns), clocks, electrical, routing, DRC, LVS, antenna and IR drop. Open on the pending list: goals alone (throughput 2016). Its final database is byte for byte the one of the second, third and fourth passes (runs/release-base-signoff-pass-5.txt).
- **Wavefront revision (`leveret-wpp`): not signed off, SIGNOFF OPEN** on the fifth pass's database (sign-off at 5d3984f): 28 checks pass, among them mutants (26 of 30, 19 of 20 in the control draw; the four survivors are the base's four proven equivalent), bench (16 of 16, with the cycle reference), gatesim (24 of 24), antenna (no net over the ratio), clocks, electrical, routing, DRC, LVS, IR drop and frozen (outline and pins against the base); hold +0.0083 ns, power 122.9 mW. Open on the pending list: slack (setup -0.505 ns, 59 endpoints, TNS -6.694 ns) and goals (2014). In the fourth pass 26 checks passed, among them clocks (the two record-memory capture flops that failed before are within 150 ps), electrical, routing, DRC, LVS, IR drop and frozen (outline and pins against the base). It fails antenna on one net (`net76035`, ratio 485.32 against 200), which the ECO stage's second antenna repair left when its two rounds were used up (fixed in 1abcd11), and slack (setup -0.528 ns at the slow corner, 63 endpoints), goals (2014) and mutants (25 of 30) stay open on their pending rows. Hold +0.00023 ns, power 122.9 mW. Its ECO stage kept its first round (-0.703 ns at the flow's extraction, from -0.884 ns) and undid the second. In the fifth pass, with four antenna rounds, round 1's repairs left no net over the ratio (the fourth repair's reroute was clean), round 2 ended at -0.679 ns (TNS -33.864 ns, hold -0.015 ns) and was kept, and round 3 (-0.803 ns) was undone.
- Both revisions' own checks pass but the clock report, and `compare-pins` finds their pins equal (169 pins), in the fifth pass. The base's hand-off views were built from the fifth pass's clone, the revision's from the clone of 5d3984f after its sign-off.
- The flow's timing of the revision's final database with the standard-cell Liberty files that sign-off reads (the IHP SG13G2 platform's, revision 0.1.3) in place of the kit's (0.1.4) gives sign-off's setup, TNS and hold exactly, and so it does on the base's: the 0.174 and 0.133 ns between the flow and sign-off are the library revision alone (runs/correlation.rst).
- The bench's throughput runs compare every summary's counts and stamps with a cycle reference written from the RTL (tb/README.rst, Cycle reference; generator `tests/cycles/write_reference.sh`), which catches the line-store mutant that survived before; both mutant rows left the pending list. CI passed on a clean clone of 0221132 (1,339 s, four threads).
- The ECO stage repairs antennas in up to four rounds after each ECO round's reroute (1abcd11); in the fifth pass the base's rounds ran as before (each round's second check clean) and gave the same database, and the revision's first round needed all four. The clock report's option for parasitics estimated from placement works again (29b27c1).

## Targets and results

This table is of the RTL before the mends (99d149e). The base's figures come from the fifth pass (runs/release-1.0-pass-5.rst, clean clone of 0221132; sign-off excerpt runs/release-base-signoff-pass-5.txt), whose database is byte for byte the one of the second to fourth passes. The wavefront revision's sign-off figures come from its sign-off of the fifth pass's database, run again alone at 5d3984f (runs/release-1.0-pass-5.rst; sign-off excerpt runs/release-wpp-signoff-pass-5-alone.txt), and its layout and own-check figures from the fifth pass, unless a row names another run.

| Target | Goal | Base (`leveret-base`) | Wavefront revision (`leveret-wpp`) |
|---|---|---|---|
| Testbench against the reference model | all pass | 15 of 15 items pass, the workload run with the cycle reference | 16 of 16 items pass, the workload and skip_rows runs with the cycle reference |
| Throughput, worst lane of the sustained workload, PCM reads charged at one FIFO word a cycle | at most 2000 | 2016 (lane 1; lanes 0 and 2 at 2000); 2048 with PCM reads charged in full | 2014 (lane 1; lane 0 at 2001, lane 2 at 2000); 2040 in full; the all-skip row-start case 2401 |
| Coverage | 90% of lines and branches | passed | passed (lines 97.4%, branches 94.7%, measured at 298372d's RTL) |
| Mutants | 26 of 30, and 14 of 20 in control | passes at sign-off: 26 of 30 and 19 of 20 in control; the four survivors proven equivalent (testbench note); the line-store mutant caught by the cycle reference | passes at sign-off: 26 of 30 and 19 of 20 in control; the four survivors are the base's four proven equivalent (25 of 30 in the fourth pass, before the cycle reference) |
| Planned size | about 145,000 cells (size check at 1.5 times the locked 290,000) | 142,785 logic cells at sign-off | 157,656 logic cells synthesized (+10.4%); cell area 2,528,900 um2 at sign-off |
| Die area | at most 7,800,000 um2 | 7,723,944 um2 (2776.32 x 2782.08 um, notch the north-east quarter) | the same outline; `compare-pins` finds the 169 pins equal |
| Utilization over the L, final database | 50 +/- 2% (base), 54 +/- 2% (revision) | 51.3% (2,332,801 um2 of 4,550,054); band 52.3%, arm 49.3% | 55.6% (2,529,676 um2 of 4,550,054; fifth pass); band 56.4%, arm 54.0% |
| Utilization over the L, placed | target over the growth of 1.080, +/- 2% | 46.8% (first pass) | 51.1% (first pass) |
| Global-route overflow after the tree | none | none, and no guide in the notch or across a memory (first pass) | none, and no guide in the notch (first pass) |
| Detailed route, DRC, LVS | no violation, router unbounded; 0 markers of the kit's deck; LVS match | router clean; DRC passes (0 markers); LVS 13 of 13 items pass | router clean (routing 6 of 6 items); DRC passes (3 of 3); LVS 13 of 13 items pass |
| Setup, slow corner | positive | sign-off passes (39 of 39 items, +0.002 ns); the flow read -0.131 ns after its ECO stage | fails at sign-off: -0.505 ns (59 of 27,284 endpoints, 6.694 ns in all), on the pending list; the flow reads -0.679 ns (TNS -33.864 ns) after the ECO stage's second round, kept (-0.884 ns filled). Fourth pass: -0.528 ns; third pass: -0.675 ns with the ECO round undone; trial rounds with `ECO_DETOURS=1` alone: -0.626 ns (runs/eco-detours.rst) |
| Hold, every corner | positive | sign-off passes (+0.068 ns) | sign-off passes (+0.0083 ns at fast); the flow reads -0.015 ns (+0.00023 ns at sign-off in the fourth pass) |
| Electrical (slew, capacitance, fanout, every corner) | no miss | none at sign-off | none at sign-off (19 of 19 items) |
| Antenna | no net over the ratio | none at sign-off | none at sign-off (antenna 1 of 1), the ECO stage's four antenna rounds having repaired what each reroute broke (runs/release-1.0-pass-5.rst). Fourth pass: 1 net (`net76035`, ratio 485.32 against 200) left when its two rounds were used up; third pass: `_008859_` (370.74), left by the fill stage |
| Flow's extraction against sign-off | within about 0.1 ns | flow -0.131 ns against sign-off +0.002 ns; with sign-off's standard-cell Liberty files the flow reads +0.002 ns and hold +0.0682 ns, sign-off's figures (runs/correlation.rst) | flow -0.679 ns against sign-off -0.505 ns (fifth pass), -0.703 against -0.528 ns (fourth pass), -0.884 against -0.675 ns on the filled database; with sign-off's standard-cell Liberty files in place of the kit's, the flow reads -0.505 ns, TNS -6.694 ns and hold +0.0083 ns on the fifth pass's database, sign-off's figures exactly (runs/correlation.rst) |
| Clock tree | insertion 3.0 ns at slow, 300 ps inside a branch, 150 ps clock slew at typical, port registers within 0.5 ns | sign-off's clocks check passes (register clock slew and port skew); clock report: insertion 2.96 to 4.11 ns at slow, spread 786 / 939 / 839 ps in lanes 0 / 1 / 2 and 1,038 ps at the top level, port registers within 257 ps, 7 tree pins over 150 ps at typical (183 ps at worst) | sign-off's clocks check passes (16 of 16; the record-memory capture flops that read 155.71 ps in the third pass and 199.45 ps in the trial are within 150 ps, their repeater on their side of the memory); clock report (fourth pass): insertion 4.08 ns at slow, spreads 883 / 683 / 580 / 921 ps, port registers within 314 ps, register and memory clock pins within 147 ps at typical, 4 tree pins over 150 ps at typical (the inputs of three ECO clock buffers, up to 202 ps, and one leaf buffer at 155 ps); 18 fails over both modes. Fifth pass: spreads 887 / 694 / 580 / 919 ps, port registers within 312 ps, 4 tree pins up to 207 ps, 19 fails |
| IR drop | within 3% on each rail | passes | passes |
| Power | reported | 118.0 mW at sign-off | 122.9 mW at sign-off (122.91 in the fifth pass) |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed; open goals (runs/release-base-signoff-pass-5.txt) | SIGNOFF OPEN: 28 passed; open slack, goals (runs/release-wpp-signoff-pass-5-alone.txt); SIGNOFF FAIL in the fourth pass (antenna) |
| Own checks, final database | pass | floorplan and scan chains, scan shift, four-state reset, TopMetal2 and wire connectivity pass; the clock report fails (row above) | the same: all pass but the clock report |
| Pin sets of the two revisions (`make compare-pins`) | identical | equal (169 pins) | equal |
| Context-table loop, worst setup slack by lane 0 / 1 / 2 (flow) | reported after the tree and at the end | +1.112 / +1.673 / +1.656 ns after the tree, +1.720 / +1.762 / +1.314 ns on the final database | +1.872 / +2.276 / +2.612 ns after the tree, +1.855 / +2.086 / +2.003 ns on the final database (flow, fifth pass); sign-off's reports list no path through a context table |

## Status

Closed: the specification, interface note, floorplan note, clock tree note, integration notes and review table (three rounds); the reference model and its cases for both revisions; the RTL of every unit at full size for both revisions; the testbench, which passes on both; the quarter-notch outline, whose check fails on any other notch; the base's layout at 51.3% of the L with setup, hold, clock slew and port skew, electrical, routing, DRC, LVS, antenna and IR drop passing at sign-off; the correlation of the flow's extraction with sign-off's parasitics; the scripted ECO stage in rounds, with a clock slew session at the typical corner, in every `make`; the final drop's layout from the base's floorplan scripts and settings, with pins equal to the base's; the L-shaped hand-off abstract with its check (runs/handoff.rst), the hand-off target, and the pin-set comparison; the wire-connectivity check that stands in for sign-off's shorts item where Magic merges Via1 cuts 0.22 um apart (runs/lvs-short.rst); the release pass as one `make signoff` of both revisions from one commit (2d0a707, the revision's sign-off run again alone after the out-of-memory stop); the revision's clock slew at sign-off (fourth pass, 849f79b, with the clock slew session's repeaters on their loads' side of a memory); the cause of the revision's worse ECO rounds (detours of the rerouted nets, runs/release-1.0-pass-3.rst); CI (`make ci`, passed on clean clones at 79154f9 in 1,525 s at four threads, at e98f4f0 in 1,148 s and at 0221132 in 1,339 s); the mutant check of both revisions (fifth pass, with the bench's cycle reference: 26 of 30 each); the cause of the difference between the flow's timing and sign-off's (the standard-cell library's revision).

Closed since Release 1.0: the mends of the nine regress faults, of code 4's detail and of the two line-store faults in both revisions, each with a bench section that fails before it (specification, Sign-off and RTL freeze; runs/regress-mends.rst and runs/line-store-mends.rst); the regress run's cycle reference; the hand-off SDC written and checked as sign-off reads each mode (423b06d).

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Neither revision of the current RTL is laid out to sign-off. Its pass reached the stages in the table under Current RTL, and every layout and sign-off figure below is of the RTL before the mends. At about 60% of the L after the tree, the detailed router's first iteration left twice the violations of the project's first full pass, so its convergence is the next thing to judge (runs/line-store-mends.rst).
- The line store's control mutant 109 (the condition of its row start inverted) survives the bench, and was read but not run (runs/line-store-mends.rst).
- The revision's mutant check passes only with its extra benches: its own bench alone catches 80.0% of the whole draw (4b58b57), and the check notes that the own bench alone binds at a release.
- Tile starts cost three to six cycles beside the loop. The workload's figure absorbs them, but a lane decoding narrow all-skip tiles reads up to 3071 (design review, fourth round, row 26). In the wavefront revision a tile start after a row of the slice has saved its contexts takes the bank initialized in the background, like a row start, and waits up to one initialization (about 130 cycles) when the tile before it was shorter: a 1024x512 all-skip picture (CTB 64, minimum CB 8) in 16 tiles of 4x2 CTBs with wavefront rows took 2,625 decode cycles for 256 regular and 159 terminate bins, 1,954 beside the loop, against 60 beside the loop in the same tiles without the rows (bench of 331885c, one lane).
- Utilization: the mends grew the base's netlist by 17.3% and the revision's by 9.8% in the fixed outline, so both placed databases stand over their targets (54.8% and 56.3% of the L against 46.3% and 50.0%). The floorplan check reports these items as open up to the figures of the pass of 3818fe5, and the final databases would stand at about 59% and 61% against 50% and 54% (floorplan note, Open utilization).
- Throughput 2016 against 2000 in the base and 2014 in the wavefront revision: lane 1 reads PCM samples of which about a third are emulation-prevention bytes, so one FIFO read port cannot give 32 sample bits a cycle (the pending rows give the attempts).
- The clock report's targets: insertion 4.11 ns at slow against 3.0 ns, spreads of 786 to 1,038 ps against 300 ps, and 7 tree pins over 150 ps at typical in the base; 4.08 ns, 580 to 919 ps and 4 tree pins (up to 207 ps) in the revision (fifth pass). Where the spread comes from, and two tree-stage trials: runs/clock-skew-trials.rst.
- The wavefront revision's setup, -0.505 ns at sign-off in the fifth pass (pending; -0.528 ns in the fourth). An ECO stage that timed the standard cells with sign-off's Liberty files, so that its repairs aimed at sign-off's own endpoints, ended its rounds at -0.549 ns (with a 0.35 ps hold miss) and -0.563 ns from the same filled database, and the flow is unchanged (runs/eco-signoff-liberty.rst). In the release passes, its ECO stage's second pass without the repairs on detoured nets (`ECO_DETOURS=1`) lets the first round keep its gain (-0.884 to -0.703 ns at the flow's extraction); in the fifth pass the second round, from a database with more antenna repairs, gained again (-0.679 ns) and was kept, and the third came back worse and was undone. What is left is the sequencers' step logic (size-1 gates and buffers driving 57 to 109 fF on the worst path) and the clock spread inside a lane (0.34 ns between launch and capture on the worst path; runs/clock-skew-trials.rst), which the ECO stage does not change.
- The flow reads the revision 0.174 ns worse than sign-off (-0.679 against -0.505 ns in the fifth pass), more than the 0.1 ns that the correlation aims at, and the base 0.133 ns worse. On both the whole difference is the standard-cell library's revision: with the Liberty files that sign-off reads the flow gives sign-off's figures exactly (runs/correlation.rst). The stages still read the kit's files.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design, bench, coverage and mutant checks of `signoff` on the base revision, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check, which reports the placed utilization over its target as open up to the bounds in the floorplan note (Open utilization).
- `make signoff` builds both revisions to GDS and views, the base under `build/leveret` at `THREADS` (default 8) and the wavefront revision under `build/leveret-wpp` at `WPP_THREADS` (default 6), side by side, and runs the base's own checks (floorplan and scan chains, scan shift, four-state reset, clock report, TopMetal2, wire connectivity) once the base's layout is done. Once both layouts are done it runs `signoff` on the revision (`leveret-wpp`, at `WPP_SIGNOFF_JOBS`, default 4) with nothing beside it, then on the base (`leveret-base`, every check in both modes and at every corner, at `BASE_SIGNOFF_JOBS`, default 4) beside the revision's own checks, the comparison of the two revisions' pins and the revision's hand-off views, and last the base's hand-off views; each revision's views go under `build/handoff/base` and `build/handoff/wpp`. A sign-off run needs up to about 42 GB with its DRC jobs (the revision's at -j 4 in the fifth pass) and a layout stage up to 13 GB: the base's sign-off at -j 6 beside the revision's ECO stage was stopped by the out-of-memory killer in the fifth pass. Any failure fails it.
- `make place`, `make repair` and the later stages build the base stage by stage; `make wpp-final` builds the wavefront revision's layout alone (its RTL is the base RTL with `eco/wpp/*.patch` applied, under `build/wpp/src`). `make handoff` collects the views of both finished builds again, and compares each hand-off SDC with sign-off's reading of its mode.
- The ECO stage runs in every build. A session at the typical corner first finds clock nets that slew over 125 ps and buffers or sizes them. The stage then repairs setup, hold and electrical misses on the extracted routed database in rounds (`ECO_ROUNDS`, default 3), with a delay cell on the clock pin of a register that still captures late where the paths it launches have room, repairs the antennas that each round's reroute breaks in up to four rounds (`ANTENNA_ROUNDS`), and undoes a round that ends worse than its input. Each round lists its rerouted nets against their pins' half perimeter (`reports/10_eco_detours_N.txt`); `ECO_DETOURS=1` runs a round with detours again without the repairs that caused them, and `ECO_CLOCK_FAR=1` puts the clock slew session's repeaters on their loads' side of a memory; the wavefront revision's build takes both, the base's neither, so that the base's stage runs the code paths that made its signed-off database (runs/eco-detours.rst). `make signoff-tool` and `make own-checks` run one revision's sign-off or own checks alone on a finished build.
- `make congestion` routes the repaired placement globally and prints its overflow by layer, and `make paths` lists the worst setup paths by unit. `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- Own checks, each also run alone: `make check-floorplan` (placed database by default, `CHECK_STAGE=final CHECK_DB=build/leveret/10_eco.odb` for the final one), `make scan-sim`, `make xcheck`, `make clock-report`, `make top-metal2`, `make connectivity`, and `make compare-pins BASE_DEF=... REVISION_DEF=...`. `make wpp-ci` runs the lock, design, bench and coverage checks on the wavefront revision's RTL.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
