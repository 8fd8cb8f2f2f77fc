#!/bin/bash
# Run one configuration of a Murphi model with rumur and judge the result
# usage: run_check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]

set -u

model=$1
name=$2
expect=$3
shift 3

build=${MURPHI_BUILD:?MURPHI_BUILD is not set}
time_limit=${MURPHI_TIME_LIMIT:-300}
threads=${MURPHI_THREADS:-4}

fail() {
    echo "FAIL $name: $*"
    exit 1
}

command -v rumur > /dev/null || fail "rumur not found (apt-get install rumur)"
command -v cc > /dev/null || fail "cc not found"
[ -f "$model" ] || fail "model $model not found"
mkdir -p "$build" || fail "cannot create $build"

# Configuration
source_file=$build/$name.m
cp "$model" "$source_file" || fail "cannot copy $model"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    matches=$(grep -c "^  $constant: .*;\$" "$source_file")
    [ "$matches" = 1 ] || fail "constant $constant found $matches times in $model"
    sed -i "s/^  $constant: .*;\$/  $constant: $value;/" "$source_file" || fail "cannot set $constant"
done

# Verifier
rumur --quiet --colour off --threads "$threads" --deadlock-detection stuttering \
    --output "$build/$name.c" "$source_file" > "$build/$name.rumur.log" 2>&1 \
    || fail "rumur rejected the model, see $build/$name.rumur.log"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 \
    || fail "verifier did not compile, see $build/$name.cc.log"

# Search
log=$build/$name.log
start=$(date +%s)
timeout "$time_limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" = 124 ] && fail "no result within $time_limit s"

states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
[ -n "$states" ] || fail "no state count in $log (exit status $status)"
summary="$states states, $seconds s"

# EXPECT is "pass", or the message of the one property that must fail
if [ "$expect" = pass ]; then
    [ "$status" = 0 ] || fail "exit status $status, see $log"
    grep -q "No error found" "$log" || fail "no pass line in $log"
    ! grep -q "not hit" "$log" || fail "a cover was never hit, see $log"
else
    [ "$status" != 0 ] || fail "expected \"$expect\" to fail, but the search passed ($summary)"
    # The first error report names the failed property.
    reason=$(grep -m 1 -A 2 "error trace for the error" "$log" | sed -n '3p')
    case "$reason" in
        *"$expect"*) ;;
        *) fail "expected \"$expect\", got: ${reason:-no error trace} (see $log)" ;;
    esac
    sed -n '/error trace for the error/,/End of the error trace/p' "$log" > "$build/$name.trace"
    steps=$(grep -c '^Rule "cycle"' "$build/$name.trace")
    summary="$summary, counterexample of $steps cycles in $build/$name.trace"
fi

echo "PASS $name: $summary"
