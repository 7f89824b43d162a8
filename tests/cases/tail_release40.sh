#!/usr/bin/env bash
# ==============================================================================
# tail_release40.sh
# Burst tail bench against the release 4.0 RTL
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' tail_release40.sh OUT_DIR"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
mkdir -p "$work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.."
read -ra sim <<< "$SIM"
release="release 4.0"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)

# ------------------------------------------------------------------------------
# Release 4.0 sources
# ------------------------------------------------------------------------------

# rtl/ with tests/cases/tail_release40.patch, which takes the mend back
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
cp --parents $files "$work/rtl/"
patch --quiet --no-backup-if-mismatch -d "$work/rtl" -p1 < tests/cases/tail_release40.patch \
    || { echo "tail_release40: FAIL, the patch does not apply to rtl/"; exit 1; }
{
    printf '%s\n' tb/macros/*.v
    for file in $files; do echo "$work/rtl/$file"; done
    echo model/nleq_model_pkg.sv
    echo tests/bench/nleq_tail_tb.sv
} > "$work/files.f"

# ------------------------------------------------------------------------------
# Run at six terms
# ------------------------------------------------------------------------------

log=$work/c6.log
timeout 300 "${sim[@]}" -f "$work/files.f" --top nleq_tail_tb --seed 1 --timescale 1ns/1ps \
    +period_ns="$period" < /dev/null > "$log" 2>&1 || true

if [ "$(tail -1 "$log")" != 'BENCH FAIL' ] || ! grep -qx 'nleq_tail: FAIL' "$log"; then
    tail -3 "$log"
    echo "tail_release40: FAIL, the bench did not end with nleq_tail: FAIL and BENCH FAIL on $release"
    exit 1
fi
if grep -Eiq '^%?(error|fatal).*(reached|watchdog)' "$log"; then
    grep -Ei '^%?(error|fatal).*(reached|watchdog)' "$log"
    echo "tail_release40: FAIL, the run did not reach every check"
    exit 1
fi

# Checks 1 to 3 must each fail at N = 2 or 3 and nothing may fail elsewhere
errors=$(grep -Ei '^%?(error|fatal)' "$log" | sed 's/^[^:]*:[^:]*:[0-9]*: //')
others=$(echo "$errors" | grep -Ev '^nleq_tail: check [123], N [23][,:]' || true)
if [ -n "$others" ]; then
    echo "$others"
    echo "tail_release40: FAIL, the bench refused $release on other grounds than checks 1 to 3 at N = 2 or 3"
    exit 1
fi
for check in 1 2 3; do
    if ! echo "$errors" | grep -Eq "^nleq_tail: check $check, N [23][,:]"; then
        echo "tail_release40: FAIL, check $check passed on $release"
        exit 1
    fi
done
echo "$errors"
sed -n 's/^nleq_tail: result /  /p' "$log"
echo "tail_release40: the bench refused $release on checks 1 to 3 at N = 2 and 3"
