#!/usr/bin/env bash
# ==============================================================================
# handoff_model_shift_missing.sh
# Top read-back without one shift model
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_model_shift_missing.sh HANDOFF_DIR"
handoff=$(realpath "${1:?$usage}")
: "${STA:?$usage}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir "$work/base"
for view in "$handoff"/*; do ln -s "$view" "$work/base/"; done
rm "$work/base/nleq_shift_ff_n40C_1v95.lib"

if scripts/handoff_top.sh "$work/out" "$work/base" > "$work/check.log" 2>&1; then
    tail -5 "$work/check.log"
    echo "handoff_model_shift_missing: FAIL, the check passed without the fast shift model"
    exit 1
fi
if ! grep -q '^handoff_top: FAIL, base has no nleq_shift_ff_n40C_1v95.lib$' "$work/check.log"; then
    tail -20 "$work/check.log"
    echo "handoff_model_shift_missing: FAIL, the check stopped for another reason"
    exit 1
fi
grep '^handoff_top:' "$work/check.log"
echo "handoff_model_shift_missing: the check refused the views without the fast shift model"
