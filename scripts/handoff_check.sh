#!/usr/bin/env bash
# ==============================================================================
# handoff_check.sh
# Hand-off constraints read alone against the flow
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_check.sh HANDOFF_DIR MODE FLOW_REPORT CLK_NS AXI_CLK_NS"
handoff_dir=$(realpath "${1:?$usage}")
mode=${2:?$usage}
flow_report=${3:?$usage}
clk_period=${4:?$usage}
axi_period=${5:?$usage}
: "${STA:?$usage}"
: "${PDK_ROOT:?PDK_ROOT is not set}"

work=$handoff_dir/../$(basename "$handoff_dir")_check
mkdir -p "$work"
session=$work/$mode.tcl
log=$work/$mode.log
result=$work/$mode.txt

# Session file
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
cat > "$session" <<TCL
set handoff_dir $handoff_dir
set mode        $mode
set cell_libs   {ss_100C_1v60 $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
                 tt_025C_1v80 $cells/sky130_fd_sc_hd__tt_025C_1v80.lib
                 ff_n40C_1v95 $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib}
set sram_libs   {$srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
                 $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib}
source $(realpath scripts/handoff_check.tcl)
TCL

# The session starts in an empty folder with no environment beside PATH, so the
# constraints can lean on nothing that the flow sets.
empty=$(mktemp -d)
trap 'rm -rf "$empty"' EXIT
if ! (cd "$empty" && env -i PATH="$PATH" $STA "$session") > "$log" 2>&1; then
    tail -20 "$log"
    echo "handoff_check: FAIL, the session on $handoff_dir/nleq_$mode.sdc stopped"
    exit 1
fi
grep -E '^(Clock|Setup at|Hold at) ' "$log" > "$result" || true

# Comparison
failed=0
for expected in "clk $clk_period" "axi_clk $axi_period"; do
    read -r clock period <<< "$expected"
    found=$(awk -v clock="$clock" '$1 == "Clock" && $2 == clock { print $4 }' "$result")
    if [ "$found" != "$period" ]; then
        echo "handoff_check: $mode clock $clock has period '${found:-none}', expected $period"
        failed=1
    fi
done
slack_lines=$(grep -cE '^(Setup|Hold) at ' "$result" || true)
if [ "$slack_lines" -ne 4 ]; then
    echo "handoff_check: $mode gave $slack_lines slack lines, expected 4"
    failed=1
fi
if ! diff <(grep -E '^(Setup|Hold) at ' "$flow_report") <(grep -E '^(Setup|Hold) at ' "$result"); then
    echo "handoff_check: $mode slack differs from $flow_report (< flow, > hand-off)"
    failed=1
fi

# Port budgets against the notes
if ! python3 "$(dirname "$0")/handoff_budgets.py" --mode "$mode" "$handoff_dir/nleq.v" "$handoff_dir/nleq_$mode.sdc"; then
    failed=1
fi

cat "$result"
if [ "$failed" -ne 0 ]; then
    echo "handoff_check: FAIL, $handoff_dir/nleq_$mode.sdc"
    exit 1
fi
echo "handoff_check: $handoff_dir/nleq_$mode.sdc gives the flow's periods, slack and port budgets"
