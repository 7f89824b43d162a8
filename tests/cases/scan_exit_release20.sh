#!/usr/bin/env bash
# ==============================================================================
# scan_exit_release20.sh
# Scan exit check against the release 2.0 wrappers
# ==============================================================================
set -euo pipefail

usage="usage: scan_exit_release20.sh RELEASE20_NETLIST WORK_DIR CHECK_COMMAND.."
netlist=${1:?$usage}
work=${2:?$usage}
shift 2
[ $# -gt 0 ] || { echo "scan_exit_release20: no check command given"; exit 1; }
mkdir -p "$work"
here=$(dirname "$0")

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The release 2.0 netlist clears scan_seen when test_mode falls. The tied copy
# only ties the nor2 input that brings test_mode to the flop, so the wrappers
# that synthesis gave the rst_n pin clear scan_seen three edges early. The
# release 2.1 copy also moves those inputs to the core reset.
python3 "$here/scan_exit_release21_copy.py" --tie-only "$netlist" "$work/tied.v" > "$work/tied_copy.log" \
    || { tail -3 "$work/tied_copy.log"; exit 1; }
python3 "$here/scan_exit_release21_copy.py" "$netlist" "$work/release21.v" > "$work/release21_copy.log" \
    || { tail -3 "$work/release21_copy.log"; exit 1; }
tail -1 "$work/release21_copy.log"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Each run must reach the exit orders with every chain passing, and fail
# exactly the orders listed.
failures=0
check=("$@")
expect() {
    local case=$1 file=$2 failing=$3 log=$work/$1.log
    "${check[@]}" --netlist "$file" --work "$work/$case" > "$log" 2>&1 || true
    local found
    found=$(sed -n -E 's/^exit order [0-9]+  (.+)  FAIL, [0-9]+ selects or unknowns$/\1/p' "$log" | paste -sd ';' -)
    if [ "$(grep -Ec '^chain [0-9]+ +length +[0-9]+ +pass ' "$log")" -ne 8 ] \
        || [ "$(grep -Ec '^exit order [0-9]+  .+  (pass|FAIL, [0-9]+ selects or unknowns)$' "$log")" -ne 6 ] \
        || grep -q "FAIL, a macro latched a select in shift" "$log"; then
        echo "scan_exit_release20: FAIL, the check stopped on the $case netlist for another reason"
        tail -5 "$log"
        failures=$((failures + 1))
    elif [ "$found" != "$failing" ]; then
        echo "scan_exit_release20: FAIL, the $case netlist failed the orders '${found}', expected '${failing}'"
        failures=$((failures + 1))
    else
        grep -E "^exit order [0-9]+  " "$log"
        echo "scan_exit_release20: the $case netlist failed the orders '${failing:-none}', as expected"
    fi
}

expect release20 "$netlist"          "scan_en, test_mode, reset;test_mode, scan_en, reset;test_mode, reset, scan_en"
expect tied      "$work/tied.v"      "scan_en, test_mode, reset;test_mode, scan_en, reset"
expect release21 "$work/release21.v" ""
exit $((failures != 0))
