#!/usr/bin/env bash
# ==============================================================================
# scan_chain_break.sh
# Scan shift check against netlists with a broken chain
# ==============================================================================
set -euo pipefail

netlist=${1:?usage: scan_chain_break.sh NETLIST WORK_DIR CHECK_COMMAND..}
work=${2:?usage: scan_chain_break.sh NETLIST WORK_DIR CHECK_COMMAND..}
shift 2
[ $# -gt 0 ] || { echo "scan_chain_break: no check command given"; exit 1; }
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Broken netlists
# ------------------------------------------------------------------------------

# The first scan flop in the file takes its own D net as its scan input, and the
# first clock gate's test enable is tied low. Only the simulation can see the second.
python3 - "$netlist" "$work" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"sky130_fd_sc_hd__sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.S)
data = re.search(r"\.D\(([^()]*?)\s*\)", flop.group(2)).group(1)
pins = re.sub(r"\.SCD\([^()]*?\)", lambda _: f".SCD({data} )", flop.group(2), count=1)
broken = text[:flop.start(2)] + pins + text[flop.end(2):]
open(sys.argv[2] + "/scan_input.v", "w").write(broken)
print(f"scan_input.v: SCD of {flop.group(1)} on {data.strip()}")

gate = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+\s+(\S+)\s*\((.*?)\);", text, re.S)
pins = re.sub(r"\.SCE\([^()]*?\)", ".SCE(1'b0)", gate.group(2), count=1)
broken = text[:gate.start(2)] + pins + text[gate.end(2):]
open(sys.argv[2] + "/test_enable.v", "w").write(broken)
print(f"test_enable.v: SCE of {gate.group(1)} tied low")
PYTHON

# ------------------------------------------------------------------------------
# Checks that must fail
# ------------------------------------------------------------------------------

failures=0
check=("$@")
expect_failure() {
    local case=$1 pattern=$2
    if "${check[@]}" --netlist "$work/$case.v" --work "$work/$case" > "$work/$case.log" 2>&1; then
        echo "scan_chain_break: FAIL, the check passed $case.v"
        failures=$((failures + 1))
    elif ! grep -Eq "$pattern" "$work/$case.log"; then
        echo "scan_chain_break: FAIL, the check stopped on $case.v for another reason"
        tail -5 "$work/$case.log"
        failures=$((failures + 1))
    else
        grep -E "$pattern" "$work/$case.log" | head -3
        echo "scan_chain_break: the check refused $case.v"
    fi
}

expect_failure scan_input  "FAIL, chain [0-9]+ breaks after"
expect_failure test_enable "^chain [0-9]+ +length +[0-9]+ +FAIL"
exit $((failures != 0))
