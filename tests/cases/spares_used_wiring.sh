#!/usr/bin/env bash
# ==============================================================================
# spares_used_wiring.sh
# Spare check and list against used spares wired wrongly
# ==============================================================================
set -euo pipefail

usage="usage: SPARE_PREFIX=.. SPARE_REACH=.. SPARE_SHARE=.. SPARE_CELL_LEF=.. spares_used_wiring.sh DEF WORK_DIR"
layout=${1:?$usage}
work=${2:?$usage}
: "${SPARE_PREFIX:?$usage}" "${SPARE_REACH:?$usage}" "${SPARE_SHARE:?$usage}" "${SPARE_CELL_LEF:?$usage}"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# The good layout splices a buffer of the first group in front of the logic
# inverter nearest to it, which the check must pass. Each other layout adds one
# fault to that splice or to the base.
python3 - "$layout" "$work" "$SPARE_PREFIX" <<'PYTHON'
import math
import re
import sys

source, work, prefix = sys.argv[1:4]
text = open(source).read()

# Groups and the logic inverters
start = re.search(r"^COMPONENTS \d+ ;\n", text, re.M)
end = text.index("\nEND COMPONENTS", start.end())
spare = re.compile(re.escape(prefix) + r"_([^_]+)_")
groups = {}
inverters = {}
for entry in text[start.end():end].split(";"):
    words = entry.split()
    if len(words) < 3:
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not place:
        continue
    point = (int(place.group(1)), int(place.group(2)))
    found = spare.match(words[1])
    if found:
        groups.setdefault(found.group(1), []).append(point)
    elif re.fullmatch(r"sky130_fd_sc_hd__inv_\d+", words[2]) and "clk" not in words[1]:
        inverters[words[1]] = point
if len(groups) < 2 or not inverters:
    sys.exit(f"spares_used_wiring: FAIL, {len(groups)} groups and {len(inverters)} logic inverters in {source}")
group, other = sorted(groups)[:2]
cx = sum(x for x, _ in groups[group]) / len(groups[group])
cy = sum(y for _, y in groups[group]) / len(groups[group])

# Nets, kept as text and edited by their connection lists
nets_start = re.search(r"^NETS (\d+) ;\n", text, re.M)
nets_end = text.index("\nEND NETS", nets_start.end())
entries = [entry for entry in text[nets_start.end():nets_end].split(";") if entry.strip()]
names = [entry.split()[1] for entry in entries]
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
pins = {}
for name, entry in zip(names, entries):
    for instance, pin in connection.findall(entry.split("+", 1)[0]):
        pins[(instance, pin)] = name


def pin_pattern(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")


def net_of(instance, pin):
    if (instance, pin) not in pins:
        sys.exit(f"spares_used_wiring: FAIL, {instance}/{pin} is on no net")
    return pins[(instance, pin)]


def detach(nets, instance, pin, net):
    head, plus, tail = nets[net].partition("+")
    if not pin_pattern(instance, pin).search(head):
        sys.exit(f"spares_used_wiring: FAIL, {instance}/{pin} is not on {net}")
    nets[net] = pin_pattern(instance, pin).sub("", head, count=1) + plus + tail


def move(nets, instance, pin, target):
    detach(nets, instance, pin, net_of(instance, pin))
    head, plus, tail = nets[target].partition("+")
    nets[target] = head.rstrip() + f" ( {instance} {pin} ) " + plus + tail


def write(name, nets, added):
    body = ";".join(nets[net] for net in names) + ";" + "".join(
        f"\n    - {net} {' '.join(f'( {instance} {pin} )' for instance, pin in connections)} + USE SIGNAL ;"
        for net, connections in added.items())
    out = (text[:nets_start.start()] + f"NETS {len(names) + len(added)} ;\n" + body + text[nets_end:])
    open(f"{work}/{name}.def", "w").write(out)


buffer = f"{prefix}_{group}_buf_0"
inverter = f"{prefix}_{group}_inv_0"
nand = f"{prefix}_{group}_nand2_0"
flop = f"{prefix}_{group}_dfrtp_0"
spare_flop = f"{prefix}_{group}_dfrtp_1"
low, high = f"{prefix}_{group}_low", f"{prefix}_{group}_high"

# The target is the nearest inverter whose input is a signal net with a driver.
for target in sorted(inverters, key=lambda name: math.hypot(inverters[name][0] - cx, inverters[name][1] - cy)):
    target_net = net_of(target, "A")
    entry = entries[names.index(target_net)]
    if "USE SIGNAL" in entry and re.search(r"\(\s*\S+\s+(X|Y|Q|Q_N)\s*\)|\(\s*PIN\s", entry.split("+", 1)[0]):
        break
else:
    sys.exit(f"spares_used_wiring: FAIL, no logic inverter on a driven signal net in {source}")
base = dict(zip(names, entries))
for net in (low, high, f"{prefix}_{other}_low"):
    if net not in base:
        sys.exit(f"spares_used_wiring: FAIL, no tie net {net} in {source}")


def spliced():
    nets = dict(base)
    move(nets, buffer, "A", target_net)
    detach(nets, target, "A", target_net)
    return nets, {f"{buffer}_out": [(buffer, "X"), (target, "A")]}


nets, added = spliced()
write("good", nets, added)

# Buffer output on the target, input left on the tie
nets = dict(base)
detach(nets, target, "A", target_net)
write("inputs_on_ties", nets, {f"{buffer}_out": [(buffer, "X"), (target, "A")]})

# Inverter input on the target's net, output open
nets = dict(base)
move(nets, inverter, "A", target_net)
write("output_open", nets, {})

# NAND input on the other group's tie, output open
nets = dict(base)
move(nets, nand, "A", f"{prefix}_{other}_low")
write("other_tie", nets, {})

# Flop in front of the spliced buffer, clock left on the tie
nets, added = spliced()
move(nets, flop, "D", target_net)
detach(nets, buffer, "A", target_net)
added[f"{flop}_out"] = [(flop, "Q"), (buffer, "A")]
write("clock_tied", nets, added)

# Buffer input on a net of its own with no driver
nets = dict(base)
detach(nets, buffer, "A", low)
detach(nets, target, "A", target_net)
write("input_undriven", nets, {f"{buffer}_in": [(buffer, "A")], f"{buffer}_out": [(buffer, "X"), (target, "A")]})

# NAND with one input on no net
nets = dict(base)
detach(nets, nand, "A", low)
move(nets, nand, "B", target_net)
detach(nets, target, "A", target_net)
write("input_open", nets, {f"{nand}_out": [(nand, "Y"), (target, "A")]})

# Inverter output on the target's own output net
nets = dict(base)
move(nets, inverter, "A", target_net)
target_output = net_of(target, "Y")
head, plus, tail = nets[target_output].partition("+")
nets[target_output] = head.rstrip() + f" ( {inverter} Y ) " + plus + tail
write("output_shared", nets, {})

# Flop clocked from the data net
nets, added = spliced()
move(nets, flop, "D", target_net)
move(nets, flop, "CLK", target_net)
detach(nets, buffer, "A", target_net)
added[f"{flop}_out"] = [(flop, "Q"), (buffer, "A")]
write("clock_on_data", nets, added)

# Free flop with its reset on the low tie
nets = dict(base)
move(nets, spare_flop, "RESET_B", low)
write("reset_low", nets, {})

with open(f"{work}/layouts.txt", "w") as out:
    out.write(f"{group} {other} {buffer} {inverter} {nand} {flop} {spare_flop} {target} {target_net}\n")
print(f"layouts: group {group}, buffer spliced in front of {target}/A on {target_net}")
PYTHON

read -r group other buffer inverter nand flop spare_flop target target_net < "$work/layouts.txt"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

layouts=(good inputs_on_ties output_open other_tie clock_tied input_undriven input_open output_shared clock_on_data reset_low)
pids=()
for name in "${layouts[@]}"; do
    (
        status=0
        DEF_FILE="$work/$name.def" SPARE_REPORT="$work/${name}_spares.rpt" \
            openroad -exit -no_splash scripts/check_spares.tcl > "$work/$name.log" 2>&1 || status=$?
        echo $status > "$work/$name.rc"
    ) &
    pids+=($!)
    if (( ${#pids[@]} == 3 )); then
        wait "${pids[@]}"
        pids=()
    fi
done
wait "${pids[@]}"

# name, expected miss line, text the line must hold
expected=(
    "inputs_on_ties|used spares wired|$buffer (every input on the ties)"
    "output_open|used spares wired|$inverter (Y drives nothing)"
    "other_tie|used spares wired|$nand (Y drives nothing)"
    "clock_tied|used spares wired|$flop (CLK tied)"
    "input_undriven|used spares wired|$buffer (A on 0 drivers)"
    "input_open|used spares wired|$nand (A open)"
    "output_shared|used spares wired|$inverter (Y on 2 drivers)"
    "clock_on_data|used spares wired|$flop (CLK off the clock nets)"
    "reset_low|inputs tied|$spare_flop/RESET_B"
)
failures=0
if [[ $(cat "$work/good.rc") != 0 ]] || ! grep -q " buf_0 drives ${buffer}_out" "$work/good_spares.rpt"; then
    echo "spares_used_wiring: FAIL, the check did not pass the good splice with its buffer named used"
    grep "^MISS\|ERROR" "$work/good.log" || tail -5 "$work/good.log"
    failures=$((failures + 1))
else
    echo "good: passed, $(grep -c "^ok" "$work/good.log") checks, $(grep "^$group " "$work/good_spares.rpt")"
fi
for case in "${expected[@]}"; do
    IFS="|" read -r name check text <<< "$case"
    misses=$(grep "^MISS" "$work/$name.log" || true)
    if [[ $(cat "$work/$name.rc") == 0 ]]; then
        echo "spares_used_wiring: FAIL, the check passed $name"
        failures=$((failures + 1))
    elif [[ $(wc -l <<< "$misses") != 1 || $misses != "MISS  $check "* || $misses != *"$text"* ]]; then
        echo "spares_used_wiring: FAIL, $name was refused for another reason than '$check: $text'"
        grep "^MISS\|ERROR" "$work/$name.log" || tail -5 "$work/$name.log"
        failures=$((failures + 1))
    else
        echo "$name: $misses"
    fi
done

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

# The good splice adds exactly its buffer to the cells used in the base.
python3 scripts/spare_list.py --prefix "$SPARE_PREFIX" --lef "$SPARE_CELL_LEF" --out "$work/base_spares.txt" \
    "$layout" > /dev/null
for name in good inputs_on_ties; do
    python3 scripts/spare_list.py --prefix "$SPARE_PREFIX" --lef "$SPARE_CELL_LEF" --out "$work/${name}_spares.txt" \
        "$work/$name.def" > /dev/null
done
added=$(diff <(grep "^[^#].* used " "$work/base_spares.txt") <(grep "^[^#].* used " "$work/good_spares.txt") \
    | grep "^[<>]" || true)
if [[ $(wc -l <<< "$added") != 1 || $added != "> $group "*" $buffer "*" used ${buffer}_out" ]] \
        || ! grep -q "^$group  *$buffer .* used ${buffer}_out\$" "$work/inputs_on_ties_spares.txt"; then
    echo "spares_used_wiring: FAIL, the list does not mark $buffer alone as newly used"
    failures=$((failures + 1))
else
    echo "list: ${added#> }"
fi

if (( failures )); then
    echo "spares_used_wiring: FAIL, $failures of ${#layouts[@]} layouts and the list not as expected"
    exit 1
fi

# Each layout is a full copy of the DEF, so they are kept only for a failure.
for name in "${layouts[@]}"; do rm -f "$work/$name.def"; done
echo "spares_used_wiring: the check passed the good splice and refused the $(( ${#layouts[@]} - 1 )) wrong ones"
