#!/usr/bin/env bash
# ==============================================================================
# floorplan_pin_swap.sh
# Floorplan check against a DEF with two pins swapped
# ==============================================================================
set -euo pipefail

placed=${1:?usage: floorplan_pin_swap.sh PLACED_DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# in_i[9] and in_q[9] trade places on the north edge.
python3 - "$placed" "$work/swapped.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
places = {}
for name in ("in_i[9]", "in_q[9]"):
    entry = re.search(r"\n    - " + re.escape(name) + r" .*?;", pins, re.S)
    places[name] = (entry.group(0), re.search(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)", entry.group(0)).group(0))
first, second = places["in_i[9]"], places["in_q[9]"]
swapped = pins.replace(first[0], first[0].replace(first[1], "@FIRST@"))
swapped = swapped.replace(second[0], second[0].replace(second[1], first[1]))
swapped = swapped.replace("@FIRST@", second[1])
open(sys.argv[2], "w").write(text.replace(pins, swapped))
PYTHON

if DEF_FILE="$work/swapped.def" openroad -exit -no_splash scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
    echo "floorplan_pin_swap: FAIL, the check passed a DEF with in_i[9] and in_q[9] swapped"
    exit 1
fi
if ! grep -q "^MISS  north pin order" "$work/check.log"; then
    echo "floorplan_pin_swap: FAIL, the check stopped for another reason"
    tail -20 "$work/check.log"
    exit 1
fi
grep "^MISS" "$work/check.log"
echo "floorplan_pin_swap: the check refused the swapped pins"
