#!/usr/bin/env bash
# Gate-level BIST run in Icarus: tests/gates/run.sh TOP_NETLIST PARTITION_NETLIST [BUILD_DIR [PLUSARGS...]]
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${1:?top netlist}
partition=${2:?partition netlist}
build=${3:-build/checks/gates}
shift $(( $# < 3 ? $# : 3 ))
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
timeout_s=${BIST_TIMEOUT:-3600}

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "BIST FAIL: missing tool $tool"; exit 1; }
done
for file in "$top" "$partition" tb/sram_model.v "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || { echo "BIST FAIL: missing file $file"; exit 1; }
done
mkdir -p "$build"

# build
# Both levels' synthesized netlists define clock_gate, so the partition's own
# modules get a prefix in a copy. Flops get the kit's unit delay, so that clock
# buffers and gates, which have none, never race their data.
python3 tests/gates/prefix_modules.py --top pe_cluster --prefix pe_cluster__ "$partition" "$build/partition.v"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s bist_gates_tb -o "$build/bist_gates.vvp" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/sram_model.v "$build/partition.v" "$top" \
  tests/gates/bist_gates_tb.v > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "BIST FAIL: compile error"; exit 1; }

# runs
# A clean run and one with a stuck bit in SRAM 3, side by side, each with its own log.
runs=(clean "fault3 +bist_fault=3")
pids=()
for run in "${runs[@]}"; do
  read -r name arguments <<< "$run"
  timeout "$timeout_s" vvp -n "$build/bist_gates.vvp" $arguments "$@" > "$build/$name.log" 2>&1 &
  pids+=($!)
done

status=0
for index in "${!runs[@]}"; do
  read -r name _ <<< "${runs[$index]}"
  result=0
  wait "${pids[$index]}" || result=$?
  echo "== $name: $(grep -h "^bist_done\|^BIST" "$build/$name.log" | tr '\n' ' ')"
  if [ "$result" -ne 0 ]; then
    echo "BIST FAIL: $name: simulator exit status $result"
    status=1
  elif grep -q "BIST FAIL" "$build/$name.log" || ! grep -q "^BIST PASS" "$build/$name.log"; then
    status=1
  fi
done
exit $status
