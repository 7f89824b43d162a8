#!/usr/bin/env bash
# ==============================================================================
# handoff_changes_moved.sh
# Release comparison of the hand-off files against a moved pin and a moved GDS shape
# ==============================================================================
set -euo pipefail

usage="usage: handoff_changes_moved.sh RELEASE_LIST REVISION HANDOFF_DIR"
release_list=$(realpath "${1:?$usage}")
revision=${2:?$usage}
handoff=$(realpath "${3:?$usage}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The views are linked, and the copies under test differ from them in one
# place: in_i[9]'s first LEF rectangle moved by 1 nm, or the first boundary
# of the GDS moved by one database unit.
refuse() {
    local case=$1 file=$2
    if python3 scripts/handoff_changes.py "$release_list" "$revision" "$work/$case" > "$work/$case.log" 2>&1; then
        cat "$work/$case.log"
        echo "handoff_changes_moved: FAIL, the comparison passed $case"
        exit 1
    fi
    if ! grep -qE "^$file +changed  FAIL$" "$work/$case.log"; then
        cat "$work/$case.log"
        echo "handoff_changes_moved: FAIL, $case was refused for another reason"
        exit 1
    fi
    grep "FAIL" "$work/$case.log"
    echo "handoff_changes_moved: $case refused"
}

mkdir "$work/lef" "$work/gds"
for view in "$handoff"/*; do ln -s "$view" "$work/lef/"; ln -s "$view" "$work/gds/"; done

rm "$work/lef/nleq.lef"
awk '/^  PIN in_i\[9\]$/ { pin = 1 } pin && !moved && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 0.001); moved = 1; $0 = "        " $0 }
     { print }' "$handoff/nleq.lef" > "$work/lef/nleq.lef"
if cmp -s "$handoff/nleq.lef" "$work/lef/nleq.lef"; then
    echo "handoff_changes_moved: FAIL, no rectangle of in_i[9] was moved"
    exit 1
fi
refuse lef nleq.lef

rm "$work/gds/nleq.gds"
python3 - "$handoff/nleq.gds" "$work/gds/nleq.gds" <<'PY'
import struct, sys
data = bytearray(open(sys.argv[1], "rb").read())
position = 0
in_boundary = False
while position + 4 <= len(data):
    length, record = struct.unpack_from(">HB", data, position)
    if record == 0x08:
        in_boundary = True
    elif record == 0x10 and in_boundary:  # XY of the first boundary
        x = struct.unpack_from(">i", data, position + 4)[0]
        struct.pack_into(">i", data, position + 4, x + 1)
        break
    position += length
else:
    sys.exit("no boundary found")
open(sys.argv[2], "wb").write(data)
PY
refuse gds nleq.gds
echo "handoff_changes_moved: both changes refused"
