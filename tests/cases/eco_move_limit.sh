#!/usr/bin/env bash
# ==============================================================================
# eco_move_limit.sh
# ECO change count against a DEF with one cell moved 25 um
# ==============================================================================
set -euo pipefail

base=${1:?usage: eco_move_limit.sh BASE_DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The first placed logic cell is moved 25 um to the right.
python3 - "$base" "$work/moved.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
start = text.index("\nCOMPONENTS ")
pattern = re.compile(r"\n    - (\S+) sky130_fd_sc_hd__(?!fill|tap|decap|diode)\S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)")
entry = pattern.search(text, start)
x = int(entry.group(2))
moved = entry.group(0).replace(f"( {x} {entry.group(3)} )", f"( {x + 25 * units} {entry.group(3)} )")
open(sys.argv[2], "w").write(text[:entry.start()] + moved + text[entry.end():])
print(f"moved {entry.group(1)} by 25 um")
PYTHON

if python3 eco/count_changes.py "$base" "$work/moved.def" > "$work/count.log" 2>&1; then
    echo "eco_move_limit: FAIL, the count passed a cell moved 25 um"
    exit 1
fi
if ! grep -q "^FAIL: .* moved 25.000 um, over the limit of 20.0 um" "$work/count.log"; then
    echo "eco_move_limit: FAIL, the count stopped for another reason"
    cat "$work/count.log"
    exit 1
fi
grep "^FAIL" "$work/count.log"
echo "eco_move_limit: the count refused the moved cell"
