#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_floorplan.sh : floorplan check, and its rejection of broken copies
# ---------------------------------------------------------------------------
# The check runs on the placed design and must pass. It then runs on two
# copies that break one rule each and must fail there, on that rule alone:
# smp_data[0] and smp_data[1] swapped on the south edge, and the first
# metric bank turned back so that its pins face away from the channel.
set -euo pipefail

def=$1
chains=$2
work=$3
here=$(dirname "$0")
mkdir -p "$work"

check() {
    DEF=$1 CHAINS=$chains ${OPENROAD:-openroad} -exit -no_init -no_splash \
        "$here/check_floorplan.tcl" > "$2" 2>&1
}

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------
if ! check "$def" "$work/placed.log"; then
    grep -E '^(FAIL|floorplan check)' "$work/placed.log" || tail -20 "$work/placed.log"
    exit 1
fi
grep -E '^(PASS|FAIL)' "$work/placed.log"

# ---------------------------------------------------------------------------
# Broken copies
# ---------------------------------------------------------------------------
python3 - "$def" "$work" <<'PYTHON'
import re
import sys

source, work = sys.argv[1], sys.argv[2]
text = open(source).read()

# Swap the placed positions of two neighbouring south-edge pins
place = r'(- {name} \+ NET .*?\+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \))'
first = re.search(place.format(name=re.escape('smp_data[0]')), text, re.S)
second = re.search(place.format(name=re.escape('smp_data[1]')), text, re.S)
if not first or not second:
    sys.exit('pins smp_data[0] and smp_data[1] not found in the DEF')
swapped = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
           + first.group(2) + text[second.end(2):])
open(f'{work}/pins_swapped.def', 'w').write(swapped)

# Turn the first metric bank from mirrored (FN) back to north. A derivative
# holds the detector one level down, as u_detector.
bank = re.search(r'(- (?:\w+\\?\.)?u_store\\?\.g_bank\\\[0\\\]\S* fakeram7_64x256 \+ \w+ \( -?\d+ -?\d+ \) )FN', text)
if not bank:
    sys.exit('metric bank 0 is not mirrored in the DEF')
open(f'{work}/bank_turned.def', 'w').write(text[:bank.end(1)] + 'N' + text[bank.end():])
PYTHON

status=0
for case in pins_swapped:south_order bank_turned:macro_bank; do
    name=${case%%:*}
    rule=${case##*:}
    if check "$work/$name.def" "$work/$name.log"; then
        echo "FAIL   check_$name        the check passed a broken design"
        status=1
    elif [ "$(grep -c '^FAIL' "$work/$name.log")" -ne 1 ] || ! grep -q "^FAIL   $rule " "$work/$name.log"; then
        echo "FAIL   check_$name        expected $rule alone to fail:"
        grep '^FAIL' "$work/$name.log" || tail -5 "$work/$name.log"
        status=1
    else
        echo "PASS   check_$name        rejected by $rule"
    fi
done
exit $status
