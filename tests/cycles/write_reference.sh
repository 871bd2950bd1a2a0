#!/bin/bash
# Writes the cycle reference of a revision's throughput runs, tests/<cases>/<case>/cycles.txt: every
# summary's counts and stamps as the revision's RTL gives them. The bench compares its throughput runs
# with these files, so that a change that only moves cycles fails them. Run it again, and commit the
# files with the change, only when a change to the RTL is meant to move cycles.
#   tests/cycles/write_reference.sh base|wpp OUT_DIR
# The wavefront revision's RTL must be in build/wpp/src first (make wpp-rtl).
set -euo pipefail

variant=${1:?usage: tests/cycles/write_reference.sh base|wpp OUT_DIR}
out=${2:?usage: tests/cycles/write_reference.sh base|wpp OUT_DIR}
case $variant in
  base) design=design.json; cases=tests/cases; runs="workload:1" ;;
  wpp) design=design_wpp.json; cases=tests/cases_wpp; runs="workload:1 skip_rows:12" ;;
  *) echo "unknown revision $variant" >&2; exit 1 ;;
esac
mkdir -p "$out"
out=$(cd "$out" && pwd)

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
models=()
for memory in $memories; do
  models+=("$kit/$memory.v")
done
models+=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
files=$(python3 flow/design.py "$design" files)
for file in $files; do
  [ -f "$file" ] || { echo "missing design file $file" >&2; exit 1; }
done

# The same elaboration as the bench's own build: FUNCTIONAL memory models, unknowns set at random.
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module leveret_tb -o bench --x-initial unique --x-assign unique \
  -I"$kit" "${models[@]}" tests/cycles/cells.sv $files tb/leveret_tb.sv > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

for run in $runs; do
  test=${run%%:*}
  seed=${run##*:}
  reference=$cases/$test/cycles.txt
  "$out/obj/bench" +verilator+seed+1 +test="$test" +seed="$seed" +variant="$variant" +period_ns=8.695 \
    +write_cycles="$reference" > "$out/$test.log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$out/$test.log"; then
    grep "BENCH FAIL" "$out/$test.log" | head -n 5
    echo "$test: the run failed, so $reference is not a reference" >&2
    rm -f "$reference"
    exit 1
  fi
  echo "$reference: $(grep -c '^C ' "$reference") summaries"
done
