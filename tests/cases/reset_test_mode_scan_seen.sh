#!/usr/bin/env bash
# ==============================================================================
# reset_test_mode_scan_seen.sh
# Reset X check with test_mode high against broken scan_seen registers
# ==============================================================================
set -euo pipefail

usage="usage: reset_test_mode_scan_seen.sh WORK_DIR CHECK_COMMAND.. -- FILES.."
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
# Patched copies
# ------------------------------------------------------------------------------

# Stuck: the register loads 1, so the wrapper never selects its macro.
# Holding: the register loads itself and keeps its power-up X through every
# reset. In a netlist the D pin of kernel bank 3's flop is tied; the RTL
# changes the 512 x 32 wrapper, that is both burst banks.
for variant in stuck holding; do
    python3 - "$work/$variant" "$variant" "$@" > "$work/$variant.files" <<'PYTHON'
import pathlib
import re
import sys

work = pathlib.Path(sys.argv[1])
variant = sys.argv[2]
work.mkdir(parents=True, exist_ok=True)
patched = None
for name in sys.argv[3:]:
    text = pathlib.Path(name).read_text()
    if patched is None:
        rtl = re.search(r"\bmodule nleq_sram_512x32\b.*?\n(\s*scan_seen\s*<=\s*)([^;]+);", text, re.S)
        cell = re.search(r"sky130_fd_sc_hd__dfxtp_\d+\s+\\g_kernel_bank\[3\]\.u_bank\.scan_seen\S*\s*\((.*?)\);",
                         text, re.S)
        if rtl:
            value = "1'b1" if variant == "stuck" else "scan_seen"
            text = text[:rtl.start(2)] + value + text[rtl.end(2):]
            patched = f"{name}: scan_seen of the 512 x 32 wrapper loads {value}"
        elif cell:
            state = re.search(r"\.Q\(([^()]*?)\s*\)", cell.group(1))
            data = re.search(r"\.D\([^()]*\)", cell.group(1))
            if state is None or data is None:
                sys.exit("reset_test_mode_scan_seen: no D or Q pin on the scan_seen flop of g_kernel_bank[3]")
            value = "1'b1" if variant == "stuck" else state.group(1) + " "
            pins = cell.group(1)[:data.start()] + f".D({value})" + cell.group(1)[data.end():]
            text = text[:cell.start(1)] + pins + text[cell.end(1):]
            patched = f"{name}: D of the scan_seen flop of g_kernel_bank[3] on {value.strip()}"
        if patched:
            name = work / pathlib.Path(name).name
            name.write_text(text)
    print(name)
if patched is None:
    sys.exit("reset_test_mode_scan_seen: no file holds a scan_seen register")
print(patched, file=sys.stderr)
PYTHON
done

# ------------------------------------------------------------------------------
# Checks that must fail
# ------------------------------------------------------------------------------

# Only the run with test_mode high is made. The stuck register must keep its
# macro from every select, and the holding one must stay unknown.
failures=0
expect_failure() {
    local variant=$1 pattern=$2 files
    mapfile -t files < "$work/$variant.files"
    if "${check[@]}" --test-modes 1 --work "$work/$variant/run" "${files[@]}" > "$work/$variant.log" 2>&1; then
        echo "reset_test_mode_scan_seen: FAIL, the check passed the $variant scan_seen"
        failures=$((failures + 1))
    elif ! grep -Eq "$pattern" "$work/$variant.log"; then
        echo "reset_test_mode_scan_seen: FAIL, the check stopped on the $variant scan_seen for another reason"
        tail -20 "$work/$variant.log"
        failures=$((failures + 1))
    else
        grep -E "$pattern" "$work/$variant.log"
        echo "reset_test_mode_scan_seen: the check refused the $variant scan_seen"
    fi
}

expect_failure stuck   "^  csb0 g_(kernel_bank\[3\]|burst_bank\[[01]\])\.u_bank\.u_macro  FAIL no select"
expect_failure holding "^  (scan_seen g_(kernel_bank\[3\]|burst_bank\[[01]\])  FAIL unknown|csb0 .*FAIL unknown)"
exit $((failures != 0))
