#!/usr/bin/env bash
# ==============================================================================
# layout_identity_changed.sh
# Layout identity against a DEF changed by one byte
# ==============================================================================
set -euo pipefail

usage="usage: layout_identity_changed.sh SHA256_LIST BUILD_DIR"
list=${1:?$usage}
build=$(realpath "${2:?$usage}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Each listed DEF is copied, and the first copy loses the last byte of its file.
first=""
while read -r sum path; do
    mkdir -p "$work/$(dirname "$path")"
    cp "$build/$path" "$work/$path"
    [ -n "$first" ] || first=$path
done < "$list"
truncate -s -1 "$work/$first"

if scripts/layout_identity.sh "$list" "$work" > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "layout_identity_changed: FAIL, the check passed a changed $first"
    exit 1
fi
if ! grep -q "$first: FAILED" "$work/check.log"; then
    cat "$work/check.log"
    echo "layout_identity_changed: FAIL, the check stopped for another reason"
    exit 1
fi
grep -E 'FAILED|FAIL,' "$work/check.log"
echo "layout_identity_changed: the check refused $first changed by one byte"
