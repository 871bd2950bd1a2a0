# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

![Routed design at three lanes](runs/route-quarter.png)

The cells of the final database of the quarter-notch pass from a clean checkout (runs/route-quarter.rst, RTL 99d149e, flow 759e741): lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit (logic named by synthesis after flattening, repair buffers and fillers) in grey. The notch is the die's north-east quarter, and the init-value table stands under its corner.

The specification is `doc/specification.rst`, the ports and packets are in `doc/interface.rst`, the floorplan derivation in `doc/floorplan.rst`, the clock tree in `doc/clock_tree.rst`, and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

The design is **not signed off**. Each figure names the run and the commit behind it. The RTL is frozen at commit e0e90fd (specification, Sign-off and RTL freeze), with two changes after it in commit 99d149e, each from a placed report and proven equal in function to the code it replaces. The wavefront revision is built at RTL level only.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Testbench against the reference model | all pass | 15 of 15 items pass | `signoff --only bench`, CI of 2ec67dd |
| Throughput, worst lane of the sustained workload, PCM reads charged at one FIFO word a cycle | at most 2000 | 2016 (lane 1; lanes 0 and 2 at 2000); 2048 with PCM reads charged in full | same run |
| Coverage | 90% of lines and branches | passed (lines 97.38%, branches 94.6%) | same run |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 and 18 of 20; four survivors proven equivalent (testbench note), one uncaught | same run |
| Planned size | about 145,000 cells (size check at 1.5 times the locked 290,000) | 142,763 logic cells | synthesis, 99d149e |
| Die area | at most 7,800,000 um2 | 7,723,944 um2 (2776.32 x 2782.08 um, notch the north-east quarter) | runs/route-quarter.rst |
| Utilization over the L, final database | 50 +/- 2% | 54.0% (2,457,838 um2 of 4,550,054) | runs/route-quarter.rst, flow 759e741 |
| Utilization over the L, placed | 50 / 1.080 +/- 2% | 48.7% in the release pass; 46.8% with the placement settings of 601bbd9 (trial) | runs/route-quarter.rst; runs/place-quarter.rst |
| Global-route overflow after the tree | none | none, and no guide in the notch or across a memory | runs/route-quarter.rst |
| Detailed route, DRC, LVS | no violation, router unbounded; 0 markers of the kit's deck; LVS match | router clean after eight iterations; DRC 0 markers; LVS 1 short (two signal nets in lane 0's arm) | same run |
| Setup, slow corner | positive | sign-off -0.410 ns on 1 of 25,587 endpoints (lane 1, sequencer `cur` to decoder `forward_q`); the flow read -0.614 ns after its ECO stage | runs/route-quarter.rst, flow 759e741 |
| Hold, every corner | positive | sign-off +0.057 ns (worst over the corners) | same run |
| Electrical (slew, capacitance, fanout, every corner) | no miss | none at sign-off | same run |
| Antenna | no net over the ratio | 18 nets at sign-off, all from the ECO stage's reroute (none after the fill stage); the stage repairs them since a2b36e9 | same run |
| Flow's extraction against sign-off | within about 0.1 ns | -0.614 ns after the ECO stage against -0.410 ns at sign-off on this pass (0.204 ns pessimistic); -2.650 against -2.473 ns on the first pass's database, the difference being the slow library's revision | runs/route-quarter.rst; runs/correlation.rst |
| Clock tree | insertion 3.0 ns at slow, 300 ps inside a branch, 150 ps clock slew at typical, port registers within 0.5 ns | clock report on the routed pass: insertion 2.97 to 4.24 ns at slow (mean 3.40), spread 819 / 510 / 510 ps in lanes 0 / 1 / 2 and 1,265 ps at the top level, port registers within 402 ps, clock slew at typical 174 ps at register pins and 386 ps inside the tree (the intake's configuration gate); sign-off: 171 ps on 2 of 12,484 clock pins at typical, port skew passes | runs/route-quarter.rst |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks passed (IR drop, power 136.1 mW, gate simulation, equivalence, crossings, bench among them); routing, drc and electrical passed but failed on pending rows that no longer applied (removed since); open mutants, antenna, lvs, slack, clocks and goals | runs/route-quarter-signoff.txt |
| Floorplan and scan check, final database | pass | fails utilization (54.0%, band 54.2%); notch, memories, pins, notch and halo keep-outs and the eight chains pass (chains traced through buffers since 20cb14b, run by hand on that database) | runs/route-quarter.rst |
| Scan shift, four-state reset, TopMetal2 (own checks) | pass | passed on the final database | runs/route-quarter.rst |
| Wavefront revision at RTL (`make wpp-ci`) | bench, coverage pass; figure at most 2000 | lock, design, bench 16 of 16 and coverage pass; figure 2014 (lane 1; 2040 with PCM in full), the all-skip row-start case 2401 | scratch run of 827e79f |

## Status

The figures above come from the quarter-notch pass from a clean checkout (RTL 99d149e, flow a149739 to 759e741, runs/route-quarter.rst) unless a row names another run. Commits after 759e741 change the flow for the next pass (placement density and estimate, tree leaves, antenna repair in the ECO stage, stamps by settings section) and have been tried up to global route only.

Closed: the specification, interface note, floorplan note, clock tree note, integration notes and review table (three rounds); the reference model and its cases for both revisions; the RTL of every unit at full size; the testbench, which passes; the quarter-notch outline, whose check fails on any other notch; routing (no global-route overflow, no guide through the notch or a memory, detailed route clean to its end, sign-off routing and DRC with no marker); hold and electrical at every corner; IR drop; the correlation of the flow's extraction with sign-off's parasitics; the scripted ECO stage in every `make`; the pin-set comparison of two revisions (`make compare-pins`); CI (`make ci`).

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Setup: -0.410 ns at sign-off on one endpoint, lane 1's path from the sequencer's `cur` to the decoder's `forward_q`, through size-1 gates driving 136 to 211 fF of wire that the global-route estimate put at about half. The estimates at placement and global route are not within 0.1 ns of the extraction (runs/place-quarter.rst).
- Utilization: 54.0% on the final database against 50 +/- 2, from placement's detour-scaled estimate and a tree of sg13g2_buf_16; both are changed in 601bbd9 (trial: 50.8% after the tree, 51.1% after the repairs at global route).
- Clock tree: 171 ps of clock slew at typical on 2 pins at sign-off; the tree stage's insertion (4.04 ns at slow) and lane 0's spread (918 ps) are over the clock note's targets.
- Antennas: 18 nets left by the ECO stage's reroute; the stage repairs them since a2b36e9.
- LVS: one short between two signal nets in lane 0's arm, where the router saw none.
- Throughput 2016 against 2000: lane 1 reads PCM samples of which about a third are emulation-prevention bytes, so one FIFO read port cannot give 32 sample bits a cycle (the pending row gives the attempts).
- One mutant survives that only an exact per-segment cycle reference would catch.
- The wavefront revision has RTL, cases and sign-off at RTL level; its layout, its frozen outline and pins, the hand-off views (an L-shaped abstract with the notch and TopMetal2 open, which the present LEF is not) and release 1.0 are open. Its all-skip row-start case reads 2401 cycles per regular bin.

## Building and testing
## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design, bench, coverage and mutant checks of `signoff`, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. A run from a clean clone of commit 20cb14b passed in 966 s at eight threads (`CI_JOBS=6`), and one of 2ec67dd in 1,173 s at four; the mutant check is open on the pending list, so its verdict is SIGNOFF PARTIAL with exit 0.
- `make place`, `make repair` and the later stages build the layout stage by stage under `build/leveret/`; `THREADS` sets the thread count (default 8). `make signoff` builds everything to GDS, runs `signoff run` with every check in both modes and at every corner, and then the project's own checks (floorplan, scan shift on the final database, four-state reset, clock report, TopMetal2); any failure fails it.
- `make congestion` routes the repaired placement globally and prints its overflow by layer, and `make paths` lists the worst setup paths by unit.
- `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- `make xcheck` runs the four-state reset check, `make scan-sim` the scan shift simulation, `make clock-report` the skew, insertion delay and clock-slew report, and `make top-metal2` the TopMetal2 check on the GDS.
- `make wpp-rtl` writes the wavefront revision's RTL (the base RTL with `eco/wpp/*.patch` applied) under `build/wpp/src`, and `make wpp-ci` runs the lock, design, bench and coverage checks on it as `leveret-wpp` (`signoff run signoff/leveret.toml -D variant=wpp`). `make compare-pins BASE_DEF=... REVISION_DEF=...` compares two final layouts' pins and fails on any difference.
- The floorplan check judges the placed database by default and the final one with `CHECK_STAGE=final CHECK_DB=build/leveret/10_eco.odb`, as `make signoff` runs it.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
