# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

![Placed design at three lanes](runs/place-timing.png)

The placed and repaired design of commit 99d149e: lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit (logic named by synthesis after flattening, and repair buffers) in grey (runs/place-timing.rst).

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
| clk_core setup, slow corner, placed and repaired | WNS no worse than -0.43 ns | +0.028 ns (TNS 0); -1.531 ns at the freeze | runs/place-timing.rst, 99d149e (four threads) |
| Context-table loop, placed and repaired | positive slack | +1.425 / +2.208 / +2.578 ns (lanes 0/1/2) | runs/place-timing.rst, 99d149e |
| Global-route overflow at placement | none | 1,730 (Metal4 981) with the layer adjustments of 01e3952; 8,869 before them with timing-driven placement; 1,934 with wirelength-driven placement of the freeze netlist and the band's record memories facing north (flow f5cf4cc), 4,146 before | runs/place-timing.rst, 99d149e; runs/place-freeze.rst, e0e90fd |
| Utilization over the L | 50% at placement, 54% for the final drop | netlist cells 50.6% at placement (55.5% with the 23,189 buffers that timing-driven placement keeps), 55.8% after repair | runs/place-timing.rst, 99d149e |
| Outline from the freeze netlist | - | die 2120.64 x 2816.10 um, notch from (1400.16, 1519.56) um, bounding box 5.972 mm2 | doc/floorplan.rst, e0e90fd |
| Floorplan and scan check | pass | passed | runs/place-timing.rst, 99d149e |
| `signoff --early` on the placed database | pass | passed (sdc, constrained, exceptions) | CI run of cb76d3f (RTL 601aeaf) |
| Scan shift through every chain | pass | passed on the final database of the full pass (8 chains, 2,001 shifts) | runs/route-final.rst, 601aeaf |
| Four-state reset check | no unknown control output | passed | `make xcheck`, 25b5bf1 |
| Clock tree, 01e3952 from a clean checkout | - | setup -0.033 ns, TNS -0.059 ns, hold +0.029 ns, 59.1% of the L; global route 6,632 overflows | runs/route-clean.rst, 01e3952 (12 threads) |
| Clock tree, routing, GDS, DRC, LVS, IR drop, full sign-off | SIGNOFF PASS | first full pass on 601aeaf, detailed route bounded to four iterations: SIGNOFF FAIL, 20 checks passed (bench, gate simulation, equivalence, RTL match, crossings, mutants, power 100.4 mW, IR drop 0.164%), failed routing, antenna, drc, lvs, slack (setup -9.649 ns, hold -0.790 ns), clocks and electrical, open size and goals | runs/route-final.rst, 601aeaf (flow 525eb30) |

## Status

Closed: the specification, interface note, floorplan note and review table; the reference model and its cases; the RTL of every unit at full size, frozen at e0e90fd with two changes after it (99d149e); setup at placement (+0.028 ns, runs/place-timing.rst); the testbench, which passes; the floorplan at three lanes with its check and the outline derived from the freeze netlist; the scan-shift and four-state checks; CI (`make ci`), which runs the lock, design, bench, coverage and mutant checks of `signoff` beside the flow through placement; `make signoff`, which builds to GDS and runs every check.

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Congestion. A trial global route of the repaired placement overflows 1,730 times (Metal4 981), most of it where nets cross memories. Timing-driven placement, which closed setup, packs the cells to a density of 0.74 instead of 0.68, and with Metal2 and Metal3 derated by 0.65 and 0.5 the same trial overflowed 8,869 times; commit 01e3952 derates them by 0.4 and 0.3 (runs/place-timing.rst).
- Size. The netlist is about four and a half times the planned size even at the smallest legal lane count, so the sign-off's size check fails. The sequencer with its submodules takes about 32,000 cells a lane.
- Utilization after repair is 55.8% (99d149e), over the 54% allowed for the final drop, because of the fanout and slew buffers on the deep paths.
- Throughput is 2048 against the goal of 2000. Lane 1 of the workload reads a PCM picture whose samples take 2,440 cycles at the FIFO's rate, which alone puts that lane at about 2046; a substream switch costs 4 cycles.
- One mutant too many survives on the freeze RTL; the reading of each survivor is in `signoff/pending`.
- The first full pass (runs/route-final.rst) is on 601aeaf and its detailed route was bounded to four iterations so that it reached sign-off in one session; every check that the unfinished route touches fails, and each miss has a row in `signoff/pending`. A clean-checkout `make signoff` of 01e3952 reached the route stage (runs/route-clean.rst): after the tree setup -0.033 ns and hold +0.029 ns, but its global route left 6,632 overflows, 5,892 of them nets laid straight across memories or through the notch, and read -5.070 ns on global-route parasitics. A full pass to sign-off from a clean checkout is still to come; at these stage times it takes most of a session.
- The wavefront revision is specified but not built.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design, bench, coverage and mutant checks of `signoff`, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. A run from a clean clone of commit 197de3a passed in 1,065 s at six threads; the mutant check is open on the pending list, so its verdict is SIGNOFF PARTIAL with exit 0.
- `make place`, `make repair` and the later stages build the layout stage by stage under `build/leveret/`; `THREADS` sets the thread count (default 8). `make signoff` builds everything to GDS, runs `signoff run` with every check in both modes and at every corner, and then the project's own checks (floorplan, scan shift on the final database, four-state reset, clock report, TopMetal2); any failure fails it.
- `make congestion` routes the repaired placement globally and prints its overflow by layer, and `make paths` lists the worst setup paths by unit.
- `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- `make xcheck` runs the four-state reset check, `make scan-sim` the scan shift simulation, `make clock-report` the skew, insertion delay and clock-slew report, and `make top-metal2` the TopMetal2 check on the GDS.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
