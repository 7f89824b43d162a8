#!/usr/bin/env bash
# ==============================================================================
# handoff_signoff_release30.sh
# Read-back on the sign-off's SPEF against views written as release 3.0 wrote them
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_signoff_release30.sh HANDOFF_DIR SIGNOFF_SPEF_DIR"
handoff=$(realpath "${1:?$usage}")
spef_dir=$(realpath "${2:?$usage}")
: "${STA:?$usage}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Views written from the routing stage's own parasitics, as release 3.0 wrote
# them, must be refused once the block is timed on the sign-off's SPEF.
if scripts/handoff_top.sh "$work/out" "$handoff=$spef_dir" > "$work/check.log" 2>&1; then
    tail -5 "$work/check.log"
    echo "handoff_signoff_release30: FAIL, the read-back passed the views written as release 3.0 wrote them on the sign-off's SPEF"
    exit 1
fi
if ! grep -q "^handoff_top: FAIL, a port group of the model differs from the block by more than" "$work/check.log"; then
    tail -20 "$work/check.log"
    echo "handoff_signoff_release30: FAIL, the read-back stopped for another reason"
    exit 1
fi
grep -E ' FAIL$' "$work/out/results.txt" | sort -k10,10gr | head -5
grep -E 'INFO  largest difference' "$work/out/results.txt"
echo "handoff_signoff_release30: the read-back refused the views written as release 3.0 wrote them on the sign-off's SPEF," \
     "$(grep -c ' FAIL$' "$work/out/results.txt") port group lines over the tolerance"
