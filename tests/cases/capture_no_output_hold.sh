#!/usr/bin/env bash
# ==============================================================================
# capture_no_output_hold.sh
# Read capture check against a macro without output hold
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' capture_no_output_hold.sh SPEF_STEM WORK_DIR"
[ -n "${STA:-}" ] || { echo "$usage"; exit 1; }
spef_stem=${1:?$usage}
work=${2:?$usage}
mkdir -p "$work"
read -ra sta <<< "$STA"

# With no hold at dout0, every capture register clocked after its macro is
# short, and the check must say so.
corner=ss_100C_1v60
if CORNER=$corner SPEF_FILE="${spef_stem}_$corner.spef" OUTPUT_HOLD_NS=0.0 REPORT_FILE="$work/$corner.rpt" \
        "${sta[@]}" scripts/capture_skew.tcl > "$work/$corner.log" 2>&1; then
    tail -3 "$work/$corner.rpt"
    echo "capture_no_output_hold: FAIL, the check passed a macro without output hold"
    exit 1
fi
if ! grep -q "wrappers short of the output hold" "$work/$corner.rpt"; then
    tail -5 "$work/$corner.log"
    echo "capture_no_output_hold: FAIL, the check stopped for another reason"
    exit 1
fi
tail -1 "$work/$corner.rpt"
echo "capture_no_output_hold: the check refused a macro without output hold"
