#!/usr/bin/env bash
# ==============================================================================
# mask_change_moved_cell.sh
# Mask change list against a layout with one cell moved
# ==============================================================================
set -euo pipefail

usage="usage: PYTHON_EXE=.. mask_change_moved_cell.sh GDS WORK_DIR"
layout=${1:?$usage}
work=${2:?$usage}
: "${PYTHON_EXE:?$usage}"
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Copy with one cell moved
# ------------------------------------------------------------------------------

# The logic cell nearest the centre of the block is moved by one site (0.46 um).
# A copy newer than the layout and this script is used again.
moved="$work/moved.gds"
if [[ ! -s $moved || $moved -ot $layout || $moved -ot $0 || ! -s $work/moved.txt ]]; then
    rm -f "$moved" "$work/moved.txt"
    "$PYTHON_EXE" - "$layout" "$moved" "$work/moved.txt" <<'PYTHON'
import re
import sys

import klayout.db as db

source, target, record = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell("nleq")
if top is None:
    sys.exit(f"mask_change_moved_cell: FAIL, no cell nleq in {source}")

physical = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|conb)")
centre = top.bbox().center()
chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sky130_fd_sc_hd__") or physical.search(name):
        continue
    distance = instance.bbox().center().distance(centre)
    if chosen is None or distance < chosen[0]:
        chosen = (distance, instance)
if chosen is None:
    sys.exit(f"mask_change_moved_cell: FAIL, no logic cell in {source}")

instance = chosen[1]
before = instance.bbox().to_dtype(layout.dbu)
instance.transform(db.Trans(round(0.46 / layout.dbu), 0))
after = instance.bbox().to_dtype(layout.dbu)
layout.write(target)
with open(record, "w") as out:
    print(instance.cell.name, before.left, before.bottom, after.right, after.top, file=out)
print(f"moved.gds: {instance.cell.name} at ({before.left:.3f}, {before.bottom:.3f}) moved by 0.46 um in x")
PYTHON
fi
read -r cell left bottom right top < "$work/moved.txt"

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

status=0
"$PYTHON_EXE" "$root/scripts/mask_changes.py" "$layout" "$moved" --report "$work/report.txt" \
    > "$work/compare.log" 2>&1 || status=$?
if [[ $status -eq 0 ]]; then
    echo "mask_change_moved_cell: FAIL, the change list passed a layout with $cell moved"
    exit 1
fi
if [[ $status -ne 1 ]]; then
    echo "mask_change_moved_cell: FAIL, the change list stopped with status $status"
    tail -20 "$work/compare.log"
    exit 1
fi

# A base layer must differ within the cell's old and new place, and the cell's
# own texts must be found moved.
"$PYTHON_EXE" - "$work/report.txt" "$left" "$bottom" "$right" "$top" <<'PYTHON'
import re
import sys

report = open(sys.argv[1]).read()
left, bottom, right, top = map(float, sys.argv[2:6])
number = r"(-?[\d.]+)"
row = re.compile(r"^  (\S+) +(\d+/\d+) +base +(\d+) +[\d.]+  \(" + number + ", " + number + r"\) to \("
                 + number + ", " + number + r"\)$", re.M)
inside = [found.group(1) for found in row.finditer(report)
          if float(found.group(4)) >= left - 0.01 and float(found.group(5)) >= bottom - 0.01
          and float(found.group(6)) <= right + 0.01 and float(found.group(7)) <= top + 0.01]
if not inside:
    sys.exit("mask_change_moved_cell: FAIL, no base layer differs within the moved cell")
if not re.search(r"^  REFUSED  base layers differ: ", report, re.M):
    sys.exit("mask_change_moved_cell: FAIL, the verdict names no base layer")
texts = report.split("Texts that differ")[1].split("\n\n")[0]
if "\n  none," in texts:
    sys.exit("mask_change_moved_cell: FAIL, no text of the moved cell was found moved")
print(f"base layers that differ within the moved cell: {' '.join(inside)}")
PYTHON
grep "REFUSED" "$work/report.txt"
echo "mask_change_moved_cell: the change list refused the layout with $cell moved"
