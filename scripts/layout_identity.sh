#!/usr/bin/env bash
# ==============================================================================
# layout_identity.sh
# Routed DEFs against a release's SHA-256 list
# ==============================================================================
set -euo pipefail

usage="usage: layout_identity.sh SHA256_LIST BUILD_DIR"
list=${1:?$usage}
build=${2:?$usage}

entries=$(grep -cE '^[0-9a-f]{64}  [^ ]+$' "$list" || true)
lines=$(grep -cv '^$' "$list" || true)
if [ "$entries" -eq 0 ] || [ "$entries" -ne "$lines" ]; then
    echo "layout_identity: FAIL, $list has $lines lines and $entries readable entries"
    exit 1
fi
if ! sed "s|  |  $build/|" "$list" | sha256sum --check --strict; then
    echo "layout_identity: FAIL, a routed DEF in $build differs from $list"
    exit 1
fi
echo "layout_identity: $entries routed DEFs in $build equal $list"
