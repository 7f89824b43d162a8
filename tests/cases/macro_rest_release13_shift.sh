#!/usr/bin/env bash
# ==============================================================================
# macro_rest_release13_shift.sh
# Scan test bench against the release 1.3 wrappers
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' [MACRO_REST_DESIGN=design.json] macro_rest_release13_shift.sh WORK_DIR"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
mkdir -p "$work"
work=$(realpath "$work")
design=$(realpath "${MACRO_REST_DESIGN:-$(dirname "$0")/../../design.json}")
cd "$(dirname "$0")/../.."
[ -f "$design" ] || { echo "macro_rest_release13_shift: FAIL, $design is missing"; exit 1; }
read -ra sim <<< "$SIM"
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' "$design")

# ------------------------------------------------------------------------------
# Release 1.3 sources
# ------------------------------------------------------------------------------

# The RTL of release 1.3, whose wrappers pass the select registers straight to
# csb0 in a scan test and clock port 1 with port 0, is made from a copy of
# rtl/ in two steps: eco/rtl_2_0.patch gives the RTL of release 2.0, and taking
# back tests/cases/release13_wrappers.patch the changes made up to it.
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
patch --quiet --no-backup-if-mismatch -d "$work" -p1 < eco/rtl_2_0.patch \
    || { echo "macro_rest_release13_shift: FAIL, the release 2.0 RTL could not be made from rtl/"; exit 1; }
patch --quiet --no-backup-if-mismatch --reverse -d "$work" -p1 < tests/cases/release13_wrappers.patch \
    || { echo "macro_rest_release13_shift: FAIL, the release 1.3 wrappers could not be made from rtl/"; exit 1; }
if grep -Eq "scan_seen|port1_edges" "$work"/rtl/nleq_sram_256x32.sv "$work"/rtl/nleq_sram_512x32.sv; then
    echo "macro_rest_release13_shift: FAIL, the copy still holds wrappers with the scan test rest"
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
# Scan test run that must fail on the rule
# ------------------------------------------------------------------------------

log=$work/scan.log
"${sim[@]}" -f "$work/files.f" --top nleq_macro_scan_tb --seed 1 --timescale 1ns/1ps \
    +seed=1 +period_ns="$period" > "$log" 2>&1 || true

shift_violations=$(grep -Eic '^%?error.*nleq_macro_rest:.*in a scan test' "$log" || true)
port1_violations=$(grep -Eic '^%?error.*nleq_macro_rest:.*port 1 edge' "$log" || true)
if ! grep -q '^nleq_macro_scan: .* macro monitors' "$log"; then
    tail -5 "$log"
    echo "macro_rest_release13_shift: FAIL, the scan run stopped before its totals"
    exit 1
fi
if [ "$shift_violations" -eq 0 ]; then
    tail -5 "$log"
    echo "macro_rest_release13_shift: FAIL, the bench passed the release 1.3 wrappers in the scan tests"
    exit 1
fi
grep -Ei '^%?error.*nleq_macro_rest:.*in a scan test' "$log" | head -2
grep -Ei '^%?error.*nleq_macro_rest:.*port 1 edge' "$log" | head -1 || true
grep -m 2 '^nleq_macro_scan: g_' "$log"
echo "macro_rest_release13_shift: $shift_violations scan test and $port1_violations port 1 messages, last line '$(tail -1 "$log")'"
echo "macro_rest_release13_shift: the bench refused the release 1.3 wrappers"
