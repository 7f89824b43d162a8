#!/usr/bin/env bash
# ==============================================================================
# handoff_grid_shifted.sh
# Chip met5 grid check against a grid shifted half a pitch
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_grid_shifted.sh TOP_DIR HANDOFF_DIR.."
top_dir=${1:?$usage}
shift
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
: "${STA:?$usage}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The grid of the notes must pass first, and gives the pitch and pin count.
if ! GRID_SHIFT_UM=0 scripts/handoff_grid.sh "$work/placed" "$top_dir" "$@" > "$work/placed.log" 2>&1; then
    tail -20 "$work/placed.log"
    echo "handoff_grid_shifted: FAIL, the check refused the grid of the notes"
    exit 1
fi
pins=$(sed -n 's/.*PASS  chip straps [0-9.]* um wide: \([0-9]*\) of \1 met5 pin shapes covered.*/\1/p' "$work/placed.log" | sort -u)
pitch=$(sed -n 's/.*INFO  notes: VSS straps .* pitch \([0-9.]*\) um.*/\1/p' "$work/placed.log" | sort -u)
if [ "$(echo "$pins" | wc -w)" -ne 1 ] || [ "$(echo "$pitch" | wc -w)" -ne 1 ]; then
    echo "handoff_grid_shifted: FAIL, no pin count or pitch read (pins '$pins', pitch '$pitch')"
    exit 1
fi
half=$(awk -v pitch="$pitch" 'BEGIN { printf "%.3f", pitch / 2 }')
grep -E '^handoff_grid:' "$work/placed.log"

# Half a pitch up, every strap lies on a pin of the other net.
if GRID_SHIFT_UM=$half scripts/handoff_grid.sh "$work/shifted" "$top_dir" "$@" > "$work/shifted.log" 2>&1; then
    echo "handoff_grid_shifted: FAIL, the check passed a grid shifted by $half um"
    exit 1
fi
expected=0
for revision in "$@"; do
    revision=$(basename "$revision")
    for finding in "0 of $pins met5 pin shapes covered by a strap of their own net" \
                   "$pins strap and pin pairs of different nets touch"; do
        expected=$((expected + 2))
        count=$(grep -cE "^$revision  FAIL  chip straps [0-9.]+ um wide: $finding$" "$work/shifted.log" || true)
        if [ "$count" -ne 2 ]; then
            tail -20 "$work/shifted.log"
            echo "handoff_grid_shifted: FAIL, $revision lacks '$finding' at both strap widths"
            exit 1
        fi
    done
done
if [ "$(grep -c '  FAIL  ' "$work/shifted.log")" -ne "$expected" ]; then
    grep '  FAIL  ' "$work/shifted.log"
    echo "handoff_grid_shifted: FAIL, the check stopped for another reason as well"
    exit 1
fi
grep -E '  FAIL  |^handoff_grid:' "$work/shifted.log"
echo "handoff_grid_shifted: the check refused the grid shifted by $half um"
