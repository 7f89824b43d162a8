#!/usr/bin/env bash
# ==============================================================================
# scan_exit_set_lost.sh
# Scan exit check against a lost scan_seen set
# ==============================================================================
set -euo pipefail

usage="usage: scan_exit_set_lost.sh NETLIST WORK_DIR CHECK_COMMAND.."
netlist=${1:?$usage}
work=${2:?$usage}
shift 2
[ $# -gt 0 ] || { echo "scan_exit_set_lost: no check command given"; exit 1; }
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist with the set of one scan_seen lost
# ------------------------------------------------------------------------------

# The a21oi ahead of burst bank 0's scan_seen loses its scan_en input (B1 tied
# low), so the register never sets. An equivalence check in function, with
# scan_en held low, cannot see this (design review, section 6, X2); only a
# check that runs the scan test can refuse it.
wrapper='g_burst_bank[0].u_bank'
python3 - "$netlist" "$work/set_lost.v" "$wrapper" <<'PYTHON'
import re
import sys

netlist, output, wrapper = sys.argv[1:]
text = open(netlist).read()
cells = list(re.finditer(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))

def pins(match):
    return dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", match.group(3), re.S))

drivers = {}
for match in cells:
    for pin, net in pins(match).items():
        if pin in ("X", "Y", "Q", "Q_N"):
            drivers[net] = match
flop = next((m for m in cells if m.group(2).startswith("\\" + wrapper + ".scan_seen$")), None)
if flop is None:
    sys.exit(f"scan_exit_set_lost: FAIL, no scan_seen register in {wrapper}")
nor = drivers.get(pins(flop)["D"])
if nor is None or "__nor2_" not in nor.group(1):
    sys.exit("scan_exit_set_lost: FAIL, scan_seen is not driven by a nor2")
a21oi = next((drivers[net] for net in pins(nor).values() if net in drivers and "__a21oi_" in drivers[net].group(1)), None)
if a21oi is None:
    sys.exit("scan_exit_set_lost: FAIL, the nor2 has no a21oi input")
body, count = re.subn(r"\.B1\(\s*[^()]*?\s*\)", ".B1(1'b0)", a21oi.group(3))
if count != 1:
    sys.exit(f"scan_exit_set_lost: FAIL, no B1 pin on {a21oi.group(2)}")
open(output, "w").write(text[:a21oi.start(3)] + body + text[a21oi.end(3):])
print(f"set_lost.v: {a21oi.group(2)}/B1 tied low ahead of {flop.group(2)}")
PYTHON

# ------------------------------------------------------------------------------
# Check that must fail
# ------------------------------------------------------------------------------

# The chains must pass, and burst bank 0 must show selects or unknowns before
# the clocked reset in at least one exit order.
log=$work/set_lost.log
"$@" --netlist "$work/set_lost.v" --work "$work/set_lost" > "$log" 2>&1 && {
    echo "scan_exit_set_lost: FAIL, the check passed set_lost.v"
    exit 1
}
pattern="^ +${wrapper//[/\\[}"
pattern="${pattern//]/\\]}\.u_macro +[0-9]+ +[0-9]+ +([1-9][0-9]* +[0-9]+|[0-9]+ +[1-9])"
if [ "$(grep -Ec '^chain [0-9]+ +length +[0-9]+ +pass ' "$log")" -ne 8 ] || ! grep -Eq "$pattern" "$log"; then
    echo "scan_exit_set_lost: FAIL, the check stopped on set_lost.v for another reason"
    tail -5 "$log"
    exit 1
fi
grep -E "^exit order [0-9]+  " "$log"
echo "scan_exit_set_lost: the check refused set_lost.v"
