#!/usr/bin/env bash
# ==============================================================================
# power_table_row_lost.sh
# Power breakdown against a table with one macro row lost
# ==============================================================================
set -euo pipefail

run=${1:?usage: power_table_row_lost.sh SIGNOFF_RUN_DIR}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

total=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" "$run/report.json")
awk -F'\t' '!dropped && $2 ~ /^sky130_sram_/ { dropped = 1; next } { print }' \
    "$run/power/instances.tsv" > "$work/instances.tsv"

if python3 scripts/power_breakdown.py --power "$work/instances.tsv" --groups "$run/power/clocks.log" \
       --netlist "$run/layout/final.v" --macro-mw 6 --total-mw "$total" > "$work/breakdown.log" 2>&1; then
    echo "power_table_row_lost: FAIL, the breakdown summed a table with one macro missing"
    exit 1
fi
if ! grep -q "the table sums to .* mW, the run reported" "$work/breakdown.log"; then
    cat "$work/breakdown.log"
    echo "power_table_row_lost: FAIL, the breakdown stopped for another reason"
    exit 1
fi
echo "power_table_row_lost: refused as expected: $(tail -1 "$work/breakdown.log")"
