#!/usr/bin/env bash
# Error-register bench on final netlists, two-state in Verilator:
# tests/gates/error_bench.sh BENCH TOP_NETLIST PARTITION_NETLIST BUILD_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

bench=${1:?bench}
top=${2:?top netlist}
partition=${3:?partition netlist}
build=${4:?build folder}
liberty=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
timeout_s=${ERROR_BENCH_TIMEOUT:-1800}
jobs=${ERROR_BENCH_JOBS:-4}
seed=${ERROR_BENCH_SEED:-1}
runs=(select drops same_edge packet reset)

for tool in yosys verilator timeout; do
  command -v "$tool" >/dev/null || { echo "ERROR BENCH FAIL: missing tool $tool"; exit 1; }
done
for file in "$bench" "$top" "$partition" "$liberty" tb/sram_model.v tests/gates/clock_gate_cell.v; do
  [ -f "$file" ] || { echo "ERROR BENCH FAIL: missing file $file"; exit 1; }
done
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.status

# cell models
# Yosys writes each kit cell's function from its Liberty view. The integrated clock gate has none
# there, so it comes from our own model, and any other cell of the netlists without one stops the run.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || { tail -5 "$build/cells.log"; echo "ERROR BENCH FAIL: no cell models"; exit 1; }
missing=$(grep -oh 'sky130_fd_sc_hd__[a-z0-9_]*' "$top" "$partition" | sort -u | while read -r cell; do
  grep -q "^module $cell(" "$build/cells.v" || grep -q "^module $cell " tests/gates/clock_gate_cell.v || echo "$cell"
done)
[ -z "$missing" ] || { echo "ERROR BENCH FAIL: no model for $missing"; exit 1; }

# build
# Registers start from random values, as no reset reaches the register files and line memory.
timeout "$timeout_s" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --x-assign unique \
  --x-initial unique --top-module yaupon_cpa_error_tb -Mdir "$build/obj" "$build/cells.v" tests/gates/clock_gate_cell.v \
  tb/sram_model.v "$partition" "$top" "$bench" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "ERROR BENCH FAIL: compile error"; exit 1; }

# runs
running=0
for name in "${runs[@]}"; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
  (
    result=0
    timeout "$timeout_s" "$build/obj/Vyaupon_cpa_error_tb" +test="$name" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      +period_ns=12.5 > "$build/$name.log" 2>&1 || result=$?
    echo "$result" > "$build/$name.status"
  ) &
  running=$((running + 1))
done
wait

# verdicts
# A run passes only with an exit status of 0, no failure line and BENCH PASS as its last bench line.
status=0
for name in "${runs[@]}"; do
  log=$build/$name.log
  result=$(cat "$build/$name.status" 2>/dev/null || echo missing)
  last=$( (grep -v '^\s*$' "$log" | grep -v '^- ' || true) | tail -1)
  if [ "$result" != 0 ]; then
    echo "ERROR BENCH FAIL: $name exited $result"
    status=1
  elif grep -q "BENCH FAIL" "$log"; then
    echo "ERROR BENCH FAIL: $name: $(grep -m1 "BENCH FAIL" "$log")"
    status=1
  elif [ "$last" != "BENCH PASS" ]; then
    echo "ERROR BENCH FAIL: $name ends with '$last', not BENCH PASS"
    status=1
  else
    echo "ERROR BENCH PASS: $name, $(grep -m1 '^summary' "$log" || echo 'no summary line')"
  fi
done
[ "$status" -eq 0 ] && echo "ERROR BENCH PASS: ${#runs[@]} runs on $top"
exit "$status"
