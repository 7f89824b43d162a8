#!/usr/bin/env bash
# ==============================================================================
# define_hidden_from_bench.sh
# Rest bench and reset check against a bench without the define
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' define_hidden_from_bench.sh DESIGN WORK_DIR"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
design=${1:?$usage}
work=${2:?$usage}
mkdir -p "$work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.."
[ -f "$design" ] || { echo "define_hidden_from_bench: FAIL, $design is missing"; exit 1; }
read -ra sim <<< "$SIM"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL is read with the description's defines, and each is taken back ahead
# of the bench, so that the block has the derivative's banks and the bench
# counts those of nleq.
read_design() {
    python3 - "$design" "$1" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
values = {
    "defines": design.get("defines", []),
    "files":   design["files"],
    "bench":   design["bench"]["files"],
    "period":  [str(clock["period_ns"]) for clock in design["clocks"] if clock["port"] == "clk"],
}
print("\n".join(values[sys.argv[2]]))
PYTHON
}
mapfile -t defines < <(read_design defines)
mapfile -t rtl < <(read_design files)
mapfile -t bench < <(read_design bench)
period=$(read_design period)
[ ${#defines[@]} -gt 0 ] || { echo "define_hidden_from_bench: FAIL, $design gives no defines"; exit 1; }

for define in "${defines[@]}"; do printf '`define %s\n' "${define/=/ }"; done > "$work/defines.sv"
for define in "${defines[@]}"; do printf '`undef %s\n' "${define%%=*}"; done > "$work/hidden.sv"
models=(tb/macros/*.v)
printf '%s\n' "$work/defines.sv" "${models[@]}" "${rtl[@]}" "${bench[@]}" "$work/hidden.sv" \
    tests/bench/nleq_macro_rest_tb.sv > "$work/files.f"

# ------------------------------------------------------------------------------
# Checks that must fail
# ------------------------------------------------------------------------------

failures=0

# The rest bench must refuse the block on its bank count
log=$work/macro_rest.log
"${sim[@]}" -f "$work/files.f" --top nleq_macro_rest_tb --seed 1 --timescale 1ns/1ps \
    +test=short +period_ns="$period" > "$log" 2>&1 || true
if grep -Eiq '^%?error.*nleq_macro_rest: the block holds [0-9]+ kernel banks' "$log"; then
    grep -Ei -m 1 '^%?error.*nleq_macro_rest: the block holds' "$log"
    echo "define_hidden_from_bench: the rest bench refused the bench without the define"
else
    tail -5 "$log"
    echo "define_hidden_from_bench: FAIL, the rest bench did not refuse the bench without the define"
    failures=$((failures + 1))
fi

# The reset check must find more macros than its monitors expect
log=$work/reset.log
if python3 scripts/reset_xcheck.py --simulator "$SIM" --bench tests/cases/nleq_reset_xcheck_tb.sv \
        "${defines[@]/#/--define=}" --label rtl --test-modes 0 --work "$work/reset" \
        "${models[@]}" "${rtl[@]}" "$work/hidden.sv" > "$log" 2>&1; then
    echo "define_hidden_from_bench: FAIL, the reset check passed the bench without the define"
    failures=$((failures + 1))
elif ! grep -Eq 'FAIL, [0-9]+ macro monitors bound, expected [0-9]+' "$log"; then
    tail -20 "$log"
    echo "define_hidden_from_bench: FAIL, the reset check stopped for another reason"
    failures=$((failures + 1))
else
    grep -E 'FAIL, [0-9]+ macro monitors bound' "$log"
    echo "define_hidden_from_bench: the reset check refused the bench without the define"
fi

exit $((failures != 0))
