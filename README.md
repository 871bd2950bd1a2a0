# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

![Routed design at three lanes](runs/route-release.png)

The cells of the routed database of the clean-checkout pass of 2f8c3c7 (RTL 99d149e), with the init-value table in the arm's top row: lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit (logic named by synthesis after flattening, repair buffers and fillers) in grey (runs/route-release.rst).

The specification is `doc/specification.rst`, the ports and packets are in `doc/interface.rst`, the floorplan derivation in `doc/floorplan.rst`, and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

The design is **not signed off**. Each figure names the run and the commit of the RTL behind it. The RTL is frozen at commit e0e90fd (specification, Sign-off and RTL freeze), with two changes after it in commit 99d149e, each from a placed report and proven equal in function to the code it replaces; the first full pass to GDS ran on commit 601aeaf, before the freeze.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Testbench against the reference model | all pass | 15 of 15 items pass | `signoff --only bench`, 99d149e |
| Throughput, worst lane of the sustained workload | at most 2000 | 2048 (lane 1, which reads a PCM picture) | same run |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage,mutants`, 99d149e |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 and 18 of 20 on 99d149e and on e0e90fd (same survivors); 26 of 30 and 18 of 20 on 601aeaf | `signoff --only coverage,mutants`, 99d149e; full sign-off of 601aeaf (runs/route-final.rst) |
| Planned size | about 31,000 cells (size check at 1.5 times the locked figure) | 142,763 logic cells (140,187 at the freeze) | synthesis, 99d149e |
| clk_core setup, slow corner, placed and repaired | WNS no worse than -0.43 ns | -0.042 ns (TNS -0.042 ns) with the init-value table in the arm's top row; +0.028 ns before that move; -1.531 ns at the freeze | runs/route-release.rst, 99d149e, flow 688aa46 (six and ten threads); runs/place-timing.rst |
| Context-table loop, placed and repaired | positive slack | +1.425 / +2.208 / +2.578 ns (lanes 0/1/2) | runs/place-timing.rst, 99d149e |
| Global-route overflow at placement | none | 11 in the trial route with the init-value table in the arm's top row (flow 688aa46), and 452 in the route stage after the tree; 1,730 (Metal4 981) before that move with the layer adjustments of 01e3952; 8,869 before them with timing-driven placement; 1,934 with wirelength-driven placement of the freeze netlist and the band's record memories facing north (flow f5cf4cc), 4,146 before | runs/route-release.rst, flow 688aa46; runs/place-timing.rst, 99d149e; runs/place-freeze.rst, e0e90fd |
| Utilization over the L | 50% at placement, 54% for the final drop | netlist cells 50.6% at placement (55.2% with the 21,813 buffers that timing-driven placement keeps), 55.5% after repair, 58.8% after the tree, 59.5% after the repairs at global route | runs/route-release.rst, 99d149e, flow 688aa46 to 2f8c3c7 |
| Outline from the freeze netlist | - | die 2120.64 x 2816.10 um, notch from (1400.16, 1519.56) um, bounding box 5.972 mm2 | doc/floorplan.rst, e0e90fd |
| Floorplan and scan check | pass | passed | runs/place-timing.rst, 99d149e |
| `signoff --early` on the placed database | pass | passed (sdc, constrained, exceptions) | CI run of cb76d3f (RTL 601aeaf) |
| Scan shift through every chain | pass | passed on the final database of the full pass (8 chains, 2,001 shifts) | runs/route-final.rst, 601aeaf |
| Four-state reset check | no unknown control output | passed | `make xcheck`, 25b5bf1 |
| Clean-checkout pass to GDS | - | after the tree setup -0.400 ns (TNS -6.805 ns), hold +0.008 ns; global route 452 overflows; detailed route (four iterations) 3,800 violations; extracted setup -1.911 ns, hold -0.036 ns; 53 nets over the antenna ratio; sign-off: SIGNOFF OPEN, 18 checks passed (power 101.4 mW, IR drop, gate simulation, equivalence, crossings among them), open mutants, size, routing (about 3,700), antenna (53 nets), drc (792 markers), lvs (223 shorts), slack (setup -2.473 ns, hold -0.057 ns), clocks, electrical and goals; own checks passed | runs/route-release.rst, 99d149e, flow 688aa46 to 2f8c3c7 (10 and 12 threads) |
| Clock tree, routing, GDS, DRC, LVS, IR drop, full sign-off | SIGNOFF PASS | SIGNOFF OPEN on the clean-checkout pass of 2f8c3c7 (row above); first full pass on 601aeaf, detailed route bounded to four iterations: SIGNOFF FAIL, 20 checks passed (bench, gate simulation, equivalence, RTL match, crossings, mutants, power 100.4 mW, IR drop 0.164%), failed routing, antenna, drc, lvs, slack (setup -9.649 ns, hold -0.790 ns), clocks and electrical, open size and goals | runs/route-final.rst, 601aeaf (flow 525eb30) |

## Status

Closed: the specification, interface note, floorplan note and review table; the reference model and its cases; the RTL of every unit at full size, frozen at e0e90fd with two changes after it (99d149e); setup at placement (-0.042 ns against -0.43 ns with the floorplan of 688aa46, runs/route-release.rst); the testbench, which passes; the floorplan at three lanes with its check and the outline derived from the freeze netlist; the scan-shift and four-state checks; CI (`make ci`), which runs the lock, design, bench, coverage and mutant checks of `signoff` beside the flow through placement; `make signoff`, which builds to GDS and runs every check.

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Routing. With the init-value table in the arm's top row (688aa46) global routing overflows 11 times at placement and 452 times after the tree, but detailed routing leaves Metal2 short of room: 55,129 violations after three iterations, 90% of them on Metal2, and 3,800 after the fourth (runs/route-release.rst). With Metal2 and Metal3 derated by 0.65 and 0.5 instead of 0.4 and 0.3, the global route overflows 4,988 times. The cells fill 59.5% of the L after the repairs at global route, against the 50% that the outline was sized for, and 419 squares of 50 um hold cells over 70% of their area.
- Size. The netlist is about four and a half times the planned size even at the smallest legal lane count, so the sign-off's size check fails. The sequencer with its submodules takes about 32,000 cells a lane.
- Utilization after repair is 55.5% (flow 688aa46) and 58.8% after the tree, over the 54% allowed for the final drop, because of the fanout and slew buffers on the deep paths.
- Throughput is 2048 against the goal of 2000. Lane 1 of the workload reads a PCM picture whose samples take 2,440 cycles at the FIFO's rate, which alone puts that lane at about 2046; a substream switch costs 4 cycles.
- One mutant too many survives on the freeze RTL; the reading of each survivor is in `signoff/pending`.
- The clean-checkout pass of 688aa46 to 2f8c3c7 (runs/route-release.rst) reached GDS with its detailed route bounded to four iterations: 3,800 routing violations, extracted setup -1.911 ns and hold -0.036 ns, 53 nets over the antenna ratio with the antenna rounds skipped. Its sign-off reads SIGNOFF OPEN with 18 checks passed; every check that the unfinished route touches fails, and the rows of `signoff/pending` carry this pass's figures (size, mutants and goals keep theirs). The fourth routing iteration took the violations from 55,129 to 3,800 in 6 minutes, so the next pass runs the router to its end.
- The wavefront revision is specified but not built.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design, bench, coverage and mutant checks of `signoff`, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. A run from a clean clone of commit f0403d6 passed in 1,200 s at four threads; the mutant check is open on the pending list, so its verdict is SIGNOFF PARTIAL with exit 0.
- `make place`, `make repair` and the later stages build the layout stage by stage under `build/leveret/`; `THREADS` sets the thread count (default 8). `make signoff` builds everything to GDS, runs `signoff run` with every check in both modes and at every corner, and then the project's own checks (floorplan, scan shift on the final database, four-state reset, clock report, TopMetal2); any failure fails it.
- `make congestion` routes the repaired placement globally and prints its overflow by layer, and `make paths` lists the worst setup paths by unit.
- `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- `make xcheck` runs the four-state reset check, `make scan-sim` the scan shift simulation, `make clock-report` the skew, insertion delay and clock-slew report, and `make top-metal2` the TopMetal2 check on the GDS.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
