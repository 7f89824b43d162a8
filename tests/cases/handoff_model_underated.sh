#!/usr/bin/env bash
# ==============================================================================
# handoff_model_underated.sh
# Top read-back against a model with underated output arcs
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_model_underated.sh HANDOFF_DIR"
handoff=$(realpath "${1:?$usage}")
: "${STA:?$usage}"
written=${handoff}_work
model=func_ss_100C_1v60
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The slow functional model is finished again from the constraints with every
# derate set to 1.0, so only its clock-to-output and clock tree arcs change.
mkdir "$work/base"
for view in "$handoff"/*; do ln -s "$view" "$work/base/"; done
rm "$work/base/nleq_$model.lib"
sed -E 's/^(set_timing_derate .*-(early|late)) [0-9.]+$/\1 1.0/; s/^(set_timing_derate -(early|late)) [0-9.]+$/\1 1.0/' \
    "$written/nleq_${model}_no_drivers.sdc" > "$work/underated.sdc"
if ! grep -q '^set_timing_derate -early 1.0$' "$work/underated.sdc"; then
    echo "handoff_model_underated: FAIL, the derates of $written/nleq_${model}_no_drivers.sdc could not be replaced"
    exit 1
fi
python3 scripts/timing_model.py --sdc "$work/underated.sdc" \
    --ideal rst_n="$written/nleq_${model}_rst_n.ideal.lib" \
    --ideal axi_rst_n="$written/nleq_${model}_axi_rst_n.ideal.lib" \
    "$written/nleq_$model.written.lib" "$work/base/nleq_$model.lib"

if scripts/handoff_top.sh "$work/out" "$work/base" > "$work/check.log" 2>&1; then
    tail -5 "$work/check.log"
    echo "handoff_model_underated: FAIL, the check passed a model with underated output arcs"
    exit 1
fi
if ! grep -qE '^base +func +ss_100C_1v60 out_\*\(out\) .* setup .* FAIL$' "$work/check.log" \
   || grep -E ' FAIL$' "$work/check.log" | grep -vqE 'func +ss_100C_1v60 [a-z_*]+\(out\)'; then
    tail -20 "$work/check.log"
    echo "handoff_model_underated: FAIL, the check stopped for another reason"
    exit 1
fi
grep -E ' FAIL$|^handoff_top:' "$work/check.log"
echo "handoff_model_underated: the check refused the model with underated output arcs"
