#!/bin/bash
set -euo pipefail

out=${1:?usage: tests/xprop/run.sh OUT_DIR [REPLACEMENT.sv ...]}
shift
mkdir -p "$out"
export TMPDIR=/tmp
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
memories="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"

# SOURCES
# A replacement file stands in for the design file of the same base name.
files=()
for file in $(python3 flow/design.py "${DESIGN_JSON:-design.json}" files); do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "replacing $file with $replacement"
      file=$replacement
    fi
  done
  files+=("$file")
done

# ELABORATION
# Icarus does not read every construct of the RTL, so Yosys elaborates it into plain Verilog first.
# Enables and case statements become ?: operators, so that an unknown select gives an unknown
# result instead of taking the else branch. Registers must start unknown, so an initial value fails.
read_kit="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib;"
for memory in $memories; do
  read_kit+=" read_liberty -lib $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib;"
done
yosys -q -l "$out/elaborate.log" -p "
  $read_kit
  read_slang --keep-hierarchy --top leveret ${files[*]}
  hierarchy -check -top leveret
  select -assert-none a:init
  bmuxmap
  demuxmap
  bwmuxmap
  pmuxtree
  dffunmap
  opt_clean
  write_verilog -noattr $out/leveret_elaborated.v
" > /dev/null || {
  grep -A 4 "^ERROR" "$out/elaborate.log" || true
  echo "XCHECK FAIL elaboration stopped, see $out/elaborate.log"
  exit 1
}

# SIMULATION
models=()
for memory in $memories; do
  models+=("$kit/sg13g2_sram/verilog/$memory.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
models+=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x_tb.vvp" \
  tests/xprop/reset_x_tb.sv "$out/leveret_elaborated.v" "${models[@]}" > "$out/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/compile.log" | tail -n 20
  echo "XCHECK FAIL the bench does not compile"
  exit 1
}
status=0
timeout 900 vvp -n "$out/reset_x_tb.vvp" > "$out/sim.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || echo "XCHECK FAIL vvp stopped with status $status" >> "$out/sim.log"
cat "$out/sim.log"

# VERDICT
if grep -q "^XCHECK PASS" "$out/sim.log" && ! grep -q "XCHECK FAIL" "$out/sim.log"; then
  exit 0
fi
grep -q "XCHECK FAIL" "$out/sim.log" || echo "XCHECK FAIL the simulation ended without a verdict"
exit 1
