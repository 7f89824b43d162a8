#!/usr/bin/env bash
# ==============================================================================
# scan_exit_set_lost.sh
# Scan exit check against a lost scan_seen set
# ==============================================================================
set -euo pipefail

usage="usage: scan_exit_set_lost.sh NETLIST WORK_DIR CHECK_COMMAND.."
netlist=${1:?$usage}
work=${2:?$usage}
shift 2
[ $# -gt 0 ] || { echo "scan_exit_set_lost: no check command given"; exit 1; }
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist with the set of one scan_seen lost
# ------------------------------------------------------------------------------

# The cell functions come from the Liberty file beside the cell models that
# the check simulates.
cells=
previous=
for word in "$@"; do
    [ "$previous" = --cells ] && cells=$word
    previous=$word
done
liberty=${cells%/}
liberty=${liberty%/verilog}/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
if [ -z "$cells" ] || [ ! -f "$liberty" ]; then
    echo "scan_exit_set_lost: FAIL, no Liberty file beside the cell models '$cells'"
    exit 1
fi

# The input that carries scan_en into the next state of burst bank 0's
# scan_seen is tied to its value with scan_en low, whatever gates synthesis
# made there, so the register never sets. An equivalence check in function,
# with scan_en held low, cannot see this (design review, section 6, X2).
# Only a check that runs the scan test can refuse it.
wrapper='g_burst_bank[0].u_bank'
python3 "$(dirname "$0")/scan_exit_set_lost.py" --netlist "$netlist" --output "$work/set_lost.v" \
    --liberty "$liberty" --register "$wrapper.scan_seen"

# ------------------------------------------------------------------------------
# Check that must fail
# ------------------------------------------------------------------------------

# Every chain must pass and no macro may latch a select in shift. Burst bank 0
# must show selects or unknowns before the core reset in at least one exit
# order, and no other macro in any.
log=$work/set_lost.log
"$@" --netlist "$work/set_lost.v" --work "$work/set_lost" > "$log" 2>&1 && {
    echo "scan_exit_set_lost: FAIL, the check passed set_lost.v"
    exit 1
}
chains=$(sed -n -E 's/^scan shift: .*, ([0-9]+) chains, .*/\1/p' "$log")
passed=$(grep -Ec '^chain [0-9]+ +length +[0-9]+ +pass ' "$log" || true)
macro="${wrapper//[/\\[}"
macro="${macro//]/\\]}\.u_macro"
selects='[0-9]+ +[0-9]+ +([1-9][0-9]* +[0-9]+|[0-9]+ +[1-9][0-9]*) +[0-9]+ +[0-9]+ +[0-9]+$|[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+ +([1-9][0-9]* +[0-9]+|[0-9]+ +[1-9][0-9]*)$'
others=$(grep -E "^  [^ ]+ +($selects)" "$log" | grep -Ev "^  $macro " | sed -E 's/^ +([^ ]+) .*/\1/' | sort -u | paste -sd ' ' || true)
reason=
if [ -z "$chains" ] || [ "$passed" -ne "$chains" ]; then
    reason="${passed} of ${chains:-no} chains passed"
elif grep -q '^scan shift: FAIL, a macro latched' "$log"; then
    reason="a macro latched a select in shift"
elif ! grep -Eq "^  $macro +($selects)" "$log"; then
    reason="$wrapper.u_macro latched no select in any exit order"
elif [ -n "$others" ]; then
    reason="other macros latched selects in an exit order: $others"
fi
if [ -n "$reason" ]; then
    echo "scan_exit_set_lost: FAIL, the check refused set_lost.v for another reason, $reason"
    tail -3 "$log"
    exit 1
fi
grep -E "^exit order [0-9]+  " "$log"
echo "scan_exit_set_lost: the check refused set_lost.v, $passed of $chains chains passed"
