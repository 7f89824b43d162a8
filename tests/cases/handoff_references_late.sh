#!/usr/bin/env bash
# ==============================================================================
# handoff_references_late.sh
# Reference register check against a register 11 ps after its mean
# ==============================================================================
set -euo pipefail

usage="usage: handoff_references_late.sh REFERENCE_LISTING"
listing=$(realpath "${1:?$usage}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The first clk line's reference put 11 ps after its mean
awk '$1 == "clk" && !moved { $4 = sprintf("%.4f", $3 + 0.011); $5 = sprintf("%+.4f", 0.011); moved = 1 }
     { print } END { if (!moved) exit 3 }' "$listing" > "$work/late.txt" \
    || { echo "handoff_references_late: FAIL, no clk line in $listing"; exit 1; }
status=0
python3 scripts/handoff_references.py "$work/late.txt" > "$work/late.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q ' of clk is .* FAIL$' "$work/late.log"; then
    cat "$work/late.log"
    echo "handoff_references_late: FAIL, the check gave $status on a register 11 ps late"
    exit 1
fi
grep FAIL "$work/late.log" | head -1
echo "handoff_references_late: the late register was refused"
