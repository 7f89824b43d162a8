#!/usr/bin/env bash
# ==============================================================================
# floorplan_macro_moved.sh
# Macro places check against a reference with one bank moved
# ==============================================================================
set -euo pipefail

placed=${1:?usage: floorplan_macro_moved.sh PLACED_DEF REFERENCE_DEF}
reference=${2:?usage: floorplan_macro_moved.sh PLACED_DEF REFERENCE_DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Kernel bank 0 of the reference moves one placement site (460 units) east.
python3 - "$reference" "$work/moved.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
line = re.compile(r"(\n    - g_kernel_bank\\\[0\\\]\.u_bank\.u_macro \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))")
match = line.search(text)
if not match:
    sys.exit("kernel bank 0 not found in the reference")
moved = match.group(1) + str(int(match.group(2)) + 460) + match.group(3)
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
PYTHON

if DEF_FILE="$placed" MACRO_PLACES_DEF="$work/moved.def" openroad -exit -no_splash scripts/check_floorplan.tcl \
        > "$work/check.log" 2>&1; then
    echo "floorplan_macro_moved: FAIL, the check passed a reference with kernel bank 0 moved"
    exit 1
fi
if ! grep -q "^MISS  macro places kept .*moved: g_kernel_bank\[0\]" "$work/check.log"; then
    echo "floorplan_macro_moved: FAIL, the check stopped for another reason"
    grep "^MISS" "$work/check.log"; tail -3 "$work/check.log"
    exit 1
fi
grep "^MISS" "$work/check.log"
echo "floorplan_macro_moved: the check refused the moved bank"
