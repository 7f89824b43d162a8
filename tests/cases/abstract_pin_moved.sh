#!/usr/bin/env bash
# ==============================================================================
# abstract_pin_moved.sh
# Abstract comparison against moved and turned pins and closed met5
# ==============================================================================
set -euo pipefail

usage="usage: abstract_pin_moved.sh REFERENCE_LEF"
reference=$(realpath "${1:?$usage}")
[ -s "$reference" ] || { echo "abstract_pin_moved: FAIL, $reference is missing"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The reference must match itself first, or a refusal below proves nothing.
if ! python3 scripts/abstract_match.py "$reference" "$reference" > "$work/same.log" 2>&1; then
    cat "$work/same.log"
    echo "abstract_pin_moved: FAIL, the check refused the reference against itself"
    exit 1
fi

# $1 case, $2 text of the one MISS line expected
refuse() {
    local case=$1 expected=$2 status=0
    python3 scripts/abstract_match.py "$reference" "$work/$case.lef" > "$work/$case.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        cat "$work/$case.log"
        echo "abstract_pin_moved: FAIL, the check passed the $case copy"
        exit 1
    fi
    if [ "$status" -ne 1 ] || [ "$(grep -c '^MISS' "$work/$case.log")" -ne 1 ] \
       || ! grep -qF "MISS  $expected" "$work/$case.log"; then
        cat "$work/$case.log"
        echo "abstract_pin_moved: FAIL, the $case copy was refused for another reason"
        exit 1
    fi
    grep -E '^(MISS|abstract_match)' "$work/$case.log"
    echo "abstract_pin_moved: $case refused"
}

# ------------------------------------------------------------------------------
# Pin moved
# ------------------------------------------------------------------------------

# in_i[9] moves one met2 track (0.46 um) along the north edge.
awk '/^  PIN in_i\[9\]$/ { pin = 1 } /^  END in_i\[9\]$/ { pin = 0 }
     pin && $1 == "RECT" { $2 = sprintf("%g", $2 + 0.46); $4 = sprintf("%g", $4 + 0.46); $0 = "        " $0; moved++ }
     { print } END { if (moved != 1) exit 1 }' "$reference" > "$work/moved.lef" \
    || { echo "abstract_pin_moved: FAIL, in_i[9] of $reference has no single rectangle"; exit 1; }
refuse moved "pin in_i[9] has 1 shape, the reference 1"

# out_valid is written as an input.
awk '/^  PIN out_valid$/ { pin = 1 } pin && $1 == "DIRECTION" { sub(/OUTPUT/, "INPUT"); pin = 0; turned++ }
     { print } END { if (turned != 1) exit 1 }' "$reference" > "$work/turned.lef" \
    || { echo "abstract_pin_moved: FAIL, out_valid of $reference has no direction"; exit 1; }
refuse turned "pin out_valid has direction INPUT, the reference OUTPUT"

# ------------------------------------------------------------------------------
# met5 closed
# ------------------------------------------------------------------------------

# A 10 um square of met5 obstruction, which the chip's grid could no longer cross
awk '/^  OBS$/ { obs = 1 } obs && /^  END$/ { print "    LAYER met5 ;"; print "     RECT  100 100 110 110 ;"; obs = 0; added++ }
     { print } END { if (added != 1) exit 1 }' "$reference" > "$work/closed.lef" \
    || { echo "abstract_pin_moved: FAIL, $reference has no single OBS section"; exit 1; }
refuse closed "met5 obstruction has 1 shape, the reference 0"

echo "abstract_pin_moved: the moved pin, the turned pin and the closed met5 were refused"
