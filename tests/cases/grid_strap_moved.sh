#!/usr/bin/env bash
# ==============================================================================
# grid_strap_moved.sh
# Grid comparison against a DEF with one strap moved
# ==============================================================================
set -euo pipefail

base=${1:?usage: grid_strap_moved.sh BASE_DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The first met4 strap segment of the special wiring is moved 10 um to the right.
python3 - "$base" "$work/moved.def" "$work/strap.txt" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
start = text.index("\nSPECIALNETS ")
pattern = re.compile(r"\n\s+(?:NEW|\+ ROUTED) met4 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
strap = pattern.search(text, start)
net = re.findall(r"\n    - (\S+)", text[start:strap.start()])[-1]
x, y, end_x, end_y = strap.group(2, 3, 4, 5)
shift = 10 * units
moved_end = end_x if end_x == "*" else int(end_x) + shift
points = f"( {x} {y} ) ( {end_x} {end_y} )"
moved = strap.group(0).replace(points, f"( {int(x) + shift} {y} ) ( {moved_end} {end_y} )")
open(sys.argv[2], "w").write(text[:strap.start()] + moved + text[strap.end():])
open(sys.argv[3], "w").write(f"{net} {strap.group(1)} {int(x) / units:.3f} {(int(x) + shift) / units:.3f}\n")
print(f"moved the {net} met4 strap at x {int(x) / units:.3f} um by 10 um")
PYTHON
read -r net width before after < "$work/strap.txt"

if scripts/compare_grid.py "$base" "$work/moved.def" > "$work/grid.log" 2>&1; then
    echo "grid_strap_moved: FAIL, the grid comparison passed a strap moved 10 um"
    exit 1
fi
if ! grep -q "^missing in ECO: $net met4 $width STRIPE ( $before " "$work/grid.log" \
    || ! grep -q "^added in ECO: $net met4 $width STRIPE ( $after " "$work/grid.log" \
    || ! grep -q "^FAIL: 2 differences in the power grid" "$work/grid.log"; then
    echo "grid_strap_moved: FAIL, the grid comparison stopped for another reason"
    cat "$work/grid.log"
    exit 1
fi
grep -E "^(missing|added) in ECO|^FAIL" "$work/grid.log"
echo "grid_strap_moved: the grid comparison refused the moved strap"
