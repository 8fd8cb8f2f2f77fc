#!/usr/bin/env bash
# Four-state reset test of the RTL in Icarus: tests/reset/run.sh [RTL_DIR] [BUILD_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
build=${2:-build/checks/reset}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "RESET FAIL: missing tool $tool"; exit 1; }
done

# sources
# The design's file list, taken from its rtl/ folder or from a copy of it
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open("designs/yaupon_cpa.json"))["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1])
' "$rtl_dir")
for file in "${sources[@]}" tb/sram_model.v tests/reset/reset_x_tb.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || { echo "RESET FAIL: missing file $file"; exit 1; }
done

# build and run
# The clock gate cell comes from the kit's functional models, the SRAM from the bench model.
mkdir -p "$build"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_x_tb -o "$build/reset_x.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_model.v "${sources[@]}" tests/reset/reset_x_tb.v \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "RESET FAIL: compile error"; exit 1; }

status=0
timeout 300 vvp -n "$build/reset_x.vvp" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ]; then
  echo "RESET FAIL: simulator exit status $status"
  exit 1
fi
# A failed assertion in the RTL counts as well, since it means an X reached it after reset.
if grep -q "^ERROR\|RESET FAIL" "$build/run.log" || ! grep -q "^RESET PASS" "$build/run.log"; then
  echo "RESET FAIL"
  exit 1
fi
