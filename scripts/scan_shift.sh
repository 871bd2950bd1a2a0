#!/bin/bash
set -euo pipefail

input=${1:?usage: scripts/scan_shift.sh DATABASE.odb|NETLIST.v OUT_DIR [CHAIN_REPORT]}
out=${2:?usage: scripts/scan_shift.sh DATABASE.odb|NETLIST.v OUT_DIR [CHAIN_REPORT]}
report=${3:-}
threads=${SCAN_THREADS:-3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
memories="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
export TMPDIR=/tmp
start=$(date +%s)

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

[ -f "$input" ] || fail "no such file: $input"
mkdir -p "$out"
rm -rf "$out/obj" "$out/chains.args" "$out/sim.log"

# NETLIST
case $input in
  *.odb)
    netlist=$out/leveret.v
    SCAN_DB=$input SCAN_NETLIST=$netlist openroad -no_init -no_splash -threads "$threads" -exit \
      tests/scan/write_netlist.tcl > "$out/write_netlist.log" 2>&1 || fail "openroad could not write the netlist, see $out/write_netlist.log"
    # The flow's chain report beside the database serves when no other is given.
    [ -n "$report" ] || report=$(dirname "$input")/reports/5_scan_chains.txt
    [ -f "$report" ] || report=
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "expected a .odb or .v file: $input"
    ;;
esac

# CELL MODELS
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v
" || fail "yosys could not write the cell models, see $out/cells.log"
models=("$out/cells.v" tests/scan/clock_gate_cells.v)
for memory in $memories; do
  models+=("$kit/sg13g2_sram/verilog/$memory.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# CHAINS
trace=(python3 tests/scan/chains.py --netlist "$netlist" --cells "${models[@]}" --plusargs "$out/chains.args")
if [ -n "$report" ]; then
  echo "chain report: $report"
  trace+=(--report "$report")
else
  echo "chain report: none, lengths from the netlist alone"
fi
traced=0
"${trace[@]}" | tee "$out/chains.txt" || traced=1
[ -s "$out/chains.args" ] || fail "no chain lengths"

# BUILD
verilator --binary --timing -j "$threads" -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift_tb \
  tests/scan/scan_shift_tb.sv "$netlist" "${models[@]}" > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  fail "the bench does not build, see $out/build.log"
}
built=$(date +%s)

# RUN
status=0
timeout 600 "$out/obj/scan_shift_tb" $(cat "$out/chains.args") > "$out/sim.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || echo "SCAN FAIL the simulation stopped with status $status" >> "$out/sim.log"
grep -v "^- " "$out/sim.log" || true
finished=$(date +%s)
echo "times: build $((built - start)) s, simulation $((finished - built)) s"

# VERDICT
if [ "$traced" -ne 0 ]; then
  echo "SCAN FAIL the chains in the netlist do not match, see $out/chains.txt"
  exit 1
fi
grep -q "^SCAN PASS" "$out/sim.log" && ! grep -q "SCAN FAIL" "$out/sim.log" && exit 0
grep -q "SCAN FAIL" "$out/sim.log" || echo "SCAN FAIL the simulation ended without a verdict"
exit 1
