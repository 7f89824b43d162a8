#!/usr/bin/env bash
# ==============================================================================
# loop_length_mutant.sh
# Loop length monitor against a patched copy of the RTL
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' loop_length_mutant.sh WORK_DIR CASE [DESIGN]
  CASE: late_write, stale_term, adapt_ignored or odd_words, each made by
  tests/cases/loop_length_CASE.patch
  DESIGN: the design description, design.json unless given"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
name=${2:?$usage}
design=${3:-design.json}
mkdir -p "$work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.."
label=$(basename "$design" .json)
[ -f "$design" ] || { echo "loop_length_mutant: FAIL, no design description $design"; exit 1; }
read -ra sim <<< "$SIM"

settings=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["clocks"][0]["period_ns"], " ".join("-D" + x for x in d.get("defines", [])))' "$design")
read -r period defines <<< "$settings"
read -ra defines <<< "${defines:-}"

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

#   run      plusargs of the bench run that must be refused
#   message  part of the monitor's error that names the fault
case $name in
    late_write)
        run="+test=workload"
        message="over the limit of 8|was never written|before the update of the symbol"
        ;;
    stale_term)
        run="+test=workload"
        message="was formed from regressor term"
        ;;
    adapt_ignored)
        run="+test=modes"
        message="with no adapting symbol of its tag"
        ;;
    odd_words)
        run="+test=workload"
        message="only the even words of set"
        ;;
    *)
        echo "$usage"
        exit 1
        ;;
esac
patch_file=tests/cases/loop_length_$name.patch
[ -f "$patch_file" ] || { echo "loop_length_mutant: FAIL, $patch_file is missing"; exit 1; }

# ------------------------------------------------------------------------------
# Patched copy and run
# ------------------------------------------------------------------------------

# $1 folder of the copy, $2 extra stages of the late write or empty
simulate() {
    local copy=$1 stages=$2
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp rtl/*.sv "$copy/rtl/"
    if ! patch --quiet --no-backup-if-mismatch -d "$copy" -p1 < "$patch_file"; then
        echo "loop_length_mutant: FAIL, $patch_file does not apply to rtl/"
        exit 1
    fi
    if [ -n "$stages" ]; then
        sed -i "s/localparam int LATE = 2;/localparam int LATE = $stages;/" "$copy/rtl/nleq_lms.sv"
        grep -q "localparam int LATE = $stages;" "$copy/rtl/nleq_lms.sv" \
            || { echo "loop_length_mutant: FAIL, the late write has no stage count"; exit 1; }
    fi
    {
        printf '%s\n' tb/macros/*.v
        python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design" \
            | sed "s|^rtl/|$copy/rtl/|"
        echo tests/bench/nleq_loop_tb.sv
    } > "$copy/files.f"
    read -ra plusargs <<< "$run"
    "${sim[@]}" "${defines[@]}" -f "$copy/files.f" --top nleq_loop_tb --seed 1 --timescale 1ns/1ps \
        "${plusargs[@]}" "+period_ns=$period" < /dev/null > "$copy/run.log" 2>&1 || true
}

# $1 run log: the monitor's range and the bench's verdict
summary() {
    local range bench
    range=$(sed -n 's/^nleq_loop: symbols \([0-9]*\), cycles min \([0-9]*\) max \([0-9]*\)$/\1 updates, cycles min \2 max \3/p' "$1")
    if grep -qx 'BENCH PASS' "$1"; then bench="the bench passes"
    elif grep -q '^BENCH FAIL' "$1"; then bench="the bench fails too"
    else bench="the bench gave no verdict"; fi
    echo "${range:-no range printed}, $bench"
}

# One extra stage makes a loop of exactly 8 cycles, which the monitor must
# accept, so the late write is refused with two.
if [ "$name" = late_write ]; then
    simulate "$work/late1" 1
    if [ "$(tail -1 "$work/late1/run.log")" = 'nleq_loop: PASS' ] \
        && grep -qx 'nleq_loop: symbols [0-9]*, cycles min 8 max 8' "$work/late1/run.log"; then
        echo "pass  $name 1 stage accepted at 8 cycles ($label $run): $(summary "$work/late1/run.log")"
    else
        echo "FAIL  $name 1 stage: the monitor did not accept a loop of 8 cycles ($work/late1/run.log)"
        grep -E -m 3 'nleq_loop|^%?(ERROR|Error|error|fatal)' "$work/late1/run.log" || true
        exit 1
    fi
    simulate "$work/late2" 2
    log=$work/late2/run.log
    what="$name 2 stages"
else
    simulate "$work/copy" ""
    log=$work/copy/run.log
    what=$name
fi

if [ "$(tail -1 "$log")" != 'nleq_loop: PASS' ] && grep -q '^nleq_loop: FAIL' "$log" \
    && grep -Eq "nleq_loop: .*($message)" "$log"; then
    echo "pass  $what refused ($label $run): $(summary "$log")"
    grep -E -m 1 "nleq_loop: .*($message)" "$log" | sed 's/^.*nleq_loop: /      nleq_loop: /'
else
    echo "FAIL  $what not refused ($label $run, $log)"
    tail -3 "$log"
    exit 1
fi
