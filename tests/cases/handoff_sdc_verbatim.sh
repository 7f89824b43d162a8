#!/usr/bin/env bash
# ==============================================================================
# handoff_sdc_verbatim.sh
# Hand-off check against the committed constraints read alone
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_sdc_verbatim.sh HANDOFF_DIR FLOW_REPORT PERIOD"
handoff=$(realpath "${1:?$usage}")
flow_report=${2:?$usage}
period=${3:?$usage}
work=$(mktemp -d)
trap 'rm -rf "$work" "${work}_check"' EXIT

# The views are linked, and the functional constraints replaced by the committed
# file, whose period falls back to the base value without the flow's environment.
for view in "$handoff"/*; do ln -s "$view" "$work/"; done
rm "$work/nleq_func.sdc"
cp constraints/nleq_func.sdc "$work/nleq_func.sdc"

axi_period=$(awk -v period="$period" 'BEGIN { printf "%.4f", 2 * period }')
if scripts/handoff_check.sh "$work" func "$flow_report" "$period" "$axi_period" > "$work.log" 2>&1; then
    cat "$work.log"
    echo "handoff_sdc_verbatim: FAIL, the check passed the committed constraints"
    exit 1
fi
if ! grep -q "^handoff_check: func clock clk has period '12.5786', expected $period" "$work.log"; then
    cat "$work.log"
    echo "handoff_sdc_verbatim: FAIL, the check stopped for another reason"
    exit 1
fi
grep '^handoff_check' "$work.log"
echo "handoff_sdc_verbatim: the check refused the committed constraints"
