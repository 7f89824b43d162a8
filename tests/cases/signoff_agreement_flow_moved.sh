#!/usr/bin/env bash
# ==============================================================================
# signoff_agreement_flow_moved.sh
# Flow figures moved past their limits against the sign-off's
# ==============================================================================
set -euo pipefail

usage="usage: signoff_agreement_flow_moved.sh DATABASE_DIR SIGNOFF_RUN_DIR PERIOD"
database=$(realpath "${1:?$usage}")
run=$(realpath "${2:?$usage}")
period=${3:?$usage}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    [ -f "$2" ] && cat "$2"
    echo "signoff_agreement_flow_moved: FAIL, $1"
    exit 1
}

agreement() {
    python3 scripts/signoff_agreement.py \
        --flow "$1" "$2" \
        --handoff "$database/reports/extract_$period.rpt" "$database/reports/extract_means.txt" \
        --signoff "$run/report.json" --flow-setup "$3" \
        --flow-slack-tolerance 0.020 --flow-clock-tolerance 0.010 > "$work/agreement.log" 2>&1
}

timing=$database/reports/final_$period.rpt
clocks=$database/reports/final_clocks.rpt
setup=$database/reports/final_setup_$period.rpt
agreement "$timing" "$clocks" "$setup" || fail "the figures as made do not agree" "$work/agreement.log"

# Setup at the fast corner, hold at the slow corner and the mean clk arrival
# at the slow corner, each moved just past its limit
awk '$3 == "ff_n40C_1v95" { $5 = sprintf("%.3f", $5 + 0.025) } { print }' "$setup" > "$work/setup.rpt"
agreement "$timing" "$clocks" "$work/setup.rpt" && fail "setup at ff_n40C_1v95 moved by 25 ps passed" "$work/agreement.log"
grep -qE '^setup +ff_n40C_1v95 .* FAIL$' "$work/agreement.log" || fail "the setup move was refused for another reason" "$work/agreement.log"
grep FAIL "$work/agreement.log" | head -1

awk '/^Hold at  ss_100C_1v60/ { $5 = sprintf("%.3f", $5 - 0.025) } { print }' "$timing" > "$work/timing.rpt"
agreement "$work/timing.rpt" "$clocks" "$setup" && fail "hold at ss_100C_1v60 moved by 25 ps passed" "$work/agreement.log"
grep -qE '^hold +ss_100C_1v60 .* FAIL$' "$work/agreement.log" || fail "the hold move was refused for another reason" "$work/agreement.log"
grep FAIL "$work/agreement.log" | head -1

awk '$1 == "clk" && $2 == "ss_100C_1v60" { $4 = sprintf("%.3f", $4 + 0.012) } { print }' "$clocks" > "$work/clocks.rpt"
agreement "$timing" "$work/clocks.rpt" "$setup" && fail "the mean clk arrival moved by 12 ps passed" "$work/agreement.log"
grep -qE '^clk +ss_100C_1v60 +flow mean .* FAIL$' "$work/agreement.log" \
    || fail "the clock move was refused for another reason" "$work/agreement.log"
grep FAIL "$work/agreement.log" | head -1

echo "signoff_agreement_flow_moved: every flow figure moved past its limit was refused"
