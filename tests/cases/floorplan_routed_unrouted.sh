#!/usr/bin/env bash
# ==============================================================================
# floorplan_routed_unrouted.sh
# Routed utilization report against a net with its wires cut
# ==============================================================================
set -euo pipefail

routed=${1:?usage: floorplan_routed_unrouted.sh ROUTED_DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The first routed signal net loses its wires and keeps its connections.
python3 - "$routed" "$work/cut.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
entry = re.compile(r"\n    - (\S+) .*?;", re.S)
for match in entry.finditer(text, start):
    body = match.group(0)
    if "+ ROUTED" in body and "+ USE POWER" not in body and "+ USE GROUND" not in body:
        cut = body[:body.index("+ ROUTED")].rstrip() + " ;"
        print(f"wires cut from {match.group(1)}")
        open(sys.argv[2], "w").write(text[:match.start()] + cut + text[match.end():])
        break
else:
    sys.exit("no routed signal net found")
PYTHON

if DEF_FILE="$work/cut.def" CHECK_SCOPE=routed openroad -exit -no_splash scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
    echo "floorplan_routed_unrouted: FAIL, the check passed a DEF with one net unrouted"
    exit 1
fi
if ! grep -q "^MISS  routed nets .* 1 of" "$work/check.log"; then
    echo "floorplan_routed_unrouted: FAIL, the check stopped for another reason"
    tail -20 "$work/check.log"
    exit 1
fi
grep "^MISS" "$work/check.log"
echo "floorplan_routed_unrouted: the check refused the unrouted net"
