# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

It comes in two revisions with the same outline, pins and memories. The base (`leveret-base`) is the frozen design. The wavefront revision (`leveret-wpp`) is the final RTL drop, which adds wavefront parallel processing with its substream length check (the base RTL with `eco/wpp/*.patch` applied).

![Routed base revision](runs/release-base.png)

The cells of the base's final database in the second release pass (runs/release-1.0-pass-2.rst): lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit (logic named by synthesis after flattening, repair buffers and fillers) in grey. The notch is the die's north-east quarter, and the init-value table stands under its corner. The third pass (runs/release-1.0-pass-3.rst, 2d0a707) rebuilt the same database byte for byte.

![Routed wavefront revision](runs/release-wpp.png)

The wavefront revision's final database in the third pass (its filled database, the ECO round undone), in the same colours, drawn by `flow/picture.py` from its DEF: the same outline, memories and pins, at 55.5% of the L.

The specification is `doc/specification.rst`, the ports and packets are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, the floorplan derivation in `doc/floorplan.rst`, the clock tree in `doc/clock_tree.rst`, and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Release 1.0

Release 1.0 is not complete: neither revision is signed off. Its figures come from the third pass (runs/release-1.0-pass-3.rst): one `make signoff SIGNOFF_ARGS=--record` in a clean clone of **2d0a707**, RTL 99d149e (the revision with `eco/wpp/0001-wavefront.patch`), the router unbounded, with the stages up to the fill stage copied from the earlier passes (runs/release-1.0.rst, runs/release-1.0-pass-2.rst; every file that they hash is the same at 2d0a707).

- **Base (`leveret-base`): not signed off, SIGNOFF OPEN.** 27 checks pass, among them lock, slack (setup +0.002 ns, hold +0.068 ns), clocks, electrical, routing, DRC, LVS, antenna and IR drop. Open on the pending list: goals (throughput 2016) and mutants (25 of 30). Its final database is byte for byte the one of the second pass.
- **Wavefront revision (`leveret-wpp`): not signed off, SIGNOFF FAIL.** 25 checks pass; antenna, slack and clocks fail, and goals (2014) and mutants (25 of 30) are open on their pending rows. Its ECO stage's first round came back worse for the third time (-1.089 ns against -0.884 ns at the flow's extraction) and was undone: incremental global routing sends nets that the repairs touch on detours (a 62 um net on the worst path got 1,087 um of guides). Its final database is therefore the filled one. Sign-off: setup -0.675 ns at the slow corner (on the pending list after this pass) and one antenna net over the ratio fail. Lock, design, size, bench (16 of 16), structure, placement, grid, equiv, crossings, frozen (outline and pins against the base, 3 of 3), coverage, gatesim, parasitics, electrical (19 of 19), power, corners and LVS (13 of 13) pass. Its first sign-off run was stopped by the out-of-memory killer with the own checks beside it; the run started again alone from the same clone (`make signoff-tool`, -j 4) fails the same two checks and clocks (2 register clock pins at 155.71 ps at typical, against 150), and passes routing, DRC, LVS, IR drop, RTL, gatesim and macros; hold +0.026 ns, power 122.5 mW. The setup row went on the pending list after this run, so it judged slack as failed.
- Both revisions' own checks pass but the clock report, and `compare-pins` finds their pins equal (169 pins). Both revisions' hand-off views were built from the pass's clone, the revision's after its sign-off run (`make handoff-variant`, abstract check passed).
- After 2d0a707: `make signoff` runs the own checks after the revision's sign-off and that sign-off at -j 4 (de2e5c1 and later), and the ECO stage has (55b078f and later) an optional second pass of a round without the repairs on detoured nets (`ECO_DETOURS=1`), which the wavefront revision's build takes from ab1aa61 on, with the clock slew session's repeaters on their loads' side of a memory (`ECO_CLOCK_FAR=1`) from 9318f4b on; the base's build runs the same repairs as at 2d0a707, but the stage's stamp changed, so `make` runs it again.
- Trial after the pass (not a release run; runs/eco-detours.rst, runs/trial-wpp-detours-signoff.txt, picture runs/trial-wpp-detours.png): ECO stage code of 55b078f (unchanged at ab1aa61), rounds run by hand in scratch folders, sign-off in a clone of 10b657e; the revision's ECO rounds with `ECO_DETOURS=1` on the pass's filled database ended at -0.801 ns at the flow's extraction (from -0.884 ns; hold +0.002 ns), and sign-off of that database gave SIGNOFF FAIL leveret-wpp, 27 passed; failed clocks (2 register clock pins at 199.45 ps at typical, lane 0's record-memory capture flops, at the end of a repeater's wire across the record memory); open slack (-0.626 ns, 59 endpoints), goals and mutants; antenna, DRC, LVS, routing and IR drop pass; hold +0.008 ns, 123.0 mW. The release pass that builds this from a clean clone has not been run.

## Targets and results

Figures come from the third pass (runs/release-1.0-pass-3.rst, `make signoff` at 2d0a707, the revision's sign-off run again alone in the same clone) unless a row names another run; sign-off's excerpts are runs/release-base-signoff.txt and runs/release-wpp-signoff-rerun.txt (the first, stopped run: runs/release-wpp-signoff.txt). The base's figures equal the second pass's, from the same database.

| Target | Goal | Base (`leveret-base`) | Wavefront revision (`leveret-wpp`) |
|---|---|---|---|
| Testbench against the reference model | all pass | 15 of 15 items pass | 16 of 16 |
| Throughput, worst lane of the sustained workload, PCM reads charged at one FIFO word a cycle | at most 2000 | 2016 (lane 1; lanes 0 and 2 at 2000); 2048 with PCM reads charged in full | 2014 (lane 1; lane 0 at 2001, lane 2 at 2000); 2040 in full; the all-skip row-start case 2401 |
| Coverage | 90% of lines and branches | passed | passed (lines 97.4%, branches 94.7%, measured at 298372d's RTL) |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 and the control draw; four survivors proven equivalent (testbench note), one uncaught | 25 of 30 and the control draw (18 of 20), the same survivors (at sign-off) |
| Planned size | about 145,000 cells (size check at 1.5 times the locked 290,000) | 142,785 logic cells at sign-off | 157,656 logic cells at sign-off (+10.4%) |
| Die area | at most 7,800,000 um2 | 7,723,944 um2 (2776.32 x 2782.08 um, notch the north-east quarter) | the same outline; `compare-pins` finds the 169 pins equal |
| Utilization over the L, final database | 50 +/- 2% (base), 54 +/- 2% (revision) | 51.3% (2,332,801 um2 of 4,550,054); band 52.3%, arm 49.3% | 55.5% (the filled database); band 56.3%, arm 53.9% |
| Utilization over the L, placed | target over the growth of 1.080, +/- 2% | 46.8% (first pass) | 51.1% (first pass) |
| Global-route overflow after the tree | none | none, and no guide in the notch or across a memory (first pass) | none, and no guide in the notch (first pass) |
| Detailed route, DRC, LVS | no violation, router unbounded; 0 markers of the kit's deck; LVS match | router clean; DRC passes (0 markers); LVS 13 of 13 items pass | router clean (routing 6 of 6 items); DRC passes (3 of 3); LVS 13 of 13 items pass |
| Setup, slow corner | positive | sign-off passes (39 of 39 items, +0.002 ns); the flow read -0.131 ns after its ECO stage | fails at sign-off: -0.675 ns (162 of 27,284 endpoints), on the pending list; the flow reads -0.884 ns; the ECO round that reached -1.089 ns was undone (detours of rerouted nets). Trial rounds with `ECO_DETOURS=1`: -0.626 ns at a trial sign-off (59 endpoints), the flow -0.801 ns (runs/eco-detours.rst) |
| Hold, every corner | positive | sign-off passes (+0.068 ns) | sign-off passes (+0.026 ns); the flow reads -0.011 ns |
| Electrical (slew, capacitance, fanout, every corner) | no miss | none at sign-off | none at sign-off (19 of 19 items) |
| Antenna | no net over the ratio | none at sign-off | fails at sign-off: 1 net (`_008859_` on Metal3, ratio 370.74 against 200), left by the fill stage; the ECO round that would repair it was undone. Passes at the trial sign-off of the `ECO_DETOURS=1` rounds |
| Flow's extraction against sign-off | within about 0.1 ns | flow -0.131 ns against sign-off +0.002 ns, the difference being the slow library's revision | flow -0.884 ns against sign-off -0.675 ns |
| Clock tree | insertion 3.0 ns at slow, 300 ps inside a branch, 150 ps clock slew at typical, port registers within 0.5 ns | sign-off's clocks check passes (register clock slew and port skew); clock report: insertion 2.96 to 4.11 ns at slow, spread 786 / 939 / 839 ps in lanes 0 / 1 / 2 and 1,038 ps at the top level, port registers within 257 ps, 7 tree pins over 150 ps at typical (183 ps at worst) | clock report: insertion 4.09 ns, spreads 845 / 560 / 523 / 925 ps, tree pins up to 198 ps at typical; sign-off's clocks check fails: 2 register clock pins at 155.71 ps at typical (lane 0's record-memory capture flops), without the clock slew repair of the undone ECO round; at the trial sign-off of the `ECO_DETOURS=1` rounds the same 2 pins read 199.45 ps (runs/eco-detours.rst) |
| IR drop | within 3% on each rail | passes | passes |
| Power | reported | 118.0 mW at sign-off | 122.5 mW at sign-off |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed; open mutants, goals (runs/release-base-signoff.txt) | SIGNOFF FAIL: 25 passed; failed antenna, slack, clocks; open mutants, goals (the second run; the first was stopped by the out-of-memory killer) (runs/release-wpp-signoff-rerun.txt) |
| Own checks, final database | pass | floorplan and scan chains, scan shift, four-state reset, TopMetal2 and wire connectivity pass; the clock report fails (row above) | the same: all pass but the clock report |
| Pin sets of the two revisions (`make compare-pins`) | identical | equal (169 pins) | equal |
| Context-table loop, worst setup slack by lane 0 / 1 / 2 (flow) | reported after the tree and at the end | +1.112 / +1.673 / +1.656 ns after the tree, +1.720 / +1.762 / +1.314 ns on the final database | +1.872 / +2.276 / +2.612 ns after the tree, +1.939 / +2.083 / +2.002 ns on the final (filled) database; sign-off's reports list no path through a context table |

## Status

Closed: the specification, interface note, floorplan note, clock tree note, integration notes and review table (three rounds); the reference model and its cases for both revisions; the RTL of every unit at full size for both revisions; the testbench, which passes on both; the quarter-notch outline, whose check fails on any other notch; the base's layout at 51.3% of the L with setup, hold, clock slew and port skew, electrical, routing, DRC, LVS, antenna and IR drop passing at sign-off; the correlation of the flow's extraction with sign-off's parasitics; the scripted ECO stage in rounds, with a clock slew session at the typical corner, in every `make`; the final drop's layout from the base's floorplan scripts and settings, with pins equal to the base's; the L-shaped hand-off abstract with its check (runs/handoff.rst), the hand-off target, and the pin-set comparison; the wire-connectivity check that stands in for sign-off's shorts item where Magic merges Via1 cuts 0.22 um apart (runs/lvs-short.rst); the release pass as one `make signoff` of both revisions from one commit (2d0a707, the revision's sign-off run again alone after the out-of-memory stop); the cause of the revision's worse ECO rounds (detours of the rerouted nets, runs/release-1.0-pass-3.rst); CI (`make ci`, passed on clean clones at 79154f9 in 1,525 s at four threads and at e98f4f0 in 1,148 s).

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Throughput 2016 against 2000 in the base and 2014 in the wavefront revision: lane 1 reads PCM samples of which about a third are emulation-prevention bytes, so one FIFO read port cannot give 32 sample bits a cycle (the pending rows give the attempts).
- One mutant survives in each revision that only an exact per-segment cycle reference would catch.
- The clock report's targets: insertion 4.11 ns at slow against 3.0 ns, spreads of 786 to 1,038 ps against 300 ps, and 7 tree pins over 150 ps at typical in the base.
- The wavefront revision's setup, -0.675 ns at sign-off (pending): its ECO rounds come back worse because incremental global routing sends the nets that the repairs touch on detours, and they are undone. A second pass of a round without the repairs on detoured nets (`ECO_DETOURS=1`, now in the revision's build) cut the detours from 209 to 18 and brought a trial to -0.626 ns at sign-off; what is left is the sequencers' step logic and the clock spread inside a lane, which the ECO stage does not change.
- The wavefront revision's antenna net (`_008859_`, ratio 370.74 against 200) in the release pass; the trial's kept ECO rounds repaired it (antenna passes there); not on the pending list.
- The revision's clock slew at sign-off: 2 pins at 155.71 ps in the release pass and 199.45 ps after the trial's kept rounds, since the clock slew session put the pins' new buffer beside the driver, across the record memory from them (runs/eco-detours.rst); not on the pending list. The revision's build now puts such repeaters on their loads' side (`ECO_CLOCK_FAR=1`): in a trial first round with the code of 9318f4b (runs/eco-detours.rst) the two pins read 30 ps at typical in the flow's timing and no clock pin was over 150 ps; not yet signed off.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design, bench, coverage and mutant checks of `signoff` on the base revision, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.
- `make signoff` builds both revisions to GDS and views, the base under `build/leveret` at `THREADS` (default 8) and the wavefront revision under `build/leveret-wpp` at `WPP_THREADS` (default 6), side by side. It runs `signoff` on the base (`leveret-base`, every check in both modes and at every corner) as soon as the base's layout is done, while the revision's layout goes on, and then on the revision (`leveret-wpp`, at `WPP_SIGNOFF_JOBS`, default 4), followed by the project's own checks on both (floorplan and scan chains, scan shift, four-state reset, clock report, TopMetal2, wire connectivity). A sign-off run needs about 33 GB and a layout stage up to 13 GB, so no two sign-off runs overlap, and nothing runs beside the revision's sign-off, whose main process reached 28 GB. It then compares the two revisions' pins and collects each revision's hand-off views under `build/handoff/base` and `build/handoff/wpp`. Any failure fails it.
- `make place`, `make repair` and the later stages build the base stage by stage; `make wpp-final` builds the wavefront revision's layout alone (its RTL is the base RTL with `eco/wpp/*.patch` applied, under `build/wpp/src`). `make handoff` collects the views of both finished builds again.
- The ECO stage runs in every build. A session at the typical corner first finds clock nets that slew over 125 ps and buffers or sizes them. The stage then repairs setup, hold and electrical misses on the extracted routed database in rounds (`ECO_ROUNDS`, default 3), with a delay cell on the clock pin of a register that still captures late where the paths it launches have room, and undoes a round that ends worse than its input. Each round lists its rerouted nets against their pins' half perimeter (`reports/10_eco_detours_N.txt`); `ECO_DETOURS=1` runs a round with detours again without the repairs that caused them, and `ECO_CLOCK_FAR=1` puts the clock slew session's repeaters on their loads' side of a memory; the wavefront revision's build takes both, the base's neither, so that the base's stage runs the code paths that made its signed-off database (runs/eco-detours.rst). `make signoff-tool` and `make own-checks` run one revision's sign-off or own checks alone on a finished build.
- `make congestion` routes the repaired placement globally and prints its overflow by layer, and `make paths` lists the worst setup paths by unit. `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- Own checks, each also run alone: `make check-floorplan` (placed database by default, `CHECK_STAGE=final CHECK_DB=build/leveret/10_eco.odb` for the final one), `make scan-sim`, `make xcheck`, `make clock-report`, `make top-metal2`, `make connectivity`, and `make compare-pins BASE_DEF=... REVISION_DEF=...`. `make wpp-ci` runs the lock, design, bench and coverage checks on the wavefront revision's RTL.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
