#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state reset check of the detector
# ============================================================================
#
# usage: SIM="<simulator command>" scripts/four_state.sh [RTL folder]
#        scripts/four_state.sh "<simulator command>" [RTL folder]
#
# The simulator command comes from tools/ and takes a file list as its last
# argument. A RTL folder other than rtl/ runs the same check on a copy, which
# is how a copy with one reset taken out is shown to fail. ENGINES, with TOP
# and TOP_FILE for a derivative's top, runs it at another engine count.

set -euo pipefail
cd "$(dirname "$0")/.."

SIM="${SIM:-${1:-}}"
if [[ $# -gt 0 && "$1" == "$SIM" ]]; then
    shift
fi
RTL_DIR="${1:-rtl}"
OUT="${OUT:-build/verif/four_state}"
ENGINES="${ENGINES:-3}"
TOP="${TOP:-trellis_detector}"
TOP_FILE="${TOP_FILE:-}"
CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

if [[ -z "$SIM" ]]; then
    echo "four_state: no simulator command (set SIM or give it as the first argument)" >&2
    exit 1
fi
for file in "$CELLS" tb/four_state_tb.sv models/fakeram7_64x256.sv design.json $TOP_FILE; do
    if [[ ! -f "$file" ]]; then
        echo "four_state: missing $file" >&2
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
mkdir -p "$OUT"
FILES="$OUT/files.f"
{
    echo "-v $CELLS"
    echo "models/fakeram7_64x256.sv"
    python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f.split("/", 1)[1]) for f in json.load(open("design.json"))["files"]]' \
        "$RTL_DIR"
    if [[ -n "$TOP_FILE" ]]; then
        echo "$TOP_FILE"
    fi
    echo "+define+DUT_MODULE=$TOP"
    echo "tb/four_state_tb.sv"
} > "$FILES"
while read -r line; do
    file="${line#-v }"
    if [[ "$file" == +define+* ]]; then
        continue
    fi
    if [[ ! -f "$file" ]]; then
        echo "four_state: missing $file" >&2
        exit 1
    fi
done < "$FILES"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The verdict is the bench's last line. An exit status of 0 without it, a
# crash or a time-out are failures as well.
LOG="$OUT/four_state.log"
status=0
timeout 600 $SIM "$FILES" +engines="$ENGINES" > "$LOG" 2>&1 || status=$?
grep -E 'ERROR|FOUR-STATE' "$LOG" | head -25 || true
if [[ $status -ne 0 ]]; then
    echo "four_state: FAIL at $ENGINES engines, the simulator exited with $status (log $LOG)"
    exit 1
fi
if ! grep -q '^FOUR-STATE PASS$' "$LOG" || grep -q -E 'ERROR|FOUR-STATE FAIL' "$LOG"; then
    echo "four_state: FAIL at $ENGINES engines (log $LOG)"
    exit 1
fi
echo "four_state: PASS at $ENGINES engines (log $LOG)"
