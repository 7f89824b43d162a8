#!/usr/bin/env bash
# ==============================================================================
# survivor_mutant.sh
# Survivor bench against one planted RTL mutant
# ==============================================================================
set -euo pipefail

usage="usage: SIM='SIMULATOR ARGS' survivor_mutant.sh WORK_DIR MUTANT [DESIGN]
  MUTANT: a survivor of release 2.1 (93 95 16 94 99 12 91), the survivor 110
  of nleq_c10 (16 there is its 17), or a mutant that one more of the bench's
  rules refuses (port0_selected port0_after table_entry first_widened
  error_dropped capture_dropped capture_unscanned)
  DESIGN: the design description, design.json unless given"
[ -n "${SIM:-}" ] || { echo "$usage"; exit 1; }
work=${1:?$usage}
mutant=${2:?$usage}
design=${3:-design.json}
mkdir -p "$work"
work=$(realpath "$work")
cd "$(dirname "$0")/../.."
[ -f "$design" ] || { echo "survivor_mutant: FAIL, no design description $design"; exit 1; }
read -ra sim <<< "$SIM"

# Defines, clock period and last kernel bank of the design
settings=$(python3 - "$design" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
defines = design.get("defines", [])
cubic_terms = 6
for define in defines:
    name, _, value = define.partition("=")
    if name == "NLEQ_CUBIC_TERMS":
        cubic_terms = int(value)
print(design["clocks"][0]["period_ns"], cubic_terms, " ".join("-D" + define for define in defines))
PYTHON
)
read -r period cubic_terms defines <<< "$settings"
read -ra defines <<< "${defines:-}"
last_bank=$(( (cubic_terms + 6) / 2 - 1 ))

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Each mutant changes one place, as the sign-off's mutant check does, in a
# copy of the RTL. Where the module has more instances than the mutant, the
# copy takes a parameter PLANTED that the copied top sets for that instance
# alone. An edit names the exact text it replaces, which must occur once.
#   edits   FILE @@ OLD @@ NEW, one a line
#   run     top and plusargs of the run that must refuse the mutant
#   message part of the bench's message that names the mutant's effect
case $mutant in
    93)
        what="u_csr.start stuck at 1 as the condition of 'if (start) begin' in the response fields"
        edits="nleq_csr.sv @@       STATE_IDLE: begin\n        if (start) begin\n          s_axi_bresp @@       STATE_IDLE: begin\n        if (1'b1) begin\n          s_axi_bresp"
        run="nleq_survivor_tb +test=window"
        message="with no access pending"
        ;;
    95)
        what="u_axi_reset.test_mode stuck at 0 in the early reset"
        edits="nleq_reset_sync.sv @@ module nleq_reset_sync ( @@ module nleq_reset_sync #(\n  parameter bit PLANTED = 1'b0\n) (
nleq_reset_sync.sv @@ assign rst_early_n = test_mode ? rst_n : stage2_n; @@ assign rst_early_n = (PLANTED ? 1'b0 : test_mode) ? rst_n : stage2_n;
nleq.sv @@   nleq_reset_sync u_axi_reset ( @@   nleq_reset_sync #(.PLANTED(1'b1)) u_axi_reset ("
        run="nleq_survivor_scan_tb +seed=1"
        message="the capture 1 shift edge after axi_rst_n rose"
        ;;
    16)
        what="'step == 4'(entry)' stuck at 1 in the gate of u_slicer.g_table[1].g_entry[9]"
        edits="nleq_slicer.sv @@ .enable      (busy & (step == 4'(entry))), @@ .enable      (busy & ((tag == 1 && entry == 9) ? 1'b1 : (step == 4'(entry)))),"
        run="nleq_survivor_tb +test=workload"
        message="u_slicer.g_table\[1\].g_entry\[9\] gets an edge"
        ;;
    94)
        what="u_sequencer.slot_en stuck at 1 in the gate of u_regressor.second_clk"
        edits="nleq_regressor.sv @@ .enable      (slot_en & phase), @@ .enable      (1'b1 & phase),"
        run="nleq_survivor_scan_tb +seed=1"
        message="u_regressor.second_clk gets an edge without the slot enable"
        ;;
    99)
        what="u_sequencer.slot_en stuck at 1 in the gate of u_kernel_array.second_clk"
        edits="nleq_kernel_array.sv @@ .enable      (slot_en & slot_phase), @@ .enable      (1'b1 & slot_phase),"
        run="nleq_survivor_scan_tb +seed=1"
        message="u_kernel_array.second_clk gets an edge without the slot enable"
        ;;
    12)
        what="g_burst_bank[0].u_bank.port1_edges stuck at 0"
        edits="nleq_sram_512x32.sv @@ module nleq_sram_512x32 ( @@ module nleq_sram_512x32 #(\n  parameter bit PLANTED = 1'b0\n) (
nleq_sram_512x32.sv @@ .enable      (port1_edges), @@ .enable      (PLANTED ? 1'b0 : port1_edges),
nleq.sv @@     nleq_sram_512x32 u_bank ( @@     nleq_sram_512x32 #(.PLANTED(b == 0)) u_bank ("
        run="nleq_survivor_tb +test=workload"
        message="g_burst_bank\[0\].u_macro gets no port 1 edge"
        ;;
    91)
        what="g_kernel_bank[5].u_bank.port1_edges stuck at 1"
        edits="nleq_sram_256x32.sv @@ module nleq_sram_256x32 ( @@ module nleq_sram_256x32 #(\n  parameter bit PLANTED = 1'b0\n) (
nleq_sram_256x32.sv @@ .enable      (port1_edges), @@ .enable      (PLANTED ? 1'b1 : port1_edges),
nleq.sv @@     nleq_sram_256x32 u_bank ( @@     nleq_sram_256x32 #(.PLANTED(b == 5)) u_bank ("
        run="nleq_survivor_tb +test=workload"
        message="g_kernel_bank\[5\].u_macro gets a port 1 edge"
        ;;
    110)
        what="'~csb & web' stuck at 1 in g_kernel_bank[$last_bank].u_bank.read_pending"
        edits="nleq_sram_256x32.sv @@ module nleq_sram_256x32 ( @@ module nleq_sram_256x32 #(\n  parameter bit PLANTED = 1'b0\n) (
nleq_sram_256x32.sv @@ read_pending <= ~csb & web; @@ read_pending <= PLANTED ? 1'b1 : ~csb & web;
nleq.sv @@     nleq_sram_256x32 u_bank ( @@     nleq_sram_256x32 #(.PLANTED(b == $last_bank)) u_bank ("
        run="nleq_survivor_tb +test=workload"
        message="g_kernel_bank\[$last_bank\].u_bank.capture_clk gets an edge with no read"
        ;;
    port0_selected)
        what="port 0 of g_kernel_bank[2] clocked in every cycle"
        edits="nleq_sram_256x32.sv @@ module nleq_sram_256x32 ( @@ module nleq_sram_256x32 #(\n  parameter bit PLANTED = 1'b0\n) (
nleq_sram_256x32.sv @@ .enable      (~macro_csb | selected), @@ .enable      (PLANTED ? 1'b1 : (~macro_csb | selected)),
nleq.sv @@     nleq_sram_256x32 u_bank ( @@     nleq_sram_256x32 #(.PLANTED(b == 2)) u_bank ("
        run="nleq_survivor_tb +test=workload"
        message="g_kernel_bank\[2\].u_macro gets a port 0 edge outside"
        ;;
    port0_after)
        what="port 0 of g_burst_bank[1] without the edge after a select"
        edits="nleq_sram_512x32.sv @@ module nleq_sram_512x32 ( @@ module nleq_sram_512x32 #(\n  parameter bit PLANTED = 1'b0\n) (
nleq_sram_512x32.sv @@ .enable      (~macro_csb | selected), @@ .enable      (PLANTED ? ~macro_csb : (~macro_csb | selected)),
nleq.sv @@     nleq_sram_512x32 u_bank ( @@     nleq_sram_512x32 #(.PLANTED(b == 1)) u_bank ("
        run="nleq_survivor_tb +test=workload"
        message="g_burst_bank\[1\].u_macro gets no port 0 edge"
        ;;
    table_entry)
        what="u_slicer.g_table[0].g_entry[4] never clocked"
        edits="nleq_slicer.sv @@ .enable      (busy & (step == 4'(entry))), @@ .enable      ((tag == 0 && entry == 4) ? 1'b0 : busy & (step == 4'(entry))),"
        run="nleq_survivor_tb +test=workload"
        message="u_slicer.g_table\[0\].g_entry\[4\] gets no edge"
        ;;
    first_widened)
        what="u_regressor.first_clk opened in both cycles of a slot"
        edits="nleq_regressor.sv @@ .enable      (slot_en & ~phase), @@ .enable      (slot_en),"
        run="nleq_survivor_tb +test=workload"
        message="u_regressor.first_clk gets an edge in the second cycle"
        ;;
    error_dropped)
        what="u_lms.error_clk never opened"
        edits="nleq_lms.sv @@ .enable      (slot_en & slot_phase), @@ .enable      (1'b0),"
        run="nleq_survivor_tb +test=workload"
        message="u_lms.error_clk gets no edge in the second cycle"
        ;;
    capture_dropped)
        what="read capture of g_burst_bank[0] clocked in shift alone"
        edits="nleq_sram_512x32.sv @@ module nleq_sram_512x32 ( @@ module nleq_sram_512x32 #(\n  parameter bit PLANTED = 1'b0\n) (
nleq_sram_512x32.sv @@ .enable      (read_pending), @@ .enable      (PLANTED ? 1'b0 : read_pending),
nleq.sv @@     nleq_sram_512x32 u_bank ( @@     nleq_sram_512x32 #(.PLANTED(b == 0)) u_bank ("
        run="nleq_survivor_tb +test=workload"
        message="g_burst_bank\[0\].u_bank.capture_clk gets no edge after a read"
        ;;
    capture_unscanned)
        what="read capture gate of g_kernel_bank[1] with its test enable tied low"
        edits="nleq_sram_256x32.sv @@ module nleq_sram_256x32 ( @@ module nleq_sram_256x32 #(\n  parameter bit PLANTED = 1'b0\n) (
nleq_sram_256x32.sv @@ .test_enable (scan_en), @@ .test_enable (PLANTED ? 1'b0 : scan_en),
nleq.sv @@     nleq_sram_256x32 u_bank ( @@     nleq_sram_256x32 #(.PLANTED(b == 1)) u_bank ("
        run="nleq_survivor_scan_tb +seed=1"
        message="g_kernel_bank\[1\].u_bank.capture_clk gets no edge with scan_en high"
        ;;
    *)
        echo "$usage"
        exit 1
        ;;
esac

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The design's RTL copied to WORK_DIR/mutant, then edited there
rm -rf "$work/mutant"
mkdir -p "$work/mutant"
python3 - "$design" "$work/mutant" "$edits" <<'PYTHON'
import json
import pathlib
import shutil
import sys

design = json.load(open(sys.argv[1]))
copy = pathlib.Path(sys.argv[2])
sources = {pathlib.Path(name).name: name for name in design["files"]}
for name in sources.values():
    shutil.copy(name, copy / pathlib.Path(name).name)
for edit in sys.argv[3].splitlines():
    file_name, old, new = (part.replace("\\n", "\n") for part in edit.split(" @@ "))
    if file_name not in sources:
        sys.exit(f"survivor_mutant: FAIL, {file_name} is not in the design's files")
    path = copy / file_name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"survivor_mutant: FAIL, {sources[file_name]} holds {text.count(old)} copies of {old!r}, not one")
    path.write_text(text.replace(old, new))
PYTHON

# file_list NAME writes WORK_DIR/NAME.f, with the files of WORK_DIR/NAME in
# place of the RTL files of the same name when that folder exists
file_list() {
    python3 - "$work/$1" "$design" > "$work/$1.f" <<'PYTHON'
import json
import pathlib
import sys

swap = pathlib.Path(sys.argv[1])
design = json.load(open(sys.argv[2]))
names = sorted(str(path) for path in pathlib.Path("tb/macros").glob("*.v"))
for name in design["files"]:
    copy = swap / pathlib.Path(name).name
    names.append(str(copy) if copy.exists() else name)
names += design["bench"]["files"]
names.append("tests/bench/nleq_survivor_tb.sv")
print("\n".join(names))
PYTHON
}

file_list rtl
file_list mutant

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# run NAME prints pass, rule (the monitors refused), fail (the bench's own
# checks) or broken (no verdict, such as a build error), and keeps the log
run() {
    local name=$1 log=$work/$1.log top plusargs
    read -r top plusargs <<< "$run"
    read -ra arguments <<< "$plusargs"
    "${sim[@]}" ${defines[@]+"${defines[@]}"} -f "$work/$name.f" --top "$top" --seed 1 --timescale 1ns/1ps \
        "${arguments[@]}" +period_ns="$period" > "$log" 2>&1 || true
    if grep -Eiq '^%?error.*nleq_survivor:' "$log"; then
        echo rule
    elif grep -qx 'BENCH PASS' "$log" && [ "$(tail -1 "$log")" = "nleq_survivor: PASS" ] \
            && ! grep -q 'BENCH FAIL' "$log" && ! grep -Eiq '^%?(error|fatal)' "$log"; then
        echo pass
    elif grep -q 'BENCH FAIL' "$log"; then
        echo fail
    else
        echo broken
    fi
}

failures=0
echo "$mutant on $design, CUBIC_TERMS $cubic_terms"
verdict=$(run rtl)
printf '%-18s %-32s %s\n' rtl "$run" "$verdict"
[ "$verdict" = pass ] || { echo "survivor_mutant: FAIL, the RTL did not pass $run"; failures=$((failures + 1)); }

verdict=$(run mutant)
printf '%-18s %-32s %s\n' "$mutant" "$run" "$verdict"
if [ "$verdict" = rule ] && grep -Eih '^%?error.*nleq_survivor:' "$work/mutant.log" | grep -q "$message"; then
    grep -Eih '^%?error.*nleq_survivor:' "$work/mutant.log" | grep -m 1 "$message" || true
else
    echo "survivor_mutant: FAIL, the bench did not refuse mutant $mutant ($what) with '$message'"
    failures=$((failures + 1))
fi

[ "$failures" -eq 0 ] && echo "survivor_mutant: the RTL passed and mutant $mutant was refused at CUBIC_TERMS $cubic_terms"
exit $((failures != 0))
