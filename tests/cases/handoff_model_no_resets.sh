#!/usr/bin/env bash
# ==============================================================================
# handoff_model_no_resets.sh
# Top read-back against a model without reset checks
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_model_no_resets.sh HANDOFF_DIR"
handoff=$(realpath "${1:?$usage}")
: "${STA:?$usage}"
model=shift_tt_025C_1v80
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The timing groups of rst_n and axi_rst_n are cut out of a copy of one model.
mkdir "$work/base"
for view in "$handoff"/*; do ln -s "$view" "$work/base/"; done
rm "$work/base/nleq_$model.lib"
awk '/^ *pin\("(rst_n|axi_rst_n)"\)/ { reset = 1 }
     reset && /^ *timing\(\) \{/ { skip = 1; depth = 0 }
     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
     reset && /^    \}$/ { reset = 0 }
     { print }' "$handoff/nleq_$model.lib" > "$work/base/nleq_$model.lib"
if ! grep -q 'pin("rst_n")' "$work/base/nleq_$model.lib"; then
    echo "handoff_model_no_resets: FAIL, the pin rst_n was lost from the copy"
    exit 1
fi
if [ "$(grep -c 'timing()' "$work/base/nleq_$model.lib")" -ge "$(grep -c 'timing()' "$handoff/nleq_$model.lib")" ]; then
    echo "handoff_model_no_resets: FAIL, no reset check could be cut out of $handoff/nleq_$model.lib"
    exit 1
fi

if scripts/handoff_top.sh "$work/out" "$work/base" > "$work/check.log" 2>&1; then
    tail -5 "$work/check.log"
    echo "handoff_model_no_resets: FAIL, the check passed a model without reset checks"
    exit 1
fi
if ! grep -qE '^base +shift +tt_025C_1v80 resets\(in\) +2 setup .* FAIL$' "$work/check.log" \
   || [ "$(grep -cE ' FAIL$' "$work/check.log")" -ne 1 ]; then
    tail -20 "$work/check.log"
    echo "handoff_model_no_resets: FAIL, the check stopped for another reason"
    exit 1
fi
grep -E ' FAIL$|^handoff_top:' "$work/check.log"
echo "handoff_model_no_resets: the check refused the model without reset checks"
