#!/usr/bin/env bash
# ==============================================================================
# macro_rest_release11.sh
# Macro rest bench against the release 1.1 wrappers
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' [MACRO_REST_DESIGN=design.json] macro_rest_release11.sh WORK_DIR"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
mkdir -p "$work"
work=$(realpath "$work")
design=$(realpath "${MACRO_REST_DESIGN:-$(dirname "$0")/../../design.json}")
cd "$(dirname "$0")/../.."
[ -f "$design" ] || { echo "macro_rest_release11: FAIL, $design is missing"; exit 1; }
read -ra sim <<< "$SIM"
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' "$design")

# ------------------------------------------------------------------------------
# Release 1.1 sources
# ------------------------------------------------------------------------------

# The RTL of release 1.1, which clocks a macro only in its selected cycles, is
# made from a copy of rtl/ in two steps: eco/rtl_2_0.patch gives the RTL of
# release 2.0, and taking back tests/cases/release11_wrappers.patch the changes
# made up to that release.
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
patch --quiet --no-backup-if-mismatch -d "$work" -p1 < eco/rtl_2_0.patch \
    || { echo "macro_rest_release11: FAIL, the release 2.0 RTL could not be made from rtl/"; exit 1; }
patch --quiet --no-backup-if-mismatch --reverse -d "$work" -p1 < tests/cases/release11_wrappers.patch \
    || { echo "macro_rest_release11: FAIL, the release 1.1 wrappers could not be made from rtl/"; exit 1; }
if grep -q "selected" "$work"/rtl/nleq_sram_256x32.sv "$work"/rtl/nleq_sram_512x32.sv; then
    echo "macro_rest_release11: FAIL, the copy still holds wrappers with the deselect edge"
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
# Workload run that must fail on the rule
# ------------------------------------------------------------------------------

log=$work/workload.log
"${sim[@]}" -f "$work/files.f" --top nleq_macro_rest_tb --seed 1 --timescale 1ns/1ps \
    +test=workload +period_ns="$period" > "$log" 2>&1 || true

violations=$(grep -Eic '^%?error.*nleq_macro_rest:' "$log" || true)
if [ "$violations" -eq 0 ]; then
    tail -5 "$log"
    if [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
        echo "macro_rest_release11: FAIL, the bench passed the release 1.1 wrappers"
    else
        echo "macro_rest_release11: FAIL, the bench stopped for another reason"
    fi
    exit 1
fi
grep -Ei '^%?error.*nleq_macro_rest:' "$log" | grep -m 1 'deselect edge' || true
grep -Ei '^%?error.*nleq_macro_rest:' "$log" | grep -m 2 'rests with' || true
echo "macro_rest_release11: $violations rule violations, last line '$(tail -1 "$log")'"
echo "macro_rest_release11: the bench refused the release 1.1 wrappers"
