#!/usr/bin/env bash
# ==============================================================================
# signoff_agreement_flow_moved.sh
# Flow figures set just past and just inside their limits
# ==============================================================================
set -euo pipefail

usage="usage: signoff_agreement_flow_moved.sh DATABASE_DIR SIGNOFF_RUN_DIR PERIOD"
database=$(realpath "${1:?$usage}")
run=$(realpath "${2:?$usage}")
period=${3:?$usage}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    [ -f "$2" ] && cat "$2"
    echo "signoff_agreement_flow_moved: FAIL, $1"
    exit 1
}

agreement() {
    python3 scripts/signoff_agreement.py \
        --flow "$work/timing.rpt" "$work/clocks.rpt" \
        --handoff "$database/reports/extract_$period.rpt" "$database/reports/extract_means.txt" \
        --signoff "$run/report.json" --flow-setup "$work/setup.rpt" \
        --flow-slack-tolerance 0.020 --flow-clock-tolerance 0.010 > "$work/agreement.log" 2>&1
}

# Copies of the flow's reports with one figure set to the sign-off's value
# plus OFFSET ns, printed as the flow prints it
copy_reports() {
    python3 - "$database/reports" "$period" "$run/report.json" "$work" "$1" "$2" "$3" <<'PY'
import json, re, sys
reports, period, signoff, work, kind, corner, offset = sys.argv[1:]
figures = json.load(open(signoff))["figures"]
files = {"timing": f"{reports}/final_{period}.rpt", "setup": f"{reports}/final_setup_{period}.rpt",
         "clocks": f"{reports}/final_clocks.rpt"}
texts = {name: open(path).read() for name, path in files.items()}
if kind == "clk":
    value = figures[f"clock_arrival_clk_func_{corner}_ns"] + float(offset)
    pattern = rf"^(clk\s+{corner}\s+\d+\s+)(\S+)"
    name = "clocks"
else:
    value = figures[f"{kind}_slack_func_{corner}_ns"] + float(offset)
    label = "Setup at " if kind == "setup" else "Hold at  "
    pattern = rf"^({label}{corner}\s+worst\s+)(\S+)"
    name = "setup" if kind == "setup" else "timing"
text, count = re.subn(pattern, lambda m: m.group(1) + f"{value:.3f}".rjust(len(m.group(2))), texts[name],
                      count=1, flags=re.M)
if count != 1:
    sys.exit(f"no {kind} figure at {corner} in {files[name]}")
texts[name] = text
for name, text in texts.items():
    open(f"{work}/{name}.rpt", "w").write(text)
PY
}

copy_reports clk ss_100C_1v60 0
agreement || fail "the figures at the sign-off's own values were refused" "$work/agreement.log"

# Each judged figure 1 ps past its limit either way must be refused, and 1 ps
# inside it must pass
refused=0
for figure in "setup ss_100C_1v60 0.020" "setup ff_n40C_1v95 0.020" "hold ss_100C_1v60 0.020" \
              "hold ff_n40C_1v95 0.020" "clk ss_100C_1v60 0.010" "clk tt_025C_1v80 0.010" "clk ff_n40C_1v95 0.010"; do
    read -r kind corner limit <<< "$figure"
    for sign in 1 -1; do
        copy_reports "$kind" "$corner" "$(awk -v l="$limit" -v s="$sign" 'BEGIN { printf "%.4f", s * (l + 0.0015) }')"
        agreement && fail "$kind at $corner, $sign x (limit + 1.5 ps) from the sign-off's, passed" "$work/agreement.log"
        grep -qE "^$kind +$corner .*FAIL\$" "$work/agreement.log" \
            || fail "$kind at $corner was refused for another reason" "$work/agreement.log"
        refused=$((refused + 1))
        copy_reports "$kind" "$corner" "$(awk -v l="$limit" -v s="$sign" 'BEGIN { printf "%.4f", s * (l - 0.0015) }')"
        agreement || fail "$kind at $corner, $sign x (limit - 1.5 ps) from the sign-off's, was refused" "$work/agreement.log"
    done
done
echo "signoff_agreement_flow_moved: $refused figures past their limits were refused, and each just inside passed"
