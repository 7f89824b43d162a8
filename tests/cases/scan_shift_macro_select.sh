#!/usr/bin/env bash
# ==============================================================================
# scan_shift_macro_select.sh
# Scan shift check against a macro selected in shift
# ==============================================================================
set -euo pipefail

netlist=${1:?usage: scan_shift_macro_select.sh NETLIST WORK_DIR CHECK_COMMAND..}
work=${2:?usage: scan_shift_macro_select.sh NETLIST WORK_DIR CHECK_COMMAND..}
shift 2
[ $# -gt 0 ] || { echo "scan_shift_macro_select: no check command given"; exit 1; }
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist with a raw select at a macro
# ------------------------------------------------------------------------------

# csb0 of burst bank 0 is taken from the buffer's select register itself, as
# the release 1.3 wrappers did, so the chain contents reach the pin in shift.
macro='g_burst_bank[0].u_bank.u_macro'
select='u_burst_buffer.port_csb[0]'
python3 - "$netlist" "$work/raw_select.v" "$macro" "$select" <<'PYTHON'
import re
import sys

netlist, output, macro, select = sys.argv[1:]
text = open(netlist).read()
if not re.search(r"\bwire\s+" + re.escape("\\" + select) + r"\s*;", text):
    sys.exit(f"scan_shift_macro_select: FAIL, no net {select} in {netlist}")
instance = re.search(r"sky130_sram_\w+\s+" + re.escape("\\" + macro) + r"\s+\((.*?)\);", text, re.S)
if not instance:
    sys.exit(f"scan_shift_macro_select: FAIL, no macro {macro} in {netlist}")
pins, count = re.subn(r"\.csb0\([^()]*?\)", lambda _: f".csb0(\\{select} )", instance.group(1))
if count != 1:
    sys.exit(f"scan_shift_macro_select: FAIL, no csb0 pin on {macro}")
open(output, "w").write(text[:instance.start(1)] + pins + text[instance.end(1):])
print(f"raw_select.v: csb0 of {macro} on {select}")
PYTHON

# ------------------------------------------------------------------------------
# Check that must fail
# ------------------------------------------------------------------------------

# The check must count selects or unknowns at that macro's clk0 edges. On a
# routed netlist the chains load from X, so the raw select is mostly unknown.

log=$work/raw_select.log
pattern="^${macro//[/\\[}"
pattern="${pattern//]/\\]} +[0-9]+ +([1-9][0-9]* +[0-9]+|[0-9]+ +[1-9])"
if "$@" --netlist "$work/raw_select.v" --work "$work/raw_select" > "$log" 2>&1; then
    echo "scan_shift_macro_select: FAIL, the check passed raw_select.v"
    exit 1
elif ! grep -Eq "$pattern" "$log"; then
    echo "scan_shift_macro_select: FAIL, the check stopped on raw_select.v for another reason"
    tail -5 "$log"
    exit 1
fi
grep -E "^macro |$pattern|FAIL, a macro" "$log"
echo "scan_shift_macro_select: the check refused raw_select.v"
