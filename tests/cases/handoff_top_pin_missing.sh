#!/usr/bin/env bash
# ==============================================================================
# handoff_top_pin_missing.sh
# Top read-back against a LEF with one pin removed
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_top_pin_missing.sh HANDOFF_DIR"
handoff=$(realpath "${1:?$usage}")
: "${STA:?$usage}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The views are linked, and in_i[9] is cut out of a copy of the LEF.
mkdir "$work/base"
for view in "$handoff"/*; do ln -s "$view" "$work/base/"; done
rm "$work/base/nleq.lef"
awk '/^  PIN in_i\[9\]$/ { skip = 1 } !skip { print } /^  END in_i\[9\]$/ { skip = 0 }' \
    "$handoff/nleq.lef" > "$work/base/nleq.lef"
if grep -q 'PIN in_i\[9\]' "$work/base/nleq.lef" || ! grep -q 'PIN in_i\[8\]' "$handoff/nleq.lef"; then
    echo "handoff_top_pin_missing: FAIL, the pin could not be cut out of $handoff/nleq.lef"
    exit 1
fi

if scripts/handoff_top.sh "$work/out" "$work/base" > "$work/check.log" 2>&1; then
    tail -5 "$work/check.log"
    echo "handoff_top_pin_missing: FAIL, the check passed a LEF without in_i[9]"
    exit 1
fi
if ! grep -q '^FAIL  198 netlist port bits, 1 without a LEF pin in_i\[9\]' "$work/check.log"; then
    tail -20 "$work/check.log"
    echo "handoff_top_pin_missing: FAIL, the check stopped for another reason"
    exit 1
fi
grep -E '^(FAIL|handoff_top:)' "$work/check.log"
echo "handoff_top_pin_missing: the check refused the LEF without in_i[9]"
