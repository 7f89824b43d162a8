#!/usr/bin/env bash
# ==============================================================================
# macro_rest_mutants.sh
# Macro rest bench against wrapper mutants and the RTL
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' [MACRO_REST_DESIGN=design.json] [MACRO_SCAN_SEEDS='1 2'] macro_rest_mutants.sh WORK_DIR"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
mkdir -p "$work"
work=$(realpath "$work")
design=$(realpath "${MACRO_REST_DESIGN:-$(dirname "$0")/../../design.json}")
cd "$(dirname "$0")/../.."
[ -f "$design" ] || { echo "macro_rest_mutants: FAIL, $design is missing"; exit 1; }
read -ra sim <<< "$SIM"
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
read -ra seeds <<< "${MACRO_SCAN_SEEDS:-1 2}"
scan_runs=("${seeds[@]/#/+seed=}")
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

# with_test_mode NAME gives the wrappers of WORK_DIR/NAME their test_mode
# input again, and writes the top beside them with test_mode wired to every
# bank, unless the RTL's wrappers still have the input
top_file=$(python3 -c 'import json, pathlib, sys; d = json.load(open(sys.argv[1])); print(next(f for f in d["files"] if pathlib.Path(f).stem == d["top"]))' "$design")
with_test_mode() {
    local name=$1 wrapper copy
    grep -q '^  input  logic        test_mode,$' $wrappers && return 0
    for wrapper in $wrappers; do
        copy=$work/$name/$(basename "$wrapper")
        sed -i 's/^  input  logic        scan_en,$/  input  logic        test_mode,\n&/' "$copy"
        grep -q '^  input  logic        test_mode,$' "$copy" \
            || { echo "macro_rest_mutants: FAIL, no test_mode input could be added to $copy"; exit 1; }
    done
    copy=$work/$name/$(basename "$top_file")
    sed 's/^      \.scan_en (scan_en),$/      .test_mode (test_mode),\n&/' "$top_file" > "$copy"
    if [ "$(grep -c '^      \.test_mode (test_mode),$' "$copy")" -ne 2 ]; then
        echo "macro_rest_mutants: FAIL, test_mode could not be wired to both bank arrays in $copy"
        exit 1
    fi
}

# file_list NAME TOP writes WORK_DIR/NAME_TOP.f, with the files of WORK_DIR/NAME
# in place of the RTL files of the same name and the description's defines
# ahead of every source
file_list() {
    python3 - "$work/$1" "$2" "$design" > "$work/$1_$2.f" <<'PYTHON'
import json
import pathlib
import sys

swap = pathlib.Path(sys.argv[1])
design = json.load(open(sys.argv[3]))
names = []
if design.get("defines"):
    defines = swap.parent / "defines.sv"
    defines.write_text("".join("`define %s\n" % define.replace("=", " ", 1) for define in design["defines"]))
    names.append(str(defines))
names += sorted(str(path) for path in pathlib.Path("tb/macros").glob("*.v"))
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
mutate scan_seen_dropped "s/scan_seen <= scan_en | (scan_seen \& rst_n);/scan_seen <= 1'b0;/"
mutate scan_en_alone 's/assign macro_csb = csb | scan_en | scan_seen;/assign macro_csb = csb | scan_en;/'
mutate test_mode_alone 's/assign macro_csb = csb | scan_en | scan_seen;/assign macro_csb = csb | test_mode;/'
with_test_mode test_mode_alone
mutate reset_inverted "s/scan_seen <= scan_en | (scan_seen \& rst_n);/scan_seen <= scan_en | (scan_seen \& ~rst_n);/"
mutate never_cleared "s/scan_seen <= scan_en | (scan_seen \& rst_n);/scan_seen <= scan_en | scan_seen;/"
mutate never_set "s/scan_seen <= scan_en | (scan_seen \& rst_n);/scan_seen <= scan_seen \& rst_n;/"
mutate test_mode_clear "s/scan_seen <= scan_en | (scan_seen \& rst_n);/scan_seen <= test_mode \& (scan_en | (scan_seen \& rst_n));/"
with_test_mode test_mode_clear
mutate reset_alone "s/scan_seen <= scan_en | (scan_seen \& rst_n);/scan_seen <= scan_en | rst_n;/"
mutate port1_free "s/port1_edges <= 1'b0;/port1_edges <= 1'b1;/"
mutate port1_no_reset "s/port1_edges <= 1'b1;/port1_edges <= 1'b0;/"
for name in rtl deselect_dropped read_stuck port1_free port1_no_reset; do
    file_list "$name" nleq_macro_rest_tb
done
scan_mutants="scan_seen_dropped scan_en_alone test_mode_alone reset_inverted never_cleared never_set test_mode_clear reset_alone"
for name in rtl $scan_mutants; do
    file_list "$name" nleq_macro_scan_tb
done
file_list read_stuck nleq_tb

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# log_file NAME TOP PLUSARGS names the log of a run
log_file() {
    echo "$work/$1/$2.$(echo "$3" | tr -d '+' | tr ' =' '_-').log"
}

# violations NAME TOP PLUSARGS prints the run's count of rule violations, from
# the scan bench's totals or else from its messages
violations() {
    local log total
    log=$(log_file "$@")
    total=$(sed -n 's/^nleq_macro_scan: .* macro monitors, \([0-9]*\) violations$/\1/p' "$log")
    if [ -n "$total" ]; then
        echo "$total rule violations"
    else
        echo "$(grep -Eic '^%?error.*nleq_macro_rest:' "$log" || true) rule messages"
    fi
}

# run NAME TOP PLUSARGS prints pass, rule, fail (the bench's own checks) or
# broken (no verdict, such as a build error), and keeps the log
run() {
    local name=$1 top=$2 plusargs=$3 log
    log=$(log_file "$name" "$top" "$plusargs")
    read -ra arguments <<< "$plusargs"
    "${sim[@]}" -f "$work/${name}_$top.f" --top "$top" --seed 1 --timescale 1ns/1ps \
        "${arguments[@]}" +period_ns="$period" > "$log" 2>&1 || true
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
    printf '%-17s %-28s %s, %s\n' "$name" "$plusargs" "$verdict" "$(violations "$name" "$top" "$plusargs")"
    if [ "$verdict" = rule ]; then
        for pattern in "$@"; do
            grep -Eih '^%?error.*nleq_macro_rest:' "$(log_file "$name" "$top" "$plusargs")" | grep -m 1 "$pattern" || true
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
for plusargs in "${scan_runs[@]}"; do
    expect_rule scan_seen_dropped nleq_macro_scan_tb "$plusargs" "the wrappers that forget the scan test" \
        'select csb0 = 0 in a scan test'
    expect_rule scan_en_alone nleq_macro_scan_tb "$plusargs" "the wrappers held in shift cycles alone" \
        'select csb0 = 0 in a scan test'
    expect_rule test_mode_alone nleq_macro_scan_tb "$plusargs" "the wrappers held deselected by test_mode alone" \
        'never selected in the reset bypass'
done

# Clear of scan_seen: taken while the core reset is released, never taken,
# never set, taken when test_mode falls as in release 2.0, and taken on the
# released reset whatever the register holds
for plusargs in "${scan_runs[@]}"; do
    expect_rule reset_inverted nleq_macro_scan_tb "$plusargs" "the hold cleared while the core reset is released" \
        'select csb0 = 0 in a scan test'
    expect_rule never_cleared nleq_macro_scan_tb "$plusargs" "the hold that no core reset clears" \
        'in function' 'no select at its pins'
    expect_rule never_set nleq_macro_scan_tb "$plusargs" "the hold without scan_en in its set" \
        'select csb0 = 0 in a scan test'
    expect_rule test_mode_clear nleq_macro_scan_tb "$plusargs" "the hold cleared when test_mode falls" \
        'select csb0 = 0 in a scan test'
    grep '^nleq_macro_scan: exit .*, [1-9][0-9]* violations$' "$(log_file test_mode_clear nleq_macro_scan_tb "$plusargs")" || true
    expect_rule reset_alone nleq_macro_scan_tb "$plusargs" "the hold set by the released reset alone" \
        'in function' 'no select at its pins'
done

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
