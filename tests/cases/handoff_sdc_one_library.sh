#!/usr/bin/env bash
# ==============================================================================
# handoff_sdc_one_library.sh
# Stand-alone constraints read with one corner's cell library
# ==============================================================================
set -euo pipefail

usage="usage: STA='TOOL ARGS' handoff_sdc_one_library.sh HANDOFF_DIR.."
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
: "${STA:?$usage}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib

# One session a file and corner, in an empty folder with no environment beside
# PATH. It loads the cell library of that corner alone, with the SRAMs' views,
# which the netlist needs to link, and reads the file. A file passes when the
# session ends, reports no error and drops no constraint.
read_alone() {
    local sdc=$1 netlist=$2 corner=$3 log=$4
    cat > "$log.tcl" <<TCL
read_liberty $cells/sky130_fd_sc_hd__$corner.lib
read_liberty $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $netlist
link_design nleq
read_sdc $sdc
puts "DONE [llength [get_clocks *]] clocks"
TCL
    (cd "$work" && env -i PATH="$PATH" $STA "$log.tcl") > "$log" 2>&1 || return 1
    grep -q '^DONE 2 clocks' "$log" || return 1
    ! grep -qE '^\[ERROR|^Error|^\[WARNING STA-[0-9]+\].*(not found|no matching|ignored)' "$log"
}

files=0
for handoff in "$@"; do
    handoff=$(realpath "$handoff")
    for mode in func shift; do
        for corner in ff_n40C_1v95 tt_025C_1v80; do
            log=$work/$(basename "$handoff")_${mode}_$corner.log
            if ! read_alone "$handoff/nleq_$mode.sdc" "$handoff/nleq.v" "$corner" "$log"; then
                tail -5 "$log"
                echo "handoff_sdc_one_library: FAIL, $handoff/nleq_$mode.sdc with the $corner library alone"
                exit 1
            fi
        done
        files=$((files + 1))
    done
done
echo "handoff_sdc_one_library: $files files read with the ff_n40C_1v95 library alone and with the tt_025C_1v80 library alone"

# Bad input: the slow library's name put back into the first driving cell
first=$(realpath "$1")
sed '0,/^set_driving_cell /s//set_driving_cell -library sky130_fd_sc_hd__ss_100C_1v60 /' \
    "$first/nleq_func.sdc" > "$work/library.sdc"
grep -q -- '-library sky130_fd_sc_hd__ss_100C_1v60' "$work/library.sdc" \
    || { echo "handoff_sdc_one_library: FAIL, no driving cell to put the library into"; exit 1; }
if read_alone "$work/library.sdc" "$first/nleq.v" ff_n40C_1v95 "$work/library.log"; then
    echo "handoff_sdc_one_library: FAIL, a file that names the ss_100C_1v60 library was read with the ff_n40C_1v95 library alone"
    exit 1
fi
if ! grep -qE '^\[ERROR.*sky130_fd_sc_hd__ss_100C_1v60' "$work/library.log"; then
    tail -5 "$work/library.log"
    echo "handoff_sdc_one_library: FAIL, the file with the library put back was refused for another reason"
    exit 1
fi
grep -E '^\[ERROR' "$work/library.log" | head -1
echo "handoff_sdc_one_library: the file with the library put back was refused"
