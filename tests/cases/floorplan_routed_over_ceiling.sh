#!/usr/bin/env bash
# ==============================================================================
# floorplan_routed_over_ceiling.sh
# Routed utilization check against a layout just over its ceiling
# ==============================================================================
# Decap cells do not count towards utilization, so turning some decap_12 cells
# into buf_8 cells of the same size raises the figure without moving a cell.
# The case turns as many as take the layout 0.05 points over the ceiling that
# the check reports for it, and the check must then fail on that line alone.
set -euo pipefail

routed=${1:?usage: floorplan_routed_over_ceiling.sh ROUTED_DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
    DEF_FILE="$1" CHECK_SCOPE=routed openroad -exit -no_splash scripts/check_floorplan.tcl > "$2" 2>&1
}

fail() {
    [ -f "$2" ] && tail -20 "$2"
    echo "floorplan_routed_over_ceiling: FAIL, $1"
    exit 1
}

check "$routed" "$work/layout.log" || fail "the layout itself fails the check" "$work/layout.log"

python3 - "$routed" "$work/layout.log" "$work/over.def" <<'PYTHON'
import math
import re
import sys

routed, log, out = sys.argv[1:]
text = open(log).read()
ceiling = re.search(r"^ok\s+routed utilization ceiling\s+([\d.]+)%, at most ([\d.]+)%", text, re.M)
core = re.search(r"over the core of (\d+) um2", text)
if not ceiling or not core:
    sys.exit("no utilization or core area line in the check's report")
figure, limit = float(ceiling.group(1)), float(ceiling.group(2))
needed = math.ceil((limit - figure + 0.05) / 100.0 * float(core.group(1)) / (5.52 * 2.72))
lines = open(routed).read().split("\n")
changed = 0
in_components = False
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components and changed < needed and " sky130_fd_sc_hd__decap_12 " in line:
        lines[index] = line.replace(" sky130_fd_sc_hd__decap_12 ", " sky130_fd_sc_hd__buf_8 ", 1)
        changed += 1
if changed < needed:
    sys.exit(f"only {changed} of {needed} decap_12 cells found")
open(out, "w").write("\n".join(lines))
print(f"{changed} decap_12 cells turned into buf_8, from {figure:.2f}% against a ceiling of {limit:.2f}%")
PYTHON

if check "$work/over.def" "$work/over.log"; then
    fail "the check passed a layout over its utilization ceiling" "$work/over.log"
fi
misses=$(grep -c "^MISS" "$work/over.log" || true)
grep -q "^MISS  routed utilization ceiling" "$work/over.log" && [ "$misses" -eq 1 ] \
    || fail "the check failed for another reason" "$work/over.log"
grep "^MISS" "$work/over.log"
echo "floorplan_routed_over_ceiling: the layout over its ceiling was refused"
