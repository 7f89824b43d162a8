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
scan_runs=("+seed=1" "+seed=2")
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
if sys.argv[2] != "nleq_tb":
    names.append("tests/bench/nleq_macro_rest_tb.sv")
print("\n".join(names))
PYTHON
}

mkdir -p "$work/rtl"
mutate deselect_dropped 's/\.enable      (~macro_csb | selected)/.enable      (~macro_csb)/'
mutate read_stuck "s/read_pending <= ~csb \& web;/read_pending <= 1'b1;/"
mutate scan_seen_dropped "s/scan_seen <= test_mode \& (scan_en | (scan_seen \& rst_n));/scan_seen <= 1'b0;/"
mutate scan_en_alone 's/assign macro_csb = csb | scan_en | scan_seen;/assign macro_csb = csb | scan_en;/'
mutate test_mode_alone 's/assign macro_csb = csb | scan_en | scan_seen;/assign macro_csb = csb | test_mode;/'
mutate port1_free "s/port1_edges <= 1'b0;/port1_edges <= 1'b1;/"
mutate port1_no_reset "s/port1_edges <= 1'b1;/port1_edges <= 1'b0;/"
for name in rtl deselect_dropped read_stuck port1_free port1_no_reset; do
    file_list "$name" nleq_macro_rest_tb
done
for name in rtl scan_seen_dropped scan_en_alone test_mode_alone; do
    file_list "$name" nleq_macro_scan_tb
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
for plusargs in "${scan_runs[@]}"; do
    verdict=$(run rtl nleq_macro_scan_tb "$plusargs")
    printf 'rtl               %-28s %s\n' "scan $plusargs" "$verdict"
    [ "$verdict" = pass ] || failures=$((failures + 1))
done

# expect_rule NAME TOP PLUSARGS WHAT PATTERN.. needs the bench to refuse the
# mutant on the rule, and shows the first message of each pattern
expect_rule() {
    local name=$1 top=$2 plusargs=$3 what=$4 verdict pattern
    shift 4
    verdict=$(run "$name" "$top" "$plusargs")
    printf '%-17s %-28s %s\n' "$name" "$plusargs" "$verdict"
    if [ "$verdict" = rule ]; then
        for pattern in "$@"; do
            grep -Eih '^%?error.*nleq_macro_rest:' "$work/$name"/*.log | grep -m 1 "$pattern" || true
        done
    else
        echo "macro_rest_mutants: FAIL, the bench did not refuse $what"
        failures=$((failures + 1))
    fi
}

# Deselect edge dropped
expect_rule deselect_dropped nleq_macro_rest_tb +test=workload "the wrappers without the deselect edge" \
    'deselect edge' 'rests with'

# Scan test not remembered in capture, held in shift cycles alone, and held
# by test_mode alone, which also blocks the macros in the reset bypass
expect_rule scan_seen_dropped nleq_macro_scan_tb +seed=1 "the wrappers that forget the scan test" \
    'select csb0 = 0 in a scan test'
expect_rule scan_en_alone nleq_macro_scan_tb +seed=1 "the wrappers held in shift cycles alone" \
    'select csb0 = 0 in a scan test'
expect_rule test_mode_alone nleq_macro_scan_tb +seed=1 "the wrappers held deselected by test_mode alone" \
    'never selected in the reset bypass'

# Port 1 clocked after the reset, and not clocked in it
expect_rule port1_free nleq_macro_rest_tb +test=workload "port 1 clocked in every cycle" \
    'gets a port 1 edge'
expect_rule port1_no_reset nleq_macro_rest_tb +test=workload "port 1 without its reset edges" \
    'gets no port 1 edge' 'deselect edge on port 1'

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
