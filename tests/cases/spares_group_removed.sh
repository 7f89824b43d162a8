#!/usr/bin/env bash
# ==============================================================================
# spares_group_removed.sh
# Spare check against a layout with one group removed
# ==============================================================================
set -euo pipefail

usage="usage: SPARE_PREFIX=.. SPARE_REACH=.. SPARE_SHARE=.. spares_group_removed.sh DEF WORK_DIR"
layout=${1:?$usage}
work=${2:?$usage}
: "${SPARE_PREFIX:?$usage}" "${SPARE_REACH:?$usage}" "${SPARE_SHARE:?$usage}"
mkdir -p "$work"

# The group removed is the one that alone reaches the most logic cells, so that
# some cells are left without any group in reach.
python3 - "$layout" "$work/removed.def" "$SPARE_PREFIX" "$SPARE_REACH" <<'PYTHON'
import math
import re
import sys

source, target, prefix, reach = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
end = text.index("\nEND COMPONENTS", start.end())
entries = [entry for entry in text[start.end():end].split(";") if entry.strip()]

spare = re.compile(re.escape(prefix) + r"_([^_]+)_")
physical = re.compile(r"__(fill|tap|decap|conb|diode)")
groups = {}
logic = []
for entry in entries:
    name, cell = entry.split()[1:3]
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not place:
        continue
    point = (int(place.group(1)), int(place.group(2)))
    found = spare.match(name)
    if found:
        groups.setdefault(found.group(1), []).append(point)
    elif not physical.search(cell) and "sram" not in cell:
        logic.append(point)
if len(groups) < 2 or not logic:
    sys.exit(f"spares_group_removed: FAIL, {len(groups)} groups and {len(logic)} logic cells in {source}")

dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
           for group, points in groups.items()}
alone = {group: 0 for group in centres}
for x, y in logic:
    distances = sorted((math.hypot(x - cx, y - cy) / dbu, group) for group, (cx, cy) in centres.items())
    if distances[1][0] > reach + 10:
        alone[distances[0][1]] += 1
removed = max(sorted(alone), key=lambda group: alone[group])
if not alone[removed]:
    sys.exit("spares_group_removed: FAIL, every logic cell has two groups in reach")

names = set()
kept = []
for entry in entries:
    name = entry.split()[1]
    found = spare.match(name)
    if found and found.group(1) == removed:
        names.add(name)
    else:
        kept.append(entry)
text = text[:start.start()] + f"COMPONENTS {len(kept)} ;\n" + ";".join(kept) + ";" + text[end:]

# The group's tie nets go with it.
nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
nets_end = text.index("\nEND NETS", nets.end())
net_entries = [entry for entry in text[nets.end():nets_end].split(";") if entry.strip()]
net_kept = [entry for entry in net_entries
            if not set(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry.split("+")[0])) & names]
text = text[:nets.start()] + f"NETS {len(net_kept)} ;\n" + ";".join(net_kept) + ";" + text[nets_end:]
open(target, "w").write(text)
print(f"removed.def: group {removed} taken out ({len(names)} cells, {len(net_entries) - len(net_kept)} nets), "
      f"{alone[removed]} logic cells had no other group within {reach + 10:.0f} um")
PYTHON

if DEF_FILE="$work/removed.def" SPARE_REPORT="$work/removed_spares.rpt" \
        openroad -exit -no_splash scripts/check_spares.tcl > "$work/check.log" 2>&1; then
    echo "spares_group_removed: FAIL, the check passed a layout with a group removed"
    exit 1
fi
if ! grep -q "^MISS  reach" "$work/check.log"; then
    echo "spares_group_removed: FAIL, the check stopped for another reason"
    tail -20 "$work/check.log"
    exit 1
fi
grep "^MISS" "$work/check.log"
echo "spares_group_removed: the check refused the layout with a group removed"
