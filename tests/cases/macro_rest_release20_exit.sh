#!/usr/bin/env bash
# ==============================================================================
# macro_rest_release20_exit.sh
# Scan test exits against the release 2.0 wrappers
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' [MACRO_REST_DESIGN=design.json] [MACRO_SCAN_SEEDS='1 2'] macro_rest_release20_exit.sh WORK_DIR"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
mkdir -p "$work"
work=$(realpath "$work")
design=$(realpath "${MACRO_REST_DESIGN:-$(dirname "$0")/../../design.json}")
cd "$(dirname "$0")/../.."
[ -f "$design" ] || { echo "macro_rest_release20_exit: FAIL, $design is missing"; exit 1; }
read -ra sim <<< "$SIM"
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' "$design")
read -ra seeds <<< "${MACRO_SCAN_SEEDS:-1 2}"

# ------------------------------------------------------------------------------
# Release 2.0 sources
# ------------------------------------------------------------------------------

# The wrappers of release 2.0, whose scan test hold also ends when test_mode
# falls, are made from a copy of rtl/ with eco/rtl_2_0.patch, which the flow
# builds the release 2.0 base with.
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
patch --quiet --no-backup-if-mismatch -d "$work" -p1 < eco/rtl_2_0.patch \
    || { echo "macro_rest_release20_exit: FAIL, the release 2.0 wrappers could not be made from rtl/"; exit 1; }
for wrapper in "$work"/rtl/nleq_sram_256x32.sv "$work"/rtl/nleq_sram_512x32.sv; do
    if ! grep -q '^    scan_seen <= test_mode & (scan_en | (scan_seen & rst_n));$' "$wrapper" \
            || grep -q '^    scan_seen <= scan_en | (scan_seen & rst_n);$' "$wrapper"; then
        echo "macro_rest_release20_exit: FAIL, $wrapper does not hold the release 2.0 clear of scan_seen"
        exit 1
    fi
done
if [ "$(grep -c '^      \.test_mode (test_mode),$' "$work/rtl/nleq.sv")" -ne 2 ]; then
    echo "macro_rest_release20_exit: FAIL, the copy does not wire test_mode to both bank arrays"
    exit 1
fi

# The description's defines go ahead of every source
python3 - "$work" "$design" > "$work/files.f" <<'PYTHON'
import json
import pathlib
import sys

work = pathlib.Path(sys.argv[1])
design = json.load(open(sys.argv[2]))
names = []
if design.get("defines"):
    defines = work / "defines.sv"
    defines.write_text("".join("`define %s\n" % define.replace("=", " ", 1) for define in design["defines"]))
    names.append(str(defines))
names += sorted(str(path) for path in pathlib.Path("tb/macros").glob("*.v"))
names += [str(work / "rtl" / pathlib.Path(name).name) for name in design["files"]]
names += design["bench"]["files"] + ["tests/bench/nleq_macro_rest_tb.sv"]
print("\n".join(names))
PYTHON

# ------------------------------------------------------------------------------
# Scan test runs that must fail on the rule
# ------------------------------------------------------------------------------

# Every run must exercise all twelve exits and be refused on the hold. The
# violations must come from exits in which test_mode falls ahead of the
# resets, since release 2.0 keeps the hold in the others.
for seed in "${seeds[@]}"; do
    log=$work/scan_seed-$seed.log
    "${sim[@]}" -f "$work/files.f" --top nleq_macro_scan_tb --seed 1 --timescale 1ns/1ps \
        +seed="$seed" +period_ns="$period" > "$log" 2>&1 || true

    totals=$(grep '^nleq_macro_scan: .* macro monitors, [0-9]* violations$' "$log" || true)
    if [ -z "$totals" ]; then
        tail -5 "$log"
        echo "macro_rest_release20_exit: FAIL, the scan run of seed $seed stopped before its totals"
        exit 1
    fi
    violations=$(echo "$totals" | sed 's/.* \([0-9]*\) violations$/\1/')
    exits=$(echo "$totals" | sed -n 's/.* \([0-9]*\) exits exercised,.*/\1/p')
    late=$(grep -c '^nleq_macro_scan: exit .*test_mode low.*resets asserted.*, [1-9][0-9]* violations$' "$log" || true)
    early=$(grep -c '^nleq_macro_scan: exit .*resets asserted.*test_mode low.*, [1-9][0-9]* violations$' "$log" || true)
    if [ "$exits" != 12 ]; then
        echo "$totals"
        echo "macro_rest_release20_exit: FAIL, the scan run of seed $seed exercised ${exits:-no} of 12 exits"
        exit 1
    fi
    if [ "$violations" -eq 0 ] || ! grep -qx "BENCH FAIL: $violations rule violations" "$log"; then
        tail -3 "$log"
        echo "macro_rest_release20_exit: FAIL, the bench passed the release 2.0 wrappers on seed $seed"
        exit 1
    fi
    if [ "$late" -eq 0 ] || [ "$early" -ne 0 ]; then
        grep '^nleq_macro_scan: exit ' "$log"
        echo "macro_rest_release20_exit: FAIL, on seed $seed the violations are not in the exits that drop test_mode ahead of the resets"
        exit 1
    fi
    grep -Ei -m 2 '^%?error.*nleq_macro_rest:.*in a scan test' "$log" || true
    grep '^nleq_macro_scan: exit .*, [1-9][0-9]* violations$' "$log"
    echo "macro_rest_release20_exit: seed $seed, $violations rule violations in $late of 12 exits, last line '$(tail -1 "$log")'"
done
echo "macro_rest_release20_exit: the bench refused the release 2.0 wrappers"
