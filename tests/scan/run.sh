#!/usr/bin/env bash
# Scan shift test of the netlists in Icarus: tests/scan/run.sh TOP_NETLIST PARTITION_NETLIST [BUILD_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${1:?top netlist}
partition=${2:?partition netlist}
build=${3:-build/checks/scan}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd
timeout_s=${SCAN_TIMEOUT:-1800}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || { echo "SCAN FAIL: missing tool $tool"; exit 1; }
done
for file in "$top" "$partition" tb/sram_model.v "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" \
  "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"; do
  [ -f "$file" ] || { echo "SCAN FAIL: missing file $file"; exit 1; }
done
mkdir -p "$build"

# chains
# Lengths and inversions are traced in the netlists, never typed in.
python3 tests/scan/scan_chains.py --top "$top" --partition "$partition" \
  --liberty "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" --out "$build/chains.txt"
plusargs=()
while read -r chain length inverted; do
  [[ "$chain" == \#* ]] && continue
  plusargs+=("+chain$chain=$length" "+inverted$chain=$inverted")
done < "$build/chains.txt"
[ "${#plusargs[@]}" -eq 20 ] || { echo "SCAN FAIL: $build/chains.txt does not hold ten chains"; exit 1; }

# build and run
# Flops get the kit's unit delay, so that clock buffers and gates, which have none, never race their data.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$build/scan_shift.vvp" \
  "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" tb/sram_model.v "$partition" "$top" \
  tests/scan/scan_shift_tb.v > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "SCAN FAIL: compile error"; exit 1; }

status=0
timeout "$timeout_s" vvp -n "$build/scan_shift.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ]; then
  echo "SCAN FAIL: simulator exit status $status"
  exit 1
fi
if grep -q "SCAN FAIL" "$build/run.log" || ! grep -q "^SCAN PASS" "$build/run.log"; then
  exit 1
fi
