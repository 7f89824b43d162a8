#!/usr/bin/env bash
# ==============================================================================
# reset_missing.sh
# Reset X check against a design whose s_axi_bvalid has no reset
# ==============================================================================
set -euo pipefail

usage="usage: reset_missing.sh WORK_DIR CHECK_COMMAND.. -- FILES.."
work=${1:?$usage}
shift
check=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    check+=("$1")
    shift
done
[ $# -gt 1 ] && [ ${#check[@]} -gt 0 ] || { echo "$usage"; exit 1; }
shift
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# In the RTL the flop loses its line in the reset branch; in a netlist its
# RESET_B pin is tied high. The other files are used as they are.
python3 - "$work" "$@" > "$work/files.txt" <<'PYTHON'
import pathlib
import re
import sys

work = pathlib.Path(sys.argv[1])
patched = None
for name in sys.argv[2:]:
    text = pathlib.Path(name).read_text()
    if patched is None:
        rtl = re.search(r"if \(!rst_n\) begin\n(?:[^\n]*\n){0,12}?(\s*s_axi_bvalid\s*<=\s*1'b0;\n)", text)
        cell = re.search(r"\\u_csr\.s_axi_bvalid\S*\s*\((.*?)\);", text, re.S)
        if rtl:
            text = text[:rtl.start(1)] + text[rtl.end(1):]
            patched = f"{name}: s_axi_bvalid left out of the reset branch"
        elif cell:
            pins = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", cell.group(1))
            text = text[:cell.start(1)] + pins + text[cell.end(1):]
            patched = f"{name}: RESET_B of u_csr.s_axi_bvalid tied high"
        if patched:
            name = work / pathlib.Path(name).name
            name.write_text(text)
    print(name)
if patched is None:
    sys.exit("reset_missing: no file holds the s_axi_bvalid flop")
print(patched, file=sys.stderr)
PYTHON
mapfile -t files < "$work/files.txt"

# ------------------------------------------------------------------------------
# Check that must fail
# ------------------------------------------------------------------------------

if "${check[@]}" --work "$work/run" "${files[@]}" > "$work/check.log" 2>&1; then
    echo "reset_missing: FAIL, the check passed a design without the s_axi_bvalid reset"
    exit 1
fi
if ! grep -Eq "s_axi_bvalid +FAIL" "$work/check.log"; then
    echo "reset_missing: FAIL, the check stopped for another reason"
    tail -20 "$work/check.log"
    exit 1
fi
grep "FAIL" "$work/check.log"
echo "reset_missing: the check refused the design without the s_axi_bvalid reset"
