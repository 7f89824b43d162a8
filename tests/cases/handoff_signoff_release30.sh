#!/usr/bin/env bash
# ==============================================================================
# handoff_signoff_release30.sh
# Read-back on the sign-off's SPEF against views written as release 3.0 wrote them
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_signoff_release30.sh HANDOFF_DIR RELEASE_LIST SIGNOFF_SPEF_DIR"
handoff=$(realpath "${1:?$usage}")
release_list=$(realpath "${2:?$usage}")
spef_dir=$(realpath "${3:?$usage}")
: "${STA:?$usage}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The views under test must be release 3.0's own: their SPEF files and timing
# models equal the release's byte for byte.
python3 scripts/handoff_changes.py "$release_list" c10 "$handoff" > "$work/changes.txt" || true
for view in nleq_ss_100C_1v60.spef nleq_tt_025C_1v80.spef nleq_ff_n40C_1v95.spef \
            nleq_func_ss_100C_1v60.lib nleq_func_tt_025C_1v80.lib nleq_func_ff_n40C_1v95.lib \
            nleq_shift_ss_100C_1v60.lib nleq_shift_tt_025C_1v80.lib nleq_shift_ff_n40C_1v95.lib; do
    if ! grep -qE "^$view +unchanged$" "$work/changes.txt"; then
        cat "$work/changes.txt"
        echo "handoff_signoff_release30: FAIL, $view differs from release 3.0's, so the case does not test its views"
        exit 1
    fi
done
echo "handoff_signoff_release30: the SPEF files and the six models equal release 3.0's"

# The read-back must refuse them once the block is timed on the sign-off's SPEF.
if scripts/handoff_top.sh "$work/out" "$handoff=$spef_dir" > "$work/check.log" 2>&1; then
    tail -5 "$work/check.log"
    echo "handoff_signoff_release30: FAIL, the read-back passed release 3.0's views on the sign-off's SPEF"
    exit 1
fi
if ! grep -q "^handoff_top: FAIL, a port group of the model differs from the block by more than" "$work/check.log"; then
    tail -20 "$work/check.log"
    echo "handoff_signoff_release30: FAIL, the read-back stopped for another reason"
    exit 1
fi
grep -E ' FAIL$' "$work/out/results.txt" | sort -k10,10gr | head -5
grep -E 'INFO  largest difference' "$work/out/results.txt"
echo "handoff_signoff_release30: the read-back refused release 3.0's views on the sign-off's SPEF," \
     "$(grep -c ' FAIL$' "$work/out/results.txt") port group lines over the tolerance"
