# Leveret-CABAC

Leveret is the HEVC CABAC conformance analyzer of a broadcast stream-monitoring chip. Each of its three lanes (`NUM_LANES` = 3) decodes the slice data of one HEVC Main or Main 10 stream down to context selection, checks it against ITU-T H.265 (illegal syntax-element values, inconsistent context initialization, and the bin-count bound of the CABAC parsing process), and writes a record for every CTU. Slice data and configuration arrive on a 64-bit AXI4-Stream input, and records and reports leave on a 64-bit AXI4-Stream output. The block is one flat level in IHP SG13G2 at 115 MHz at the slow corner, in an L-shaped outline with 10 SRAM macros.

![Placed design at three lanes](runs/place-3-lanes.png)

The placed design at three lanes: lanes 0, 1 and 2 in blue, green and yellow, shared units in red, repair buffers in grey, memories in dark grey (runs/place-3-lanes.rst).

The specification is `doc/specification.rst`, the ports and packets are in `doc/interface.rst`, the floorplan derivation in `doc/floorplan.rst`, and the review table in `doc/design_review.rst`.

## Targets and results

The design is **not signed off**. Figures below name the run and the commit of the RTL behind them.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Testbench, 11 runs against the reference model | all pass | 15 of 15 items pass | `signoff --only bench`, commit 9311bf2 |
| Throughput, worst lane of the sustained workload | at most 2000 cycles per 1000 regular bins | 2050 | same run |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 (83.3%) on a working-tree snapshot | `signoff --only mutants`, after 25b5bf1 |
| Planned size | about 31,000 cells (size check at 1.5 times the locked figure) | 124,914 logic cells at 3 lanes | flow3 synthesis, 9311bf2 with edits |
| clk_core setup, slow corner, placed | WNS no worse than -0.43 ns | -7.911 ns after repair | flow3 (runs/place-3-lanes.rst) |
| Context-table loop, placed | positive slack | -0.804 to -1.485 ns | flow3 |
| Hold, fast corner | met | -0.566 ns before hold repair | flow3 |
| Utilization over the L | 50% | 49.8% at placement | flow3 |
| Floorplan and scan check | pass | passed | flow3 `check_floorplan` |
| Scan shift through every chain | pass | passed on the placed and repaired databases | `scripts/scan_shift.sh` |
| Four-state reset check | no unknown control output | passed | `make xcheck`, commit 25b5bf1 |
| Routing, DRC, LVS, IR drop, full sign-off | SIGNOFF PASS | not yet run | - |

## Status

Closed: the specification, interface note and review table; the reference model and its cases; the RTL of every unit at full size; the testbench, which passes; the floorplan at three lanes with its check; the own scan-shift and four-state checks; the CI entry.

Open:

- Timing. The syntax sequencer's state update is 45 to 50 logic levels, so placed setup misses by about 7.9 ns; the RTL is being restructured. The context-table loop misses by up to 1.5 ns.
- Size. The netlist is about four times the planned size even at the smallest legal lane count, so the sign-off's size check fails (signoff/pending).
- Throughput is 2050 against the goal of 2000.
- Two mutants too many survive.
- Clock tree, routing, GDS and the full sign-off have not been run on this netlist.
- The wavefront revision is specified but not built.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design and bench checks of `signoff`, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.
- `make place`, `make repair` and the later stages build the layout stage by stage under `build/leveret/`.
- `make xcheck` runs the four-state reset check, and `make scan-sim` the scan shift simulation on the final database.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
