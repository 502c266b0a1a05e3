#!/usr/bin/env bash
# ============================================================================
# bench_runs.sh : testbench runs of design.json side by side
# ============================================================================
#
# usage: scripts/bench_runs.sh "<simulator command>" FILES.f OUT ENGINES RUNS
#
# The simulator command comes from tools/ and takes a file list, then the
# run's plusargs. Every run also names the engine count, which the bench
# holds CONFIG to.

set -euo pipefail
cd "$(dirname "$0")/.."

if [[ $# -ne 5 ]]; then
    echo "bench_runs: expected 5 arguments, got $#" >&2
    exit 1
fi
SIM="$1"
FILES="$2"
OUT="$3"
ENGINES="$4"
RUNS="$5"
RUN_LIMIT_S=300

for file in "$FILES" design.json; do
    if [[ ! -f "$file" ]]; then
        echo "bench_runs: missing $file" >&2
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Runs of the bench list
# ----------------------------------------------------------------------------
mapfile -t PLUSARGS < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
if [[ ${#PLUSARGS[@]} -eq 0 ]]; then
    echo "bench_runs: design.json lists no bench runs" >&2
    exit 1
fi

mkdir -p "$OUT"
rm -f "$OUT"/*.log "$OUT"/*.err "$OUT"/*.status

run_name() {
    local name="${1//+/}"
    echo "${name// /,}"
}

run_one() {
    local args="$1"
    local name
    name=$(run_name "$args")
    local began
    began=$(date +%s%N)
    local status=0
    # shellcheck disable=SC2086
    timeout "$RUN_LIMIT_S" $SIM "$FILES" $args +engines="$ENGINES" > "$OUT/$name.log" 2> "$OUT/$name.err" || status=$?
    echo "$status $(( ($(date +%s%N) - began) / 1000000 ))" > "$OUT/$name.status"
}

for args in "${PLUSARGS[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge $RUNS ]]; do
        wait -n || true
    done
    run_one "$args" &
done
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# A run passes when the simulator exits 0 and the bench's last line is
# BENCH PASS. A missing status, a crash or a time-out is a failure.
failed=0
for args in "${PLUSARGS[@]}"; do
    name=$(run_name "$args")
    if [[ ! -f "$OUT/$name.status" ]]; then
        echo "FAIL $name: no status"
        failed=$((failed + 1))
        continue
    fi
    read -r status millis < "$OUT/$name.status"
    last=$(tail -n 1 "$OUT/$name.log" 2>/dev/null || true)
    seconds=$(printf '%d.%03d' $((millis / 1000)) $((millis % 1000)))
    if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$OUT/$name.log"; then
        echo "PASS $name ($seconds s)"
    else
        cause=$(grep -h -m 1 -E 'ERROR|BENCH FAIL|FATAL' "$OUT/$name.log" || head -n 1 "$OUT/$name.err")
        echo "FAIL $name ($seconds s, exit $status): ${cause:0:160}"
        failed=$((failed + 1))
    fi
done

echo "bench at $ENGINES engines: $(( ${#PLUSARGS[@]} - failed )) of ${#PLUSARGS[@]} runs passed (logs in $OUT)"
[[ $failed -eq 0 ]]
