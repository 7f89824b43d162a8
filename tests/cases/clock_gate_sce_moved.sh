#!/usr/bin/env bash
# ==============================================================================
# clock_gate_sce_moved.sh
# Gate copies with their test enable moved or tied
# ==============================================================================
set -euo pipefail

usage="usage: clock_gate_sce_moved.sh SYNTH_NETLIST ROUTED_NETLIST"
synth=${1:?$usage}
routed=${2:?$usage}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    [ -f "$2" ] && cat "$2"
    echo "clock_gate_sce_moved: FAIL, $1"
    exit 1
}

python3 scripts/clock_gate_enables.py "$synth" "$routed" > "$work/as_made.log" 2>&1 \
    || fail "the netlist as made was refused" "$work/as_made.log"

# The first copy of a gate on scan_en takes test_mode as its test enable, then
# a constant low, and last the original gate is removed
gate=$(grep -m1 -oE '\\[^ ]*_copy1 ' "$routed" | tr -d ' ') || true
[ -n "$gate" ] || fail "no gate copy in $routed"
for change in test_mode low removed; do
    python3 - "$routed" "$work/$change.v" "$gate" "$change" <<'PY'
import re, sys
source, target, gate, change = sys.argv[1:]
text = open(source).read()
start = text.index(gate + " ")
end = text.index(";", start)
cell = text[start:end]
if change == "removed":
    original = gate[:-len("_copy1")]
    begin = text.index(original + " ")
    line = text.rindex("\n", 0, begin) + 1
    text = text[:line] + text[text.index(";", begin) + 1:]
else:
    new = re.sub(r"\.SCE\([^)]*\)", ".SCE(test_mode)" if change == "test_mode" else ".SCE(1'b0)", cell)
    if new == cell:
        sys.exit(f"no SCE pin on {gate}")
    text = text[:start] + new + text[end:]
open(target, "w").write(text)
PY
    status=0
    python3 scripts/clock_gate_enables.py "$synth" "$work/$change.v" > "$work/$change.log" 2>&1 || status=$?
    [ "$status" -eq 1 ] || fail "the check gave $status on the copy with its test enable $change" "$work/$change.log"
    grep -m1 '^MISS' "$work/$change.log"
done
echo "clock_gate_sce_moved: a copy's test enable on test_mode or low, and a lost gate, were refused"
