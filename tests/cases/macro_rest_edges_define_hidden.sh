#!/usr/bin/env bash
# ==============================================================================
# macro_rest_edges_define_hidden.sh
# Macro edge count against a count without the define
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' MACRO_REST_DESIGN=DESIGN macro_rest_edges_define_hidden.sh WORK_DIR"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
[ -n "${MACRO_REST_DESIGN:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
mkdir -p "$work"
work=$(realpath "$work")
design=$(realpath "$MACRO_REST_DESIGN")
cd "$(dirname "$0")/../.."
[ -f "$design" ] || { echo "macro_rest_edges_define_hidden: FAIL, $design is missing"; exit 1; }
read -ra sim <<< "$SIM"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL and the bench are read with the description's defines, which are
# taken back ahead of the count, so that the block has the derivative's banks
# and the count covers those of nleq.
python3 - "$work" "$design" > "$work/files.f" <<'PYTHON'
import json
import pathlib
import sys

work = pathlib.Path(sys.argv[1])
design = json.load(open(sys.argv[2]))
defines = design.get("defines", [])
if not defines:
    sys.exit("macro_rest_edges_define_hidden: FAIL, the description gives no defines")
(work / "defines.sv").write_text("".join("`define %s\n" % define.replace("=", " ", 1) for define in defines))
(work / "hidden.sv").write_text("".join("`undef %s\n" % define.split("=")[0] for define in defines))
names = [str(work / "defines.sv")]
names += sorted(str(path) for path in pathlib.Path("tb/macros").glob("*.v"))
names += design["files"] + design["bench"]["files"]
names += [str(work / "hidden.sv"), "scripts/macro_edges.sv"]
print("\n".join(names))
PYTHON

# ------------------------------------------------------------------------------
# Count that must fail
# ------------------------------------------------------------------------------

# The count's own make target, with the file list above in place of its own
log=$work/make.log
if "${MAKE:-make}" --no-print-directory macro-edges SIM="$SIM" MACRO_REST_DESIGN="$design" MACRO_REST_DIR="$work" \
        MACRO_EDGES_FILES="$(tr '\n' ' ' < "$work/files.f")" > "$log" 2>&1; then
    grep '^MACRO_EDGES' "$log" | head -3
    echo "macro_rest_edges_define_hidden: FAIL, the edge count passed the count without the define"
    exit 1
fi
if ! grep -Eiq '^%?error.*macro_edges: the block holds [0-9]+ kernel banks, the count covers [0-9]+' "$log"; then
    tail -5 "$log"
    echo "macro_rest_edges_define_hidden: FAIL, the edge count stopped for another reason"
    exit 1
fi
grep -E -m 1 'macro_edges: the block holds' "$log"
echo "macro_rest_edges_define_hidden: the edge count refused the count without the define"
