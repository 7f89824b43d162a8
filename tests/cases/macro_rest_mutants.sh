#!/usr/bin/env bash
# ==============================================================================
# macro_rest_mutants.sh
# Macro rest bench against wrapper mutants and the RTL
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' macro_rest_mutants.sh WORK_DIR"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
mkdir -p "$work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.."
read -ra sim <<< "$SIM"
design=design.json
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
failures=0

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL that the design lists
wrappers=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "nleq_sram_" in f))' "$design")
for wrapper in $wrappers; do
    [ -f "$wrapper" ] || { echo "macro_rest_mutants: FAIL, $wrapper is missing"; exit 1; }
done

# mutate NAME SED_EXPRESSION writes both wrappers, changed, to WORK_DIR/NAME
mutate() {
    local name=$1 expression=$2 wrapper
    mkdir -p "$work/$name"
    for wrapper in $wrappers; do
        sed "$expression" "$wrapper" > "$work/$name/$(basename "$wrapper")"
        if cmp -s "$wrapper" "$work/$name/$(basename "$wrapper")"; then
            echo "macro_rest_mutants: FAIL, '$expression' changes nothing in $wrapper"
            exit 1
        fi
    done
}

# file_list NAME TOP writes WORK_DIR/NAME_TOP.f, with the files of WORK_DIR/NAME
# in place of the RTL files of the same name
file_list() {
    python3 - "$work/$1" "$2" "$design" > "$work/$1_$2.f" <<'PYTHON'
import json
import pathlib
import sys

swap = pathlib.Path(sys.argv[1])
design = json.load(open(sys.argv[3]))
names = sorted(str(path) for path in pathlib.Path("tb/macros").glob("*.v"))
for name in design["files"]:
    copy = swap / pathlib.Path(name).name
    names.append(str(copy) if copy.exists() else name)
names += design["bench"]["files"]
if sys.argv[2] == "nleq_macro_rest_tb":
    names.append("tests/bench/nleq_macro_rest_tb.sv")
print("\n".join(names))
PYTHON
}

mkdir -p "$work/rtl"
mutate deselect_dropped 's/\.enable      (~csb | selected)/.enable      (~csb)/'
mutate read_stuck "s/read_pending <= ~csb & web;/read_pending <= 1'b1;/"
for name in rtl deselect_dropped read_stuck; do
    file_list "$name" nleq_macro_rest_tb
done
file_list read_stuck nleq_tb

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# run NAME TOP PLUSARGS prints pass, rule, fail (the bench's own checks) or
# broken (no verdict, such as a build error), and keeps the log
run() {
    local name=$1 top=$2 plusargs=$3 log
    log=$work/$name/$top.$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log
    read -ra arguments <<< "$plusargs"
    "${sim[@]}" -f "$work/${name}_$top.f" --top "$top" --seed 1 --timescale 1ns/1ps \
        "${arguments[@]}" +period_ns=12.5786 > "$log" 2>&1 || true
    if grep -Eiq '^%?error.*nleq_macro_rest:' "$log"; then
        echo rule
    elif [ "$(tail -1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
            && ! grep -Eiq '^%?(error|fatal)' "$log"; then
        echo pass
    elif grep -q "BENCH FAIL" "$log"; then
        echo fail
    else
        echo broken
    fi
}

# RTL as it is, every run
for plusargs in "${runs[@]}"; do
    verdict=$(run rtl nleq_macro_rest_tb "$plusargs")
    printf 'rtl               %-28s %s\n' "$plusargs" "$verdict"
    [ "$verdict" = pass ] || failures=$((failures + 1))
done

# Deselect edge dropped
verdict=$(run deselect_dropped nleq_macro_rest_tb +test=workload)
printf 'deselect_dropped  %-28s %s\n' +test=workload "$verdict"
if [ "$verdict" = rule ]; then
    grep -Eih '^%?error.*nleq_macro_rest:' "$work"/deselect_dropped/*.log | grep -m 1 'deselect edge' || true
    grep -Eih '^%?error.*nleq_macro_rest:' "$work"/deselect_dropped/*.log | grep -m 1 'rests with' || true
else
    echo "macro_rest_mutants: FAIL, the bench did not refuse the wrappers without the deselect edge"
    failures=$((failures + 1))
fi

# Read flag stuck at 1, on the added bench and on the locked bench alone. The
# capture register then loads after every macro edge, and only the scrambled
# dout0 after a deselect edge can tell it apart.
refused=0
for plusargs in "${runs[@]}"; do
    added=$(run read_stuck nleq_macro_rest_tb "$plusargs")
    locked=$(run read_stuck nleq_tb "$plusargs")
    printf 'read_stuck        %-28s %-6s locked bench %s\n' "$plusargs" "$added" "$locked"
    [ "$added" = pass ] || [ "$added" = broken ] || refused=$((refused + 1))
    [ "$locked" = pass ] || echo "macro_rest_mutants: note, the locked bench alone refused read_stuck on $plusargs"
done
if [ "$refused" -eq 0 ]; then
    echo "macro_rest_mutants: FAIL, the bench passed the read flag stuck at 1 on every run"
    failures=$((failures + 1))
fi

[ "$failures" -eq 0 ] && echo "macro_rest_mutants: the RTL passed and every mutant was refused"
exit $((failures != 0))
