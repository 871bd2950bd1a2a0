# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

It comes in two revisions with the same outline, pins and memories. The base (`leveret-base`) is the frozen design. The wavefront revision (`leveret-wpp`) is the final RTL drop, which adds wavefront parallel processing with its substream length check (the base RTL with `eco/wpp/*.patch` applied).

![Routed base revision](runs/release-base.png)

The cells of the base's final database in the second release pass (runs/release-1.0-pass-2.rst): lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit (logic named by synthesis after flattening, repair buffers and fillers) in grey. The notch is the die's north-east quarter, and the init-value table stands under its corner.

The specification is `doc/specification.rst`, the ports and packets are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, the floorplan derivation in `doc/floorplan.rst`, the clock tree in `doc/clock_tree.rst`, and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Release 1.0

Release 1.0 is not complete: the base is signed off up to two pending targets, and the wavefront revision has no ECO-repaired database or sign-off run. Its figures come from two passes, both with the router unbounded and RTL 99d149e (the revision with `eco/wpp/0001-wavefront.patch`).

- The first pass (runs/release-1.0.rst) built both revisions from clean clones up to the fill stage, with the flow of 2d2b64a to e18be4c, and signed off the base at f20bb6a.
- The second pass (runs/release-1.0-pass-2.rst) ran the ECO stage of 298372d, with its clock slew session, on both filled databases, in a clean clone of 298372d into which the first pass's stages were copied (every file that they hash is the same at 298372d). It then ran the targets of `make signoff` in order: the base's sign-off (`--record`), both revisions' own checks, `compare-pins` and the base's hand-off views.

- **Base (`leveret-base`): not signed off, SIGNOFF OPEN.** 26 checks pass, among them slack (setup +0.002 ns, hold +0.068 ns), clocks, electrical, routing, DRC, LVS, antenna and IR drop. Open on the pending list: goals (throughput 2016) and mutants (25 of 30).
- **Wavefront revision (`leveret-wpp`): not signed off.** Its ECO stage's first round came back worse than the filled database (-1.089 ns against -0.884 ns) and was undone, so its final database is the filled one, with setup -0.884 ns and hold -0.011 ns at the flow's extraction. Its own checks (floorplan at 55.5%, scan, reset, TopMetal2, connectivity) pass, the clock report fails, and its pins equal the base's. Its sign-off was not run in this pass. Its RTL passes lock, design, bench (16 of 16), coverage and all but the mutants check as `leveret-wpp` (25 of 30, the base's survivors).
- After the second pass the ECO stage writes each round's three worst paths and the repair cells that the legalizer moved furthest, and dates an undone round's restored outputs anew. The changes leave its databases as they were, but they change the stage's stamp, so `make` runs the stage again on both revisions.

## Targets and results

The base's figures come from the second pass (runs/release-1.0-pass-2.rst, sign-off of the base at 298372d) unless a row names another run. The wavefront revision's layout figures are the flow's own from the same pass; its RTL figures are from `signoff run -D variant=wpp --only lock,design,bench,coverage,mutants` at 298372d's RTL.

| Target | Goal | Base (`leveret-base`) | Wavefront revision (`leveret-wpp`) |
|---|---|---|---|
| Testbench against the reference model | all pass | 15 of 15 items pass | 16 of 16 |
| Throughput, worst lane of the sustained workload, PCM reads charged at one FIFO word a cycle | at most 2000 | 2016 (lane 1; lanes 0 and 2 at 2000); 2048 with PCM reads charged in full | 2014 (lane 1; lane 0 at 2001, lane 2 at 2000); 2040 in full; the all-skip row-start case 2401 |
| Coverage | 90% of lines and branches | passed | passed (lines 97.4%, branches 94.7%) |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 and the control draw; four survivors proven equivalent (testbench note), one uncaught | 25 of 30 and the control draw (18 of 20), the same survivors |
| Planned size | about 145,000 cells (size check at 1.5 times the locked 290,000) | 142,785 logic cells at sign-off | 157,634 (+10.4%, first pass) |
| Die area | at most 7,800,000 um2 | 7,723,944 um2 (2776.32 x 2782.08 um, notch the north-east quarter) | the same outline; `compare-pins` finds the 169 pins equal |
| Utilization over the L, final database | 50 +/- 2% (base), 54 +/- 2% (revision) | 51.3% (2,332,801 um2 of 4,550,054); band 52.3%, arm 49.3% | 55.5% (the filled database); band 56.3%, arm 53.9% |
| Utilization over the L, placed | target over the growth of 1.080, +/- 2% | 46.8% (first pass) | 51.1% (first pass) |
| Global-route overflow after the tree | none | none, and no guide in the notch or across a memory (first pass) | none, and no guide in the notch (first pass) |
| Detailed route, DRC, LVS | no violation, router unbounded; 0 markers of the kit's deck; LVS match | router clean; DRC passes (0 markers); LVS 13 of 13 items pass | router clean after twelve iterations (first pass); not signed off |
| Setup, slow corner | positive | sign-off passes (39 of 39 items, +0.002 ns); the flow read -0.131 ns after its ECO stage | -0.884 ns extracted (flow); the ECO round that reached -1.089 ns was undone |
| Hold, every corner | positive | sign-off passes (+0.068 ns) | -0.011 ns extracted (flow) |
| Electrical (slew, capacitance, fanout, every corner) | no miss | none at sign-off | not signed off |
| Antenna | no net over the ratio | none at sign-off | 1 net after the fill stage (first pass) |
| Flow's extraction against sign-off | within about 0.1 ns | flow -0.131 ns against sign-off +0.002 ns, the difference being the slow library's revision | - |
| Clock tree | insertion 3.0 ns at slow, 300 ps inside a branch, 150 ps clock slew at typical, port registers within 0.5 ns | sign-off's clocks check passes (register clock slew and port skew); clock report: insertion 2.96 to 4.11 ns at slow, spread 786 / 939 / 839 ps in lanes 0 / 1 / 2 and 1,038 ps at the top level, port registers within 257 ps, 7 tree pins over 150 ps at typical (183 ps at worst) | clock report: insertion 4.09 ns, spreads 845 / 560 / 523 / 925 ps, tree pins up to 198 ps at typical |
| IR drop | within 3% on each rail | passes | - |
| Power | reported | 118.0 mW at sign-off | - |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; open mutants, goals (runs/release-base-signoff.txt) | not run |
| Own checks, final database | pass | floorplan and scan chains, scan shift, four-state reset, TopMetal2 and wire connectivity pass; the clock report fails (row above) | the same: all pass but the clock report |
| Pin sets of the two revisions (`make compare-pins`) | identical | equal (169 pins) | equal |

## Status

Closed: the specification, interface note, floorplan note, clock tree note, integration notes and review table (three rounds); the reference model and its cases for both revisions; the RTL of every unit at full size for both revisions; the testbench, which passes on both; the quarter-notch outline, whose check fails on any other notch; the base's layout at 51.3% of the L with setup, hold, clock slew and port skew, electrical, routing, DRC, LVS, antenna and IR drop passing at sign-off; the correlation of the flow's extraction with sign-off's parasitics; the scripted ECO stage in rounds, with a clock slew session at the typical corner, in every `make`; the final drop's layout from the base's floorplan scripts and settings, with pins equal to the base's; the L-shaped hand-off abstract with its check (runs/handoff.rst), the hand-off target, and the pin-set comparison; the wire-connectivity check that stands in for sign-off's shorts item where Magic merges Via1 cuts 0.22 um apart (runs/lvs-short.rst); CI (`make ci`, passed at 79154f9 on a clean clone in 1,525 s at four threads).

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Throughput 2016 against 2000 in the base and 2014 in the wavefront revision: lane 1 reads PCM samples of which about a third are emulation-prevention bytes, so one FIFO read port cannot give 32 sample bits a cycle (the pending rows give the attempts).
- One mutant survives in each revision that only an exact per-segment cycle reference would catch.
- The clock report's targets: insertion 4.11 ns at slow against 3.0 ns, spreads of 786 to 1,038 ps against 300 ps, and 7 tree pins over 150 ps at typical in the base.
- The wavefront revision: an ECO stage that improves it (its first round came back worse twice, once on a rerouted net's detour and once for a cause not yet found), then its sign-off, views and hand-off.
- Release 1.0 as one `make signoff` of both revisions from one commit.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design, bench, coverage and mutant checks of `signoff` on the base revision, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.
- `make signoff` builds both revisions to GDS and views, the base under `build/leveret` at `THREADS` (default 8) and the wavefront revision under `build/leveret-wpp` at `WPP_THREADS` (default 6), side by side. It then runs `signoff` on each in turn (`leveret-base` and `leveret-wpp`, every check in both modes and at every corner; the two runs need up to 29 GB each), with the project's own checks on both beside them (floorplan and scan chains, scan shift, four-state reset, clock report, TopMetal2, wire connectivity), compares the two revisions' pins, and collects each revision's hand-off views under `build/handoff/base` and `build/handoff/wpp`. Any failure fails it.
- `make place`, `make repair` and the later stages build the base stage by stage; `make wpp-final` builds the wavefront revision's layout alone (its RTL is the base RTL with `eco/wpp/*.patch` applied, under `build/wpp/src`). `make handoff` collects the views of both finished builds again.
- The ECO stage runs in every build. A session at the typical corner first finds clock nets that slew over 125 ps and buffers or sizes them. The stage then repairs setup, hold and electrical misses on the extracted routed database in rounds (`ECO_ROUNDS`, default 3), with a delay cell on the clock pin of a register that still captures late where the paths it launches have room, and undoes a round that ends worse than its input. `make signoff-tool` and `make own-checks` run one revision's sign-off or own checks alone on a finished build.
- `make congestion` routes the repaired placement globally and prints its overflow by layer, and `make paths` lists the worst setup paths by unit. `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- Own checks, each also run alone: `make check-floorplan` (placed database by default, `CHECK_STAGE=final CHECK_DB=build/leveret/10_eco.odb` for the final one), `make scan-sim`, `make xcheck`, `make clock-report`, `make top-metal2`, `make connectivity`, and `make compare-pins BASE_DEF=... REVISION_DEF=...`. `make wpp-ci` runs the lock, design, bench and coverage checks on the wavefront revision's RTL.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
