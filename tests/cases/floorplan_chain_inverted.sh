#!/usr/bin/env bash
# ==============================================================================
# floorplan_chain_inverted.sh
# Floorplan check against a chain link with one inverter taken out
# ==============================================================================
set -euo pipefail

placed=${1:?usage: floorplan_chain_inverted.sh PLACED_DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# A scan input driven by an inverter is moved to that inverter's input net, so
# that its link inverts the shifted data once.
python3 - "$placed" "$work/inverted.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
masters = dict(re.findall(r"\n    - (\S+) (\S+)", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]))
start, end = text.index("\nNETS "), text.index("\nEND NETS")
nets = re.findall(r"\n    - .*?;", text[start:end], re.S)
pins = {entry: re.findall(r"\( (\S+) (\S+) \)", entry) for entry in nets}
input_net = {}
for entry, connections in pins.items():
    for inst, pin in connections:
        input_net[(inst, pin)] = entry
chosen = None
for entry, connections in pins.items():
    drivers = [inst for inst, pin in connections if pin == "Y" and re.search(r"__(clk)?inv_\d+$", masters.get(inst, ""))]
    loads = [(inst, pin) for inst, pin in connections if pin == "SCD"]
    if drivers and loads and (drivers[0], "A") in input_net:
        chosen = (entry, loads[0], input_net[(drivers[0], "A")])
        break
if chosen is None:
    sys.exit("floorplan_chain_inverted: no scan input is driven by an inverter in " + sys.argv[1])
entry, (inst, pin), before = chosen
link = f" ( {inst} {pin} )"
moved_from = entry.replace(link, "", 1)
last = before.rindex(")") + 1
moved_to = before[:last] + link + before[last:]
nets_text = text[start:end].replace(entry, moved_from, 1).replace(before, moved_to, 1)
open(sys.argv[2], "w").write(text[:start] + nets_text + text[end:])
print(f"floorplan_chain_inverted: {inst} {pin} moved ahead of its inverter")
PYTHON

if DEF_FILE="$work/inverted.def" openroad -exit -no_splash scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
    echo "floorplan_chain_inverted: FAIL, the check passed a chain with an inverted link"
    exit 1
fi
if ! grep -q "^MISS  scan chain [0-9].* 1 inverted links" "$work/check.log"; then
    echo "floorplan_chain_inverted: FAIL, the check stopped for another reason"
    tail -20 "$work/check.log"
    exit 1
fi
grep "^MISS" "$work/check.log"
echo "floorplan_chain_inverted: the check refused the inverted link"
