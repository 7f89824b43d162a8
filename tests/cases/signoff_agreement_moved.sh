#!/usr/bin/env bash
# ==============================================================================
# signoff_agreement_moved.sh
# Parasitics and clock comparisons against moved figures and altered nets
# ==============================================================================
set -euo pipefail

usage="usage: signoff_agreement_moved.sh DATABASE_DIR SIGNOFF_RUN_DIR PERIOD"
database=$(realpath "${1:?$usage}")
run=$(realpath "${2:?$usage}")
period=${3:?$usage}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    [ -f "$2" ] && cat "$2"
    echo "signoff_agreement_moved: FAIL, $1"
    exit 1
}

# The sign-off's mean clk arrival at tt_025C_1v80 moved 3 ps later, then 3 ps earlier
for shift in 0.003 -0.003; do
    python3 - "$run/report.json" "$work/report.json" "$shift" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["clock_arrival_clk_func_tt_025C_1v80_ns"] += float(sys.argv[3])
json.dump(report, open(sys.argv[2], "w"))
PY
    if python3 scripts/signoff_agreement.py \
            --flow "$database/reports/final_$period.rpt" "$database/reports/final_clocks.rpt" \
            --handoff "$database/reports/extract_$period.rpt" "$database/reports/extract_means.txt" \
            --signoff "$work/report.json" > "$work/clocks.log" 2>&1; then
        fail "the clock comparison passed a figure moved by $shift ns" "$work/clocks.log"
    fi
    grep -qE '^clk +tt_025C_1v80 .* FAIL$' "$work/clocks.log" \
        || fail "the clock comparison stopped for another reason" "$work/clocks.log"
    grep FAIL "$work/clocks.log" | head -1
done

# A copy of the sign-off's slow-corner SPEF with one leaf net of the clk tree
# changed, every resistor raised by 2% (raise), or its first two resistors'
# values swapped and the two lines moved to the net's end (swap), which keeps
# the net's totals
net=$(grep -m1 '^clknet_leaf_[0-9]*_clk$' "$database/reports/extract_clock_nets.txt" || true)
[ -n "$net" ] || fail "no clk leaf net listed"
for change in raise swap; do
    awk -v net="$net" -v change="$change" '
        /^\*NAME_MAP/ { names = 1 }
        names && $2 == net { index_name = $1 }
        /^\*D_NET / { inside = ($2 == index_name || $2 == net) }
        /^\*RES/ { resistors = inside; count = 0; print; next }
        /^\*END/ {
            if (resistors && change == "swap") { print first_line; print second_line }
            resistors = 0; inside = 0
        }
        resistors && NF == 4 {
            count++
            if (change == "raise") { $4 = $4 * 1.02; altered++ }
            else if (count == 1) { first = $0; next }
            else if (count == 2) {
                split(first, one, " "); if (one[4] == $4) exit 4
                second_line = one[1] " " one[2] " " one[3] " " $4; first_line = $1 " " $2 " " $3 " " one[4]
                altered++; next
            }
        }
        { print }
        END { if (!altered) exit 3 }' "$run/parasitics/ss_100C_1v60.spef" > "$work/ss_100C_1v60.spef" \
        || fail "no resistors of $net to $change"
    if python3 scripts/spef_compare.py "$work/ss_100C_1v60.spef" "$database/final/extract/nleq_ss_100C_1v60.spef" \
            --clock-nets "$database/reports/extract_clock_nets.txt" --ports --tolerance 0.01 --same-body --summary \
            > "$work/spef.log" 2>&1; then
        fail "the parasitics comparison passed $net with its resistors changed ($change)" "$work/spef.log"
    fi
    if [ "$change" = raise ]; then
        grep -qE "^$net .* FAIL$" "$work/spef.log" || fail "the comparison refused the raise for another reason" "$work/spef.log"
    else
        grep -q "^files differ at line" "$work/spef.log" || fail "the comparison refused the swap for another reason" "$work/spef.log"
        ! grep -qE "^$net .* FAIL$" "$work/spef.log" || fail "the swap changed the totals of $net" "$work/spef.log"
    fi
    grep -E "FAIL|^files differ" "$work/spef.log" | head -2
done

# A clock net listing with a name that neither file holds, then one that names no net
{ cat "$database/reports/extract_clock_nets.txt"; echo "clknet_leaf_99999_clk"; } > "$work/lost.txt"
if python3 scripts/spef_compare.py "$run/parasitics/ss_100C_1v60.spef" "$database/final/extract/nleq_ss_100C_1v60.spef" \
        --clock-nets "$work/lost.txt" --ports --tolerance 0.01 --summary > "$work/lost.log" 2>&1; then
    fail "the parasitics comparison passed a listed clock net that neither file holds" "$work/lost.log"
fi
grep -q "^clknet_leaf_99999_clk .*missing" "$work/lost.log" || fail "the lost net was refused for another reason" "$work/lost.log"
head -1 "$database/reports/extract_clock_nets.txt" > "$work/empty.txt"
status=0
python3 scripts/spef_compare.py "$run/parasitics/ss_100C_1v60.spef" "$database/final/extract/nleq_ss_100C_1v60.spef" \
    --clock-nets "$work/empty.txt" --ports --tolerance 0.01 --summary > "$work/empty.log" 2>&1 || status=$?
[ "$status" -eq 2 ] || fail "the parasitics comparison gave $status on a listing of no clock net" "$work/empty.log"
grep "FAIL" "$work/lost.log" | head -1
cat "$work/empty.log"
echo "signoff_agreement_moved: every moved figure and altered net was refused"
