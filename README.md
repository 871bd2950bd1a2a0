# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

It comes in two revisions with the same outline, pins and memories. The base (`leveret-base`) is the frozen design. The wavefront revision (`leveret-wpp`) is the final RTL drop, which adds wavefront parallel processing with its substream length check (the base RTL with `eco/wpp/*.patch` applied).

![Routed base revision](runs/release-base.png)

The cells of the base's final database in the release pass (runs/release-1.0.rst): lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit (logic named by synthesis after flattening, repair buffers and fillers) in grey. The notch is the die's north-east quarter, and the init-value table stands under its corner.

The specification is `doc/specification.rst`, the ports and packets are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, the floorplan derivation in `doc/floorplan.rst`, the clock tree in `doc/clock_tree.rst`, and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Release 1.0

Release 1.0 is the pass of runs/release-1.0.rst: both revisions built from clean clones side by side with the router unbounded, the base through `make signoff` (flow of e18be4c for the ECO stage and of 2d2b64a, whose files are the same, for the stages before it; sign-off configuration of f20bb6a) and the wavefront revision through `make wpp-final` at e18be4c. Its RTL is that of 99d149e, with `eco/wpp/0001-wavefront.patch` for the wavefront revision.

- **Base (`leveret-base`): not signed off.** Its sign-off gives SIGNOFF OPEN: 26 checks pass (routing, DRC, LVS, antenna, slack, electrical, IR drop, equivalence, gate simulation and bench among them), and three are open on the pending list: clocks (one clock pin at 178.51 ps of slew at typical), goals (throughput 2016) and mutants (25 of 30).
- **Wavefront revision (`leveret-wpp`): not signed off.** Its layout reached the ECO stage (routed clean, no overflow), where the first round came back worse (-2.390 ns from -0.884 ns), one net rerouted on a long detour. The stage's second round was stopped to keep memory for the base's sign-off, so the revision has no final database, views or sign-off run in this release. Its RTL passes lock, design, bench (16 of 16) and coverage as `leveret-wpp` (`make wpp-ci`).
- Since the pass, the ECO stage undoes a first round that ends worse than the filled database (303de1f); that commit changes the ECO stage's stamp, so `make` runs the stage again on the base.

## Targets and results

The base's figures come from the release pass (runs/release-1.0.rst), sign-off run of the base at f20bb6a, unless a row names another run. The wavefront revision's layout figures are the flow's own, from the same pass; its RTL figures are from `make wpp-ci` at 827e79f.

| Target | Goal | Base (`leveret-base`) | Wavefront revision (`leveret-wpp`) |
|---|---|---|---|
| Testbench against the reference model | all pass | 15 of 15 items pass | 16 of 16 (`make wpp-ci`, 827e79f) |
| Throughput, worst lane of the sustained workload, PCM reads charged at one FIFO word a cycle | at most 2000 | 2016 (lane 1; lanes 0 and 2 at 2000); 2048 with PCM reads charged in full | 2014 (lane 1; 2040 in full); the all-skip row-start case 2401 |
| Coverage | 90% of lines and branches | passed | passed (827e79f) |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 and the control draw; four survivors proven equivalent (testbench note), one uncaught | not run |
| Planned size | about 145,000 cells (size check at 1.5 times the locked 290,000) | 142,763 logic cells | 157,634 (+10.4%) |
| Die area | at most 7,800,000 um2 | 7,723,944 um2 (2776.32 x 2782.08 um, notch the north-east quarter) | the same outline and pins (identical floorplan reports) |
| Utilization over the L, final database | 50 +/- 2% (base), 54 +/- 2% (revision) | 51.2% (2,331,401 um2 of 4,550,054); band 52.3%, arm 49.2% | no final database; 55.4% after the route stage's repairs |
| Utilization over the L, placed | target over the growth of 1.080, +/- 2% | 46.8% | 51.1% |
| Global-route overflow after the tree | none | none, and no guide in the notch or across a memory | none, and no guide in the notch |
| Detailed route, DRC, LVS | no violation, router unbounded; 0 markers of the kit's deck; LVS match | router clean after six iterations; DRC passes (0 markers); LVS 13 of 13 items pass | router clean after twelve iterations; not signed off |
| Setup, slow corner | positive | sign-off passes (39 of 39 items, +0.013 ns); the flow read -0.121 ns after its ECO stage | -0.884 ns extracted after the fill stage (flow); ECO stage not finished |
| Hold, every corner | positive | sign-off passes (+0.068 ns) | -0.011 ns extracted after the fill stage (flow) |
| Electrical (slew, capacitance, fanout, every corner) | no miss | none at sign-off | - |
| Antenna | no net over the ratio | none at sign-off | 1 net after the fill stage |
| Flow's extraction against sign-off | within about 0.1 ns | flow -0.121 ns against sign-off +0.013 ns, the difference being the slow library's revision | - |
| Clock tree | insertion 3.0 ns at slow, 300 ps inside a branch, 150 ps clock slew at typical, port registers within 0.5 ns | sign-off: 178.51 ps of clock slew at typical on 1 of 12,484 register clock pins (lane 0's record read register `rdata[22]`), port skew passes; clock report: insertion 2.95 to 4.11 ns at slow (mean 3.32), spread 726 / 846 / 460 ps in lanes 0 / 1 / 2 and 1,035 ps at the top level, port registers within 258 ps, 16 clock-network pins over 150 ps at typical | - |
| IR drop | within 3% on each rail | passes | - |
| Power | reported | 117.6 mW at sign-off | - |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; open mutants, clocks, goals (runs/release-base-signoff.txt) | not run |
| Own checks, final database | pass | floorplan and scan chains, scan shift, four-state reset, TopMetal2 and wire connectivity pass; the clock report fails (row above) | - |
| Pin sets of the two revisions (`make compare-pins`) | identical | - | not run (no final database of the revision) |

## Status

Closed: the specification, interface note, floorplan note, clock tree note, integration notes and review table (three rounds); the reference model and its cases for both revisions; the RTL of every unit at full size for both revisions; the testbench, which passes on both; the quarter-notch outline, whose check fails on any other notch; the base's layout at 51.2% of the L with routing, DRC, LVS, setup, hold, electrical, antenna and IR drop passing at sign-off; the correlation of the flow's extraction with sign-off's parasitics; the scripted ECO stage in rounds in every `make`; the final drop's layout from the base's floorplan scripts and settings; the L-shaped hand-off abstract with its check (runs/handoff.rst), the hand-off target, and the pin-set comparison; the wire-connectivity check that stands in for sign-off's shorts item where Magic merges Via1 cuts 0.22 um apart (runs/lvs-short.rst; it did not arise in the release pass); CI (`make ci`).

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Clock tree: one register clock pin at 178.51 ps of slew at typical at sign-off (lane 0's record read registers, by the record memory's pins), and the clock report's insertion (4.11 ns at slow) and spreads (460 to 1,035 ps) over the clock note's targets.
- Throughput 2016 against 2000 in the base and 2014 in the wavefront revision: lane 1 reads PCM samples of which about a third are emulation-prevention bytes, so one FIFO read port cannot give 32 sample bits a cycle (the pending row gives the attempts).
- One mutant survives that only an exact per-segment cycle reference would catch.
- The wavefront revision: its ECO stage, final database, views, sign-off run, frozen outline and pins, and the pin-set comparison. Its first ECO round rerouted a 30 um net on a detour of about 144 fF, which the stage now undoes but does not prevent.
- Release 1.0 as one `make signoff` of both revisions from one commit: the base was signed off at f20bb6a, and the revision stopped at its ECO stage.
- CI has not been run on the commits of this pass, beyond the lock and design checks under the new sign-off name; `make ci` itself is unchanged.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design, bench, coverage and mutant checks of `signoff` on the base revision, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.
- `make signoff` builds both revisions to GDS and views, the base under `build/leveret` at `THREADS` (default 8) and the wavefront revision under `build/leveret-wpp` at `WPP_THREADS` (default 6), side by side. It then runs `signoff` on each (`leveret-base` and `leveret-wpp`, every check in both modes and at every corner) and the project's own checks on each (floorplan and scan chains, scan shift, four-state reset, clock report, TopMetal2, wire connectivity), compares the two revisions' pins, and collects each revision's hand-off views under `build/handoff/base` and `build/handoff/wpp`. Any failure fails it.
- `make place`, `make repair` and the later stages build the base stage by stage; `make wpp-final` builds the wavefront revision's layout alone (its RTL is the base RTL with `eco/wpp/*.patch` applied, under `build/wpp/src`). `make handoff` collects the views of both finished builds again.
- The ECO stage runs in every build. It repairs setup, hold and electrical misses on the extracted routed database in rounds (`ECO_ROUNDS`, default 3), with a delay cell on the clock pin of a register that still captures late where the paths it launches have room.
- `make congestion` routes the repaired placement globally and prints its overflow by layer, and `make paths` lists the worst setup paths by unit. `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- Own checks, each also run alone: `make check-floorplan` (placed database by default, `CHECK_STAGE=final CHECK_DB=build/leveret/10_eco.odb` for the final one), `make scan-sim`, `make xcheck`, `make clock-report`, `make top-metal2`, `make connectivity`, and `make compare-pins BASE_DEF=... REVISION_DEF=...`. `make wpp-ci` runs the lock, design, bench and coverage checks on the wavefront revision's RTL.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
