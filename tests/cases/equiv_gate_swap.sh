#!/usr/bin/env bash
# ==============================================================================
# equiv_gate_swap.sh
# Equivalence check against a netlist with one gate changed
# ==============================================================================
set -euo pipefail

usage="usage: equiv_gate_swap.sh NETLIST WORK_DIR CHECK_COMMAND.."
netlist=${1:?$usage}
work=${2:?$usage}
shift 2
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Changed netlist
# ------------------------------------------------------------------------------

# The first two-input AND on the regressor's product terms becomes an OR of the
# same drive, so the cell's pins and the wiring stay as they were.
python3 - "$netlist" "$work/gate_swap.v" > "$work/gate_swap.txt" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"sky130_fd_sc_hd__and2_(\d+)(\s+(\S+)\s*\((?:(?!\);).)*?u_regressor\.product_terms(?:(?!\);).)*?\);)"
gate = re.search(pattern, text, re.S)
if gate is None:
    sys.exit("equiv_gate_swap: no AND gate on the product terms")
changed = text[:gate.start()] + f"sky130_fd_sc_hd__or2_{gate.group(1)}" + gate.group(2) + text[gate.end():]
open(sys.argv[2], "w").write(changed)
print(gate.group(3))
PYTHON
gate=$(cat "$work/gate_swap.txt")
echo "equiv_gate_swap: $gate changed from AND to OR"

# ------------------------------------------------------------------------------
# Check that must fail
# ------------------------------------------------------------------------------

# Only a difference counts. A refused job or a run without an answer is no
# evidence that the check sees the change.
status=0
"$@" EQUIV_NETLIST="$work/gate_swap.v" EQUIV_WORK="$work/job" > "$work/check.log" 2>&1 || status=$?
result=$(cat "$work/job/result" 2>/dev/null || echo "no result")

if [ "$status" -eq 0 ]; then
    echo "equiv_gate_swap: FAIL, the check passed the changed netlist"
    exit 1
elif [ "$result" != different ]; then
    echo "equiv_gate_swap: FAIL, the check ended with $result"
    tail -5 "$work/check.log"
    exit 1
fi
grep -F "$gate" "$work/check.log" | grep -v "changed from" | head -3 || true
echo "equiv_gate_swap: the check refused the changed netlist"
