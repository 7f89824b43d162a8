#!/usr/bin/env bash
# ==============================================================================
# handoff_top.sh
# Hand-off LEF and Liberty read back at a two-copy top
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_top.sh OUT_DIR HANDOFF_DIR[=SPEF_DIR].."
out_dir=${1:?$usage}
shift
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
: "${STA:?$usage}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
scripts=$(realpath "$(dirname "$0")")

# Largest slack difference accepted between the block and its model, in ns. It is
# about twice the largest difference seen on the release 1.0 views (4.5 ps at
# ss_100C_1v60), and far below what a missing derate or uncertainty would give.
tolerance=${HANDOFF_TOP_TOLERANCE:-0.010}
jobs=${HANDOFF_TOP_JOBS:-4}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift"
prefixes="g0_ g1_"
top_name=nleq_pair

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
sram_libs="$srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
cell_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

fail() {
    echo "handoff_top: FAIL, $*"
    exit 1
}

# The sessions start in an empty folder with no environment beside PATH, as the
# hand-off check does, so nothing of the flow leaks into them.
empty=$(mktemp -d)
trap 'rm -rf "$empty"' EXIT

# ------------------------------------------------------------------------------
# Views and sessions of each revision
# ------------------------------------------------------------------------------

revisions=()
declare -A view_dirs
sessions=()
for argument in "$@"; do
    # The block is timed on the hand-off SPEF, or on CORNER.spef of SPEF_DIR where
    # one is given, such as the parasitics folder of the sign-off run.
    handoff_dir=$(realpath "${argument%%=*}")
    revision=$(basename "$handoff_dir")
    spef_dir=""
    if [ "$argument" != "${argument#*=}" ]; then
        spef_dir=$(realpath "${argument#*=}")
        for corner in $corners; do
            [ -s "$spef_dir/$corner.spef" ] || fail "$revision has no $spef_dir/$corner.spef"
        done
    fi
    work=$out_dir/$revision
    revisions+=("$revision")
    view_dirs[$revision]=$handoff_dir
    mkdir -p "$work"
    rm -f "$work"/*.log

    for view in nleq.lef nleq.v nleq.def nleq_func.sdc nleq_shift.sdc \
                $(for corner in $corners; do echo "nleq_$corner.spef"; for mode in $modes; do echo "nleq_${mode}_$corner.lib"; done; done); do
        [ -s "$handoff_dir/$view" ] || fail "$revision has no $view"
    done

    # Ports of the netlist, one declaration a line: direction name msb lsb
    awk '/^ *(input|output|inout) / {
             sub(/;.*/, "")
             if ($2 ~ /^\[/) { split(substr($2, 2, length($2) - 2), range, ":"); print $1, $3, range[1], range[2] }
             else            { print $1, $2, "-", "-" }
         }
         /^ *wire / { exit }' "$handoff_dir/nleq.v" > "$work/ports.txt"
    [ -s "$work/ports.txt" ] || fail "no port declaration read from $handoff_dir/nleq.v"

    # Pins of each timing model against the netlist
    awk '{ if ($3 == "-") print $2; else for (bit = $4; bit <= $3; bit++) print $2 "[" bit "]" }' \
        "$work/ports.txt" | sort > "$work/port_bits.txt"
    for model in $(for corner in $corners; do for mode in $modes; do echo "${mode}_$corner"; done; done); do
        sed -n 's/^ *pin("\([^"]*\)").*/\1/p' "$handoff_dir/nleq_$model.lib" | sort > "$work/model_pins_$model.txt"
        if ! diff "$work/port_bits.txt" "$work/model_pins_$model.txt" > "$work/model_pins_$model.diff"; then
            head -5 "$work/model_pins_$model.diff"
            fail "the pins of $revision nleq_$model.lib differ from the netlist ports (< netlist, > model)"
        fi
    done

    # Block outline from the layout
    block_size=$(awk '/^UNITS DISTANCE MICRONS/ { unit = $4 }
                      /^DIEAREA/ { printf "%.3f %.3f", ($7 - $3) / unit, ($8 - $4) / unit; exit }' "$handoff_dir/nleq.def")
    [ -n "$block_size" ] || fail "no DIEAREA read from $handoff_dir/nleq.def"

    cat > "$work/layout.tcl" <<TCL
set handoff_dir $handoff_dir
set tech_lef    $tech_lef
set cell_lef    $cell_lef
set ports_file  $work/ports.txt
set block_size  {$block_size}
set top_name    $top_name
set prefixes    {$prefixes}
set work_dir    $work
source $scripts/handoff_top_layout.tcl
TCL
    (cd "$empty" && env -i PATH="$PATH" $STA "$work/layout.tcl") > "$work/layout.log" 2>&1 || true
    if ! grep -q "^DONE layout 0 failures" "$work/layout.log"; then
        grep -E '^(FAIL|\[ERROR|Error)' "$work/layout.log" || tail -20 "$work/layout.log"
        fail "$revision LEF read-back, see $work/layout.log"
    fi

    for mode in $modes; do
    for corner in $corners; do
        for side in block model; do
            cat > "$work/${side}_${mode}_$corner.tcl" <<TCL
set side        $side
set mode        $mode
set handoff_dir $handoff_dir
set corner      $corner
set cell_lib    $cells/sky130_fd_sc_hd__$corner.lib
set block_spef  $(if [ -n "$spef_dir" ]; then echo "$spef_dir/$corner.spef"; else echo "$handoff_dir/nleq_$corner.spef"; fi)
set sram_libs   {$sram_libs}
set work_dir    $work
set top_verilog $work/$top_name.v
set top_name    $top_name
set prefixes    {$prefixes}
source $scripts/handoff_top.tcl
TCL
            sessions+=("$work/${side}_${mode}_$corner")
        done
    done
    done
done

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

export STA empty
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -I{} bash -c \
    'cd "$empty" && env -i PATH="$PATH" $STA {}.tcl > {}.log 2>&1; echo $? > {}.rc'
for session in "${sessions[@]}"; do
    if [ "$(cat "$session.rc" 2>/dev/null)" != 0 ]; then
        tail -20 "$session.log"
        fail "the session $session.tcl stopped"
    fi
    if grep -E '^\[ERROR|^Error' "$session.log"; then
        fail "$session.log has errors"
    fi
    # A constraint that finds no object is dropped with a warning, which would
    # leave the two sides timed against different constraints.
    if grep -E '^\[WARNING STA-[0-9]+\].*(not found|no matching|ignored)' "$session.log"; then
        fail "$session.log dropped a constraint"
    fi
    grep -q '^DONE ' "$session.log" || fail "$session.log has no closing line"
done

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

results=$out_dir/results.txt
: > "$results.body"
failed=0
for revision in "${revisions[@]}"; do
    work=$out_dir/$revision
    for mode in $modes; do
    for corner in $corners; do
        status=0
        cat "$work/block_${mode}_$corner.log" "$work/model_${mode}_$corner.log" \
        | awk -v revision="$revision" -v mode="$mode" -v corner="$corner" -v tolerance="$tolerance" -v copies="$prefixes" '
            function group(name, direction,    prefix) {
                if (name ~ /^in_/) prefix = "in_*"
                else if (name ~ /^out_/) prefix = "out_*"
                else if (name ~ /^s_axi_/) prefix = "s_axi_*"
                else if (name ~ /rst_n$/) prefix = "resets"
                else prefix = "test"
                return prefix (direction == "input" ? "(in)" : "(out)")
            }
            function numeric(value) { return value ~ /^-?[0-9]+\.[0-9]+$/ }
            $1 == "PORT" {
                if (NF != 8 || !(numeric($7) || $7 == "none") || !(numeric($8) || $8 == "none")) {
                    print "unreadable line: " $0 > "/dev/stderr"; bad = 1; next
                }
                side = $2; copy = $4; name = $5
                ports[side, copy]++
                if (side == "block") members[group(name, $6)] = members[group(name, $6)] " " name
                slack[side, copy, name, "setup"] = $7
                slack[side, copy, name, "hold"] = $8
            }
            $1 == "CLOCK" { period[$2, $4] = $5 }
            END {
                if (bad) exit 2
                count = split(copies, copy_list, " ")
                if (ports["block", "block"] == 0) { print "no block port read" > "/dev/stderr"; exit 2 }
                for (c = 1; c <= count; c++) {
                    prefix = copy_list[c]; copy = substr(prefix, 1, length(prefix) - 1)
                    if (ports["model", copy] != ports["block", "block"]) {
                        printf "copy %s has %d ports, the block %d\n", copy, ports["model", copy], ports["block", "block"] > "/dev/stderr"
                        exit 2
                    }
                    for (clock_name in period) {
                        split(clock_name, key, SUBSEP)
                        if (key[1] == "block" && period["model", prefix key[2]] != period["block", key[2]]) {
                            printf "clock %s%s has period %s, the block %s\n", prefix, key[2], period["model", prefix key[2]], key[2] > "/dev/stderr"
                            exit 2
                        }
                    }
                }
                verdict = 0
                for (g in members) {
                    n = split(members[g], names, " ")
                    for (check_index = 1; check_index <= 2; check_index++) {
                        check = check_index == 1 ? "setup" : "hold"
                        block_worst = ""; top_worst = ""; largest = 0; unmatched = 0
                        for (i = 1; i <= n; i++) {
                            b = slack["block", "block", names[i], check]
                            if (b != "none" && (block_worst == "" || b + 0 < block_worst + 0)) block_worst = b
                            for (c = 1; c <= count; c++) {
                                copy = substr(copy_list[c], 1, length(copy_list[c]) - 1)
                                t = slack["model", copy, names[i], check]
                                if (t == "") { unmatched++; continue }
                                if (t != "none" && (top_worst == "" || t + 0 < top_worst + 0)) top_worst = t
                                if ((b == "none") != (t == "none")) { unmatched++; continue }
                                if (b == "none") continue
                                difference = t - b
                                if (difference < 0) difference = -difference
                                if (difference > largest) largest = difference
                            }
                        }
                        status = "ok"
                        if (unmatched > 0 || largest > tolerance + 1e-9) { status = "FAIL"; verdict = 1 }
                        # Only reset hold (checked in no mode) and the scan outputs in
                        # func (held by case analysis) may stay untimed on both sides.
                        if (block_worst == "" && top_worst == "" && unmatched == 0) {
                            if ((g == "resets(in)" && check == "hold") || (mode == "func" && g == "test(out)")) status = "untimed"
                            else { status = "untimed FAIL"; verdict = 1 }
                        }
                        worst_difference = (block_worst != "" && top_worst != "") ? sprintf("%+8.4f", top_worst - block_worst) : "       -"
                        printf "%-5s %-5s %-12s %-11s %4d %-5s %9s %9s %s %8.4f %4d %s\n", revision, mode, corner, g, n, check,
                            block_worst == "" ? "-" : sprintf("%.4f", block_worst),
                            top_worst == "" ? "-" : sprintf("%.4f", top_worst),
                            worst_difference, largest, unmatched, status
                    }
                }
                exit verdict
            }' > "$work/compare_${mode}_$corner.txt" || status=$?
        [ "$status" -le 1 ] || fail "$revision $mode $corner could not be compared"
        [ "$status" -eq 0 ] || failed=1
        sort -k4,4 -k6,6r "$work/compare_${mode}_$corner.txt" >> "$results.body"
    done
    done
done

# ------------------------------------------------------------------------------
# Results table
# ------------------------------------------------------------------------------

{
    echo "Boundary slack of nleq, block netlist with SPEF against the Liberty model at a two-copy top (ns)"
    for argument in "$@"; do
        if [ "$argument" != "${argument#*=}" ]; then
            echo "$(basename "${argument%%=*}"): block timed on $(realpath "${argument#*=}")/CORNER.spef"
        else
            echo "$(basename "$argument"): block timed on the hand-off SPEF"
        fi
    done
    echo "Tolerance $tolerance ns on every port of both copies"
    echo "block and top hold the worst slack of the group, diff is top minus block, port_max the"
    echo "largest difference of a single port, lost counts ports timed on one side only"
    echo
    printf "%-5s %-5s %-12s %-11s %4s %-5s %9s %9s %8s %8s %4s %s\n" \
        rev mode corner group ports check block top diff port_max lost verdict
    cat "$results.body"
    echo
    for revision in "${revisions[@]}"; do
        awk -v revision="$revision" '$1 == revision && $10 + 0 > largest { largest = $10 + 0; where = $2 " " $3 " " $4 " " $6 }
            END { printf "%s  INFO  largest difference of one port %.4f ns (%s)\n", revision, largest, where }' "$results.body"
    done
    for revision in "${revisions[@]}"; do
        grep -E '^(PASS|INFO)' "$out_dir/$revision/layout.log" | sed "s/^/$revision  /"
        for mode in $modes; do
        for corner in $corners; do
            awk -v revision="$revision" -v model="$mode $corner" '
                /timing_type : minimum_period/ { found = 1 }
                found && /values/ { gsub(/[^0-9.]/, ""); printf "%s  INFO  model minimum period at %s %s ns\n", revision, model, $0; exit }
            ' "${view_dirs[$revision]}/nleq_${mode}_$corner.lib"
        done
        done
    done
} > "$results"
rm -f "$results.body"
cat "$results"

if grep -q ' FAIL$' "$results" || [ "$failed" -ne 0 ]; then
    fail "a port group of the model differs from the block by more than $tolerance ns"
fi
echo "handoff_top: the LEF and Liberty of ${revisions[*]} read back and match the block within $tolerance ns"
