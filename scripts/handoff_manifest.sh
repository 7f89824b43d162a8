#!/usr/bin/env bash
# ==============================================================================
# handoff_manifest.sh
# Manifest of one revision's hand-off views
# ==============================================================================
set -euo pipefail

usage="usage: handoff_manifest.sh HANDOFF_DIR TITLE COMMIT CLK_NS AXI_CLK_NS SHIFT_NS [RELEASE_LIST REVISION RELEASE]"
handoff_dir=$(realpath "${1:?$usage}")
title=${2:?$usage}
commit=${3:?$usage}
clk_period=${4:?$usage}
axi_period=${5:?$usage}
shift_period=${6:?$usage}
# The files of a release to name each view changed or unchanged against
release_list=${7:-}
revision=${8:-}
release=${9:-}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift"

# View, mode, corner and file
views() {
    echo "layout         - - nleq.def"
    echo "database       - - nleq.odb"
    echo "gds            - - nleq.gds"
    echo "abstract_lef   - - nleq.lef"
    echo "netlist        - - nleq.v"
    echo "spare_list     - - nleq_spares.txt"
    for mode in $modes; do
        echo "constraints    $mode - nleq_$mode.sdc"
    done
    for corner in $corners; do
        echo "parasitics     - $corner nleq_$corner.spef"
    done
    for mode in $modes; do
        for corner in $corners; do
            echo "timing_model   $mode $corner nleq_${mode}_$corner.lib"
        done
    done
}

missing=0
while read -r view mode corner file; do
    if [ ! -s "$handoff_dir/$file" ]; then
        echo "handoff_manifest: FAIL, $handoff_dir has no $file ($view $mode $corner)"
        missing=1
    fi
done < <(views)
[ "$missing" -eq 0 ] || exit 1
listed=$(views | awk '{ print $4 }' | sort)
present=$(cd "$handoff_dir" && ls | grep -v '^manifest.txt$' | sort)
if [ "$listed" != "$present" ]; then
    diff <(echo "$listed") <(echo "$present") || true
    echo "handoff_manifest: FAIL, the files of $handoff_dir differ from the view list (< list, > folder)"
    exit 1
fi

{
    echo "nleq hand-off views, $title"
    echo "commit $commit"
    echo "clk $clk_period ns, axi_clk $axi_period ns, shift $shift_period ns"
    echo
    printf '%-14s %-6s %-13s %s\n' view mode corner file
    views | while read -r view mode corner file; do
        printf '%-14s %-6s %-13s %s\n' "$view" "$mode" "$corner" "$file"
    done
    echo
    (cd "$handoff_dir" && sha256sum $(views | awk '{ print $4 }'))
    if [ -n "$release_list" ]; then
        echo
        echo "Against release $release ($revision):"
        python3 "$(dirname "$0")/handoff_changes.py" "$release_list" "$revision" "$handoff_dir" > "$handoff_dir.changes" \
            || { cat "$handoff_dir.changes" >&2; rm -f "$handoff_dir.changes"; exit 1; }
        cat "$handoff_dir.changes"
        rm -f "$handoff_dir.changes"
    fi
} > "$handoff_dir.manifest"
mv "$handoff_dir.manifest" "$handoff_dir/manifest.txt"
grep -E '^[0-9a-f]{64}  ' "$handoff_dir/manifest.txt" | (cd "$handoff_dir" && sha256sum --quiet --check)
cat "$handoff_dir/manifest.txt"
