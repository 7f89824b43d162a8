#!/usr/bin/env bash
# ==============================================================================
# tail_first_wait.sh
# Burst tail bench against an always waiting first symbol
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' tail_first_wait.sh OUT_DIR"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
mkdir -p "$work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.."
read -ra sim <<< "$SIM"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)

# ------------------------------------------------------------------------------
# Mutant
# ------------------------------------------------------------------------------

# The sign-off's survivor in the sequencer: the loop term of the wait stuck at
# 1, so that a burst's first symbol waits for its end or its fifth symbol even
# with the loop empty. Only timing changes, which the locked bench never sees.
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
cp --parents $files "$work/rtl/"
old="assign hold_first = (head_index == 9'd0) & loop_busy[~head_bank] & ~head_carry;"
new="assign hold_first = (head_index == 9'd0) & 1'b1 & ~head_carry;"
target=$work/rtl/rtl/nleq_sequencer.sv
[ "$(grep -cF "$old" "$target")" -eq 1 ] || { echo "tail_first_wait: FAIL, the planted line is not in rtl/nleq_sequencer.sv once"; exit 1; }
OLD=$old NEW=$new python3 -c 'import os, sys; p = sys.argv[1]; s = open(p).read(); open(p, "w").write(s.replace(os.environ["OLD"], os.environ["NEW"]))' "$target"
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
    echo "tail_first_wait: FAIL, the bench did not end with nleq_tail: FAIL and BENCH FAIL on the mutant"
    exit 1
fi

# Only check 4, the count of the open burst's outputs in the pause, may fail
errors=$(grep -Ei '^%?(error|fatal)' "$log" | sed 's/^[^:]*:[^:]*:[0-9]*: //')
others=$(echo "$errors" | grep -Ev '^nleq_tail: check 4, N [0-9]+,' || true)
if [ -n "$others" ]; then
    echo "$others"
    echo "tail_first_wait: FAIL, the bench refused the mutant on other grounds than check 4"
    exit 1
fi
echo "$errors"
echo "tail_first_wait: the bench refused the mutant on check 4"
