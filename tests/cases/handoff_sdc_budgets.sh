#!/usr/bin/env bash
# ==============================================================================
# handoff_sdc_budgets.sh
# Hand-off check against constraints with lost or changed port budgets
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_sdc_budgets.sh HANDOFF_DIR FLOW_REPORT PERIOD"
handoff=$(realpath "${1:?$usage}")
flow_report=$(realpath "${2:?$usage}")
period=${3:?$usage}
axi_period=$(awk -v period="$period" 'BEGIN { printf "%.4f", 2 * period }')
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ------------------------------------------------------------------------------
# Bad constraints
# ------------------------------------------------------------------------------

# One copy has no port delay at all; in the other, out_valid keeps the in_*
# budget of 40% of the period in place of its 45%.
for variant in none narrowed; do
    mkdir "$work/$variant"
    for view in "$handoff"/*; do ln -s "$view" "$work/$variant/"; done
    rm "$work/$variant/nleq_func.sdc"
done
grep -vE '^set_(input|output)_delay ' "$handoff/nleq_func.sdc" > "$work/none/nleq_func.sdc"
narrow=$(awk -v period="$period" 'BEGIN { printf "%g", 0.40 * period }')
sed -E "/-max .*\[get_ports \{out_valid\}\]/ s/^set_output_delay [0-9.]+ /set_output_delay $narrow /" \
    "$handoff/nleq_func.sdc" > "$work/narrowed/nleq_func.sdc"
if grep -qE '^set_(input|output)_delay ' "$work/none/nleq_func.sdc" \
   || cmp -s "$handoff/nleq_func.sdc" "$work/narrowed/nleq_func.sdc"; then
    echo "handoff_sdc_budgets: FAIL, the bad constraints could not be made from $handoff/nleq_func.sdc"
    exit 1
fi

# ------------------------------------------------------------------------------
# Checks that must fail
# ------------------------------------------------------------------------------

for variant in none narrowed; do
    log=$work/$variant.log
    if scripts/handoff_check.sh "$work/$variant" func "$flow_report" "$period" "$axi_period" > "$log" 2>&1; then
        cat "$log"
        echo "handoff_sdc_budgets: FAIL, the check passed the constraints with $variant budgets"
        exit 1
    fi
    # Without port delays a worst path that starts or ends at a port may move,
    # so only the narrowed copy must keep the flow's slack.
    case $variant in
        none)     expected='^handoff_budgets: FAIL, 392 of 392 port delays'; other='has period' ;;
        narrowed) expected='^handoff_budgets: FAIL, 1 of 392 port delays'; other='has period|slack differs' ;;
    esac
    if ! grep -qE "$expected" "$log" || grep -qE "$other" "$log"; then
        cat "$log"
        echo "handoff_sdc_budgets: FAIL, the check refused the $variant budgets for another reason"
        exit 1
    fi
    grep '^handoff_budgets' "$log" | tail -2
done
echo "handoff_sdc_budgets: the check refused constraints without port delays and with one budget narrowed"
