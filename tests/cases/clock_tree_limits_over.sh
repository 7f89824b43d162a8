#!/usr/bin/env bash
# ==============================================================================
# clock_tree_limits_over.sh
# Trunk count and mean arrival just over the tree's limits
# ==============================================================================
set -euo pipefail

usage="usage: clock_tree_limits_over.sh COUNT_REPORT SIGNOFF_REPORT_JSON"
count=${1:?$usage}
report=${2:?$usage}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    [ -f "$2" ] && cat "$2"
    echo "clock_tree_limits_over: FAIL, $1"
    exit 1
}

judge() {
    python3 scripts/clock_tree_limits.py "$1" "$2" --clock clk --trunk 180 --arrival 3.15 > "$work/limits.log" 2>&1
}

awk '$1 == "clk" { $2 = 181 } { print }' "$count" > "$work/count.rpt"
judge "$work/count.rpt" "$report" && fail "181 trunk buffers passed" "$work/limits.log"
grep -q '^MISS  clk trunk buffers' "$work/limits.log" || fail "the trunk count was refused for another reason" "$work/limits.log"
grep -m1 '^MISS' "$work/limits.log"

python3 - "$report" "$work/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["clock_arrival_clk_func_ss_100C_1v60_ns"] = 3.1501
json.dump(report, open(sys.argv[2], "w"))
PY
judge "$count" "$work/report.json" && fail "a mean arrival of 3.1501 ns passed" "$work/limits.log"
grep -q '^MISS  clk mean arrival' "$work/limits.log" || fail "the arrival was refused for another reason" "$work/limits.log"
grep -m1 '^MISS' "$work/limits.log"
echo "clock_tree_limits_over: 181 trunk buffers and a mean arrival of 3.1501 ns were refused"
