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
| Detailed route | no violation, router unbounded | clean after eight iterations | runs/route-quarter.rst |
| Setup, slow corner, flow's extraction after the ECO stage | positive | -0.614 ns (TNS -0.699 ns), on lane 1's sequencer-to-decoder path | runs/route-quarter.rst |
| Hold, flow's extraction after the ECO stage | positive | +0.067 ns (slow), +0.034 ns (fast) | runs/route-quarter.rst |
| Electrical after the ECO stage (flow) | no slew, capacitance or fanout miss | none | runs/route-quarter.rst |
| Antenna | no net over the ratio | none after the fill stage; 18 after the ECO stage's reroute | runs/route-quarter.rst |
| Flow's extraction against sign-off | within about 0.1 ns | -2.650 ns against -2.473 ns on the first pass's database, the rest being the slow library's revision | runs/correlation.rst |
| Clock tree, slow corner (placement estimates, trial) | insertion 3.0 ns, 300 ps inside a branch | 4.04 ns; 918 / 430 / 484 ps in lanes 0 / 1 / 2, 709 ps at the top level | runs/clock-tree.rst |
| Full sign-off | SIGNOFF PASS | not recorded yet for this pass; the first pass read SIGNOFF OPEN (runs/route-release.rst) | runs/route-quarter.rst |
| Floorplan and scan check | pass | placed database of the release pass not checked in it; the final database is at 54.0%, so the utilization item fails | runs/route-quarter.rst |
| Wavefront revision at RTL (`make wpp-ci`) | bench, coverage pass; figure at most 2000 | lock, design, bench 16 of 16 and coverage pass; figure 2014 (lane 1; 2040 with PCM in full), the all-skip row-start case 2401 | scratch run of 827e79f |

## Status

Closed: the specification, interface note, floorplan note, clock tree note and review table (three rounds); the reference model and its cases for both revisions; the RTL of every unit at full size; the testbench, which passes; the quarter-notch outline sized for the final database, with its check, which fails on any other notch; routing (global route without overflow, detailed route clean to its end, no guide through the notch or a memory); the correlation of the flow's extraction with sign-off's; the scripted ECO stage in every `make`; the pin-set comparison of two revisions (`make compare-pins`); CI (`make ci`).

Open, each with its figure in `signoff/pending` where `signoff` judges it:

- Setup. The flow's extraction reads -0.614 ns after the ECO stage, on lane 1's path from the sequencer's `cur` to the decoder's `forward_q`, through size-1 gates that drive 136 to 211 fF of wire that the global-route estimate put at about half that. The estimates at placement and global route are not yet within 0.1 ns of the extraction (runs/place-quarter.rst).
- Utilization. The final database is at 54.0%, over 50 +/- 2, because placement's estimate was scaled up for detours and the tree was built of sg13g2_buf_16 throughout. Both are changed in 601bbd9 (trial: 50.8% after the tree, 51.1% after the repairs at global route) and wait for the next full pass.
- Clock tree. Insertion 4.04 ns at the slow corner against a target of 3.0 ns, and 918 ps of spread inside lane 0; the clock report fails these, and 58 internal pins of gated nets exceed 150 ps of slew at the typical corner.
- Antennas after the ECO stage's reroute (18 nets); the stage repairs them since a2b36e9.
- Throughput 2016 against 2000: lane 1 reads PCM samples that are about one third emulation-prevention bytes, so it cannot reach 32 sample bits a cycle with one FIFO read port (the pending row gives the attempts).
- One mutant survives that only an exact per-segment cycle reference would catch.
- The wavefront revision has RTL, cases and sign-off at RTL level; its layout, its frozen outline and pins, and its hand-off views are open. Its all-skip row-start case reads 2401 cycles per regular bin.

## Building and testing
## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff` command, which is the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

- `make ci` is the test command, and `.ci/run` calls it: the lock, design, bench, coverage and mutant checks of `signoff`, beside the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. A run from a clean clone of commit f0403d6 passed in 1,200 s at four threads; the mutant check is open on the pending list, so its verdict is SIGNOFF PARTIAL with exit 0.
- `make place`, `make repair` and the later stages build the layout stage by stage under `build/leveret/`; `THREADS` sets the thread count (default 8). `make signoff` builds everything to GDS, runs `signoff run` with every check in both modes and at every corner, and then the project's own checks (floorplan, scan shift on the final database, four-state reset, clock report, TopMetal2); any failure fails it.
- `make congestion` routes the repaired placement globally and prints its overflow by layer, and `make paths` lists the worst setup paths by unit.
- `make power-sources` writes the IR-drop feed points (`signoff/power.toml`) from the power-grid database.
- `make xcheck` runs the four-state reset check, `make scan-sim` the scan shift simulation, `make clock-report` the skew, insertion delay and clock-slew report, and `make top-metal2` the TopMetal2 check on the GDS.
- `python3 -m model.selftest`, `python3 -m model.fixtures` and `python3 -m model.cases` test the models and regenerate the cases.
