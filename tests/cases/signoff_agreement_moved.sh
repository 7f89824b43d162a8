#!/usr/bin/env bash
# ==============================================================================
# signoff_agreement_moved.sh
# Parasitics and clock comparisons against a moved clock figure and a raised resistance
# ==============================================================================
set -euo pipefail

usage="usage: signoff_agreement_moved.sh DATABASE_DIR SIGNOFF_RUN_DIR PERIOD"
database=$(realpath "${1:?$usage}")
run=$(realpath "${2:?$usage}")
period=${3:?$usage}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The sign-off's mean clk arrival at tt_025C_1v80 moved 6 ps later
python3 - "$run/report.json" "$work/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["clock_arrival_clk_func_tt_025C_1v80_ns"] += 0.006
json.dump(report, open(sys.argv[2], "w"))
PY
if python3 scripts/signoff_agreement.py \
        --flow "$database/reports/final_$period.rpt" "$database/reports/final_clocks.rpt" \
        --handoff "$database/reports/extract_$period.rpt" "$database/reports/extract_clocks.rpt" \
        --signoff "$work/report.json" > "$work/clocks.log" 2>&1; then
    cat "$work/clocks.log"
    echo "signoff_agreement_moved: FAIL, the clock comparison passed a figure moved by 6 ps"
    exit 1
fi
if ! grep -qE '^clk +tt_025C_1v80 .* FAIL$' "$work/clocks.log"; then
    cat "$work/clocks.log"
    echo "signoff_agreement_moved: FAIL, the clock comparison stopped for another reason"
    exit 1
fi
grep FAIL "$work/clocks.log"

# Every resistor of the first leaf net of the clk tree raised by 2% in a copy of
# the sign-off's slow-corner SPEF
net=$(grep -m1 '^clknet_leaf_[0-9]*_clk$' "$database/reports/extract_clock_nets.txt")
[ -n "$net" ] || { echo "signoff_agreement_moved: FAIL, no clk leaf net listed"; exit 1; }
awk -v net="$net" '
    /^\*NAME_MAP/ { names = 1 }
    names && $2 == net { index_name = $1 }
    /^\*D_NET / { inside = ($2 == index_name || $2 == net) }
    /^\*RES/ { resistors = inside; print; next }
    /^\*END/ { resistors = 0; inside = 0 }
    resistors && NF == 4 { $4 = $4 * 1.02; raised++ }
    { print }
    END { if (!raised) exit 3 }' "$run/parasitics/ss_100C_1v60.spef" > "$work/ss_100C_1v60.spef" \
    || { echo "signoff_agreement_moved: FAIL, no resistor of $net found"; exit 1; }
if python3 scripts/spef_compare.py "$work/ss_100C_1v60.spef" "$database/final/extract/nleq_ss_100C_1v60.spef" \
        --clock-nets "$database/reports/extract_clock_nets.txt" --ports --tolerance 0.01 --summary \
        > "$work/spef.log" 2>&1; then
    cat "$work/spef.log"
    echo "signoff_agreement_moved: FAIL, the parasitics comparison passed $net with 2% more resistance"
    exit 1
fi
if ! grep -qE "^$net .* FAIL$" "$work/spef.log"; then
    cat "$work/spef.log"
    echo "signoff_agreement_moved: FAIL, the parasitics comparison stopped for another reason"
    exit 1
fi
grep -E "FAIL" "$work/spef.log"
echo "signoff_agreement_moved: both comparisons refused their moved input"
