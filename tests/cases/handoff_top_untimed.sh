#!/usr/bin/env bash
# ==============================================================================
# handoff_top_untimed.sh
# Top read-back against functional constraints without port delays
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_top_untimed.sh HANDOFF_DIR"
handoff=$(realpath "${1:?$usage}")
: "${STA:?$usage}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The views are linked, and every port delay is taken out of a copy of the
# functional constraints, which leaves the port groups untimed on both sides.
mkdir "$work/base"
for view in "$handoff"/*; do ln -s "$view" "$work/base/"; done
rm "$work/base/nleq_func.sdc"
grep -vE '^set_(input|output)_delay ' "$handoff/nleq_func.sdc" > "$work/base/nleq_func.sdc"
if cmp -s "$handoff/nleq_func.sdc" "$work/base/nleq_func.sdc"; then
    echo "handoff_top_untimed: FAIL, no port delay to take out of $handoff/nleq_func.sdc"
    exit 1
fi

if scripts/handoff_top.sh "$work/out" "$work/base" > "$work/check.log" 2>&1; then
    tail -5 "$work/check.log"
    echo "handoff_top_untimed: FAIL, the read-back passed constraints without port delays"
    exit 1
fi
if ! grep -q ' untimed FAIL$' "$work/out/results.txt"; then
    tail -20 "$work/check.log"
    echo "handoff_top_untimed: FAIL, the read-back stopped for another reason"
    exit 1
fi
echo "handoff_top_untimed: $(grep -c ' untimed FAIL$' "$work/out/results.txt") port group lines untimed on both sides refused"
