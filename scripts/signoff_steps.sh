#!/bin/bash
# Usage: scripts/signoff_steps.sh STATUS_FOLDER THREADS CHECK...

if [ $# -lt 3 ]; then
	echo "signoff_steps: usage: $0 STATUS_FOLDER THREADS CHECK..." >&2
	exit 2
fi
status_folder=$1
threads=$2
shift 2
if [ ! -d "$status_folder" ]; then
	echo "signoff_steps: no status folder $status_folder" >&2
	exit 2
fi

status=0

record() {
	echo "$2" > "$status_folder/$1.status" || status=1
	[ "$2" -eq 0 ] || status=1
}

# flow of both levels
make -j1 THREADS="$threads" pe_cluster-gds pe_cluster-abstract yaupon_cpa-final yaupon_cpa-power || exit

# sign-off of each level, the partition first
for level in pe_cluster yaupon_cpa; do
	result=0
	signoff run "signoff/$level.toml" -j "$threads" || result=$?
	record "signoff-$level" $result
done

# project checks
for check in "$@"; do
	result=0
	make -k THREADS="$threads" "$check" || result=$?
	record "$check" $result
done

# hand-off set
result=0
make THREADS="$threads" HANDOFF_SPEF=build/signoff/yaupon_cpa/parasitics/%PVT%.spef handoff || result=$?
record handoff $result

python3 scripts/signoff_summary.py --reports build/signoff --status "$status_folder" || status=1
exit $status
