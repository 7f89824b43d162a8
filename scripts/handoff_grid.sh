#!/usr/bin/env bash
# ==============================================================================
# handoff_grid.sh
# Chip met5 grid checked over the two-copy top
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' [GRID_SHIFT_UM=UM] [GRID_SECTION=TITLE] handoff_grid.sh OUT_DIR TOP_DIR HANDOFF_DIR.."
out_dir=${1:?$usage}
top_dir=${2:?$usage}
shift 2
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
: "${STA:?$usage}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
top_dir=$(realpath "$top_dir")
scripts=$(realpath "$(dirname "$0")")
notes=${HANDOFF_GRID_NOTES:-$scripts/../doc/integration.rst}
notes=$(realpath "$notes")
grid_shift=${GRID_SHIFT_UM:-0}
grid_section=${GRID_SECTION:-7. Power}
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
cell_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

fail() {
    echo "handoff_grid: FAIL, $*"
    exit 1
}

# The session starts in an empty folder with no environment beside PATH, as the
# other hand-off sessions do.
empty=$(mktemp -d)
trap 'rm -rf "$empty"' EXIT

# ------------------------------------------------------------------------------
# One session a revision
# ------------------------------------------------------------------------------

results=$out_dir/results.txt
: > "$results"
failed=0
revisions=()
for handoff_dir in "$@"; do
    handoff_dir=$(realpath "$handoff_dir")
    revision=$(basename "$handoff_dir")
    revisions+=("$revision")
    work=$out_dir/$revision
    mkdir -p "$work"
    rm -f "$work/grid.log" "$work"/nleq_pair_grid_*.def
    top_def=$top_dir/$revision/nleq_pair.def
    for input in "$handoff_dir/nleq.lef" "$top_def" "$notes" "$tech_lef" "$cell_lef"; do
        [ -s "$input" ] || fail "$revision: no $input"
    done

    cat > "$work/grid.tcl" <<TCL
set tech_lef   $tech_lef
set cell_lef   $cell_lef
set block_lef  $handoff_dir/nleq.lef
set top_def    $top_def
set notes      $notes
set grid_section {$grid_section}
set grid_shift {$grid_shift}
set work_dir   $work
source $scripts/handoff_grid.tcl
TCL
    status=0
    (cd "$empty" && timeout 600 env -i PATH="$PATH" $STA "$work/grid.tcl") > "$work/grid.log" 2>&1 || status=$?
    grep -E '^(PASS|FAIL|INFO)' "$work/grid.log" | sed "s/^/$revision  /" | tee -a "$results"
    if ! grep -q '^DONE grid ' "$work/grid.log"; then
        grep -E '^(\[ERROR|Error)' "$work/grid.log" || tail -20 "$work/grid.log"
        fail "$revision: the session stopped with status $status, see $work/grid.log"
    fi
    if ! grep -q '^DONE grid 0 failures' "$work/grid.log" || [ "$status" -ne 0 ]; then
        failed=1
    fi
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ "$failed" -ne 0 ]; then
    fail "the chip's met5 grid of the integration notes does not fit ${revisions[*]}, see $results"
fi
echo "handoff_grid: the chip's met5 grid of the integration notes lands on the pins of ${revisions[*]}"
