# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

![Placed design at three lanes](runs/place-final.png)

The placed design at commit 601aeaf: lanes 0, 1 and 2 in blue, green and yellow, shared units in red, memories in dark grey, and cells whose names carry no unit (logic named by synthesis after flattening) in grey (runs/place-final.rst).

The specification is `doc/specification.rst`, the ports and packets are in `doc/interface.rst`, the floorplan derivation in `doc/floorplan.rst`, and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

The design is **not signed off**. Each figure names the run and the commit of the RTL behind it. The RTL is frozen at commit 601aeaf (specification, Sign-off and RTL freeze).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Testbench against the reference model | all pass | 15 of 15 items pass | `signoff --only bench`, 601aeaf |
| Throughput, worst lane of the sustained workload | at most 2000 | 2048 (lane 1, which reads a PCM picture) | same run |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage`, 627af43 |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30; control draw passed | `signoff --only mutants`, 601aeaf |
| Planned size | about 31,000 cells (size check at 1.5 times the locked figure) | 131,977 logic cells | synthesis, 601aeaf |
| clk_core setup, slow corner, placed and repaired | WNS no worse than -0.43 ns | -3.513 ns (TNS -6,165 ns) | runs/place-final.rst, 601aeaf |
| Context-table loop, placed and repaired | positive slack | +2.227 / +0.668 / +1.678 ns (lanes 0/1/2) | runs/place-final.rst, 601aeaf |
| Setup and hold after the clock tree | - | WNS -3.898 ns, hold +0.006 ns | runs/route-final.rst, 601aeaf |
| Utilization over the L | 50% at placement, 54% for the final drop | 49.9% at placement, 56.1% after repair, 59.5% after the clock tree | runs/place-final.rst, 601aeaf |
| Floorplan and scan check | pass | passed | runs/place-final.rst, 601aeaf |
| `signoff --early` on the placed database | pass | passed (sdc, constrained, exceptions) | runs/place-final.rst, 601aeaf |
| Scan shift through every chain | pass | passed on the placed and repaired databases of an earlier netlist | `scripts/scan_shift.sh` |
| Four-state reset check | no unknown control output | passed | `make xcheck`, 25b5bf1 |
| Routing, GDS, DRC, LVS, IR drop, full sign-off | SIGNOFF PASS | the first full pass is in progress | runs/route-final.rst |

## Status

Closed: the specification, interface note, floorplan note and review table; the reference model and its cases; the RTL of every unit at full size, frozen at 601aeaf; the testbench, which passes; the floorplan at three lanes with its check; the scan-shift and four-state checks; CI (`make ci`), which runs the lock, design, bench, coverage and mutant checks of `signoff` beside the flow through placement; `make signoff`, which builds to GDS and runs every check.

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Timing. The syntax sequencer's step logic is too deep for 115 MHz once placed: the worst paths run from the sequencer's state through its continuation logic and back, and their cells alone arrive at 7.5 to 8.6 ns before any wire. Placed setup misses the -0.43 ns target by 3.1 ns after three rounds of RTL work (-7.911, -4.875 and -3.513 ns).
- Size. The netlist is about four times the planned size even at the smallest legal lane count, so the sign-off's size check fails. The sequencer with its submodules takes about 29,000 cells a lane.
- Utilization after repair and the clock tree is over the 54% allowed for the final drop, because of fanout and slew buffers on the deep paths.
- Throughput is 2048 against the goal of 2000. Lane 1 of the workload reads a PCM picture whose samples take 2,440 cycles at the FIFO's rate, which alone puts that lane at about 2046; a substream switch costs 4 cycles.
- One mutant too many survives in the draw over all modules; the reading of each survivor is in `signoff/pending`.
- Routing. The first detailed route (an earlier netlist) ended with 588 shorts where global routing had left nets straight across the lane memories; the flow now gives global routing 60 overflow iterations, which took overflow from 1,145 to 469 on that netlist (runs/route-first.rst).
- The wavefront revision is specified but not built.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design, bench, coverage and mutant checks of `signoff`, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. A run from a clean clone of commit c351b80 passed in 1,155 s, the mutant check included (it is open on the pending list, so the verdict is SIGNOFF PARTIAL with exit 0).
- `make place`, `make repair` and the later stages build the layout stage by stage under `build/leveret/`; `THREADS` sets the thread count (default 8). `make signoff` builds everything to GDS, runs `signoff run` with every check in both modes and at every corner, and then the project's own checks (floorplan, scan shift on the final database, four-state reset, clock report, TopMetal2); any failure fails it.
- `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- `make xcheck` runs the four-state reset check, `make scan-sim` the scan shift simulation, `make clock-report` the skew, insertion delay and clock-slew report, and `make top-metal2` the TopMetal2 check on the GDS.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
