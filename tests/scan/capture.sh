#!/usr/bin/env bash
# Scan capture test of the netlists: tests/scan/capture.sh TOP_NETLIST PARTITION_NETLIST [BUILD_DIR [RTL_DIR]]
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${1:?top netlist}
partition=${2:?partition netlist}
build=${3:-build/checks/scan_capture}
rtl=${4:-rtl}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd
timeout_s=${SCAN_TIMEOUT:-1800}
simulator=${SCAN_CAPTURE_SIMULATOR:-verilator}

# The rarest pin value is csb0 high, which needs the PE request, both row
# requests and the drain idle, about one pattern in 32 to 40. With 384
# patterns a lane misses it with a chance near 3e-5, and Verilator runs them
# in about 20 minutes, where Icarus would need about a day.
patterns=${SCAN_CAPTURE_PATTERNS:-384}

case "$simulator" in
  verilator) tools="verilator make python3 timeout" ;;
  icarus) tools="iverilog vvp python3 timeout" ;;
  *) echo "SCAN CAPTURE FAIL: unknown simulator $simulator"; exit 1 ;;
esac
for tool in $tools; do
  command -v "$tool" >/dev/null || { echo "SCAN CAPTURE FAIL: missing tool $tool"; exit 1; }
done
for file in "$top" "$partition" tb/sram_model.v "$rtl/yaupon_cpa.v" "$rtl/sram_512x32.v" \
  "$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"; do
  [ -f "$file" ] || { echo "SCAN CAPTURE FAIL: missing file $file"; exit 1; }
done
mkdir -p "$build"

# map
# Chains, capture flops and macro pins are traced in the netlists, and the
# macro pins' inversions read from the SRAM wrapper.
python3 -B tests/scan/capture_map.py --top "$top" --partition "$partition" \
  --liberty "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" --rtl "$rtl" --out "$build/capture_map.vh"

# build
# Flops get the kit's unit delay, so that clock buffers and gates, which have none, never race their data.
sources=("$kit/verilog/primitives.v" "$kit/verilog/sky130_fd_sc_hd.v" tb/sram_model.v "$partition" "$top"
  tests/scan/scan_capture_tb.v)
start=$SECONDS
if [ "$simulator" = verilator ]; then
  timeout "$timeout_s" verilator --binary --timing -j 2 -DFUNCTIONAL -DUNIT_DELAY=#1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_capture_tb -I"$build" --Mdir "$build/obj" -o scan_capture "${sources[@]}" \
    > "$build/compile.log" 2>&1 \
    || { tail -20 "$build/compile.log"; echo "SCAN CAPTURE FAIL: compile error"; exit 1; }
  command=("$build/obj/scan_capture")
else
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_capture_tb -I"$build" -o "$build/scan_capture.vvp" \
    "${sources[@]}" > "$build/compile.log" 2>&1 \
    || { tail -20 "$build/compile.log"; echo "SCAN CAPTURE FAIL: compile error"; exit 1; }
  command=(vvp -n "$build/scan_capture.vvp")
fi
echo "compiled in $((SECONDS - start)) s with $simulator"

# run
start=$SECONDS
status=0
timeout "$timeout_s" "${command[@]}" "+patterns=$patterns" > "$build/run.log" 2>&1 || status=$?
grep -v "^- \|^count: " "$build/run.log" || true
echo "simulated in $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
  echo "SCAN CAPTURE FAIL: simulator exit status $status"
  exit 1
fi
if grep -q "SCAN CAPTURE FAIL" "$build/run.log" || ! grep -q "^SCAN CAPTURE PASS" "$build/run.log"; then
  exit 1
fi
