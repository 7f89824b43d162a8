#!/usr/bin/env python3
# ==============================================================================
# reset_xcheck.py
# Four-state reset simulation of the RTL or a netlist
# ==============================================================================

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

WRAPPER = re.compile(r"^\s*module\s+nleq_sram_\d+x32\b", re.M)
FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__\w*df\w*)\s+\\((g_\w+_bank\[\d+\])\.u_bank\.scan_seen\S*)\s*\(", re.M)
MACRO = re.compile(r"^\s*sky130_sram_\w+\s+\\(g_(burst|kernel)_bank\[(\d+)\])\.u_bank\.u_macro\s*\(", re.M)


class ProbeError(Exception):
    pass


# ------------------------------------------------------------------------------
# scan_seen probes
# ------------------------------------------------------------------------------

# The RTL holds each wrapper's register by name, and its probes cover the
# bench's count of banks. A netlist gives its banks by its macro instances and
# holds a flop per wrapper whose instance name starts with the register's. Its
# Q pin is taken, so that a renamed output net does not matter. The netlist's
# probes take BANKS but size by the netlist, and a bench count that differs
# fails on the macros that the bench binds to.
RTL_PROBES = """module nleq_reset_probes #(
  parameter int BANKS = 8
);

  wire   [BANKS-1:0] scan_seen;
  string             names [BANKS];

  for (genvar bank = 0; bank < 2; bank++) begin : g_burst
    assign scan_seen[bank] = BENCH_TOP.dut.g_burst_bank[bank].u_bank.scan_seen;
    initial names[bank] = $sformatf("g_burst_bank[%0d]", bank);
  end

  for (genvar bank = 2; bank < BANKS; bank++) begin : g_kernel
    assign scan_seen[bank] = BENCH_TOP.dut.g_kernel_bank[bank - 2].u_bank.scan_seen;
    initial names[bank] = $sformatf("g_kernel_bank[%0d]", bank - 2);
  end

endmodule
"""


def write_probes(files, bench_top, output):
    texts = [pathlib.Path(file).read_text(errors="replace") for file in files]
    if any(WRAPPER.search(text) for text in texts):
        output.write_text(RTL_PROBES.replace("BENCH_TOP", bench_top))
        return
    banks = {}
    flops = {}
    for text in texts:
        for match in MACRO.finditer(text):
            banks[match.group(1)] = (match.group(2) == "kernel", int(match.group(3)))
        for match in FLOP.finditer(text):
            flops.setdefault(match.group(3), []).append(match.group(2))
    banks = sorted(banks, key=banks.get)
    if not banks:
        raise ProbeError("no SRAM macro of a bank wrapper found")
    paths = {}
    for bank in banks:
        found = flops.get(bank, [])
        if len(found) != 1:
            raise ProbeError(f"{len(found)} scan_seen flops found for {bank}")
        paths[bank] = f"{bench_top}.dut.\\{found[0]} .Q"
    extra = sorted(set(flops) - set(banks))
    if extra:
        raise ProbeError(f"scan_seen flop in an unknown wrapper {extra[0]}")
    lines = ["module nleq_reset_probes #(", f"  parameter int BANKS = {len(banks)}", ");", "",
             f"  wire   [{len(banks) - 1}:0] scan_seen;",
             f"  string       names [{len(banks)}] = '{{" + ", ".join(f'"{bank}"' for bank in banks) + "};", ""]
    lines += [f"  assign scan_seen[{index}] = {paths[bank]};" for index, bank in enumerate(banks)]
    lines += ["", "endmodule", ""]
    output.write_text("\n".join(lines))


def write_defines(defines, output):
    output.write_text("".join(f"`define {define.replace('=', ' ', 1)}\n" for define in defines))


# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

def run(arguments, files, test_mode, work):
    label = f"{arguments.label}, test_mode {test_mode}"
    work.mkdir(parents=True, exist_ok=True)
    probes = work / "probes.sv"
    defines = work / "defines.sv"
    sources = [*files, probes]
    try:
        write_probes(arguments.files, arguments.bench_top, probes)
        if arguments.define:
            write_defines(arguments.define, defines)
            sources.insert(0, defines)
    except (ProbeError, OSError) as error:
        print(f"reset xcheck ({label}): FAIL, {error}")
        return False
    file_list = work / "files.f"
    file_list.write_text("".join(f"{pathlib.Path(file).resolve()}\n" for file in sources))
    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", arguments.bench_top,
                                                  "--seed", str(arguments.seed), f"+test_mode={test_mode}"]
    log = work / "sim.log"
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"reset xcheck ({label}): FAIL, simulation stopped after {arguments.timeout} s, log in {log}")
            return False
        except OSError as error:
            print(f"reset xcheck ({label}): FAIL, {error}")
            return False

    # Results
    text = log.read_text()
    prefix = f"{arguments.bench_top}.dut."
    for line in re.findall(r"^(?:reset xcheck:.*|(?:\w+|scan_seen \S+|csb0 .+?|window) +(?:pass|FAIL)\b.*)$",
                           text, re.M):
        macro = re.match(r"csb0 (.+?)  ((?:pass|FAIL).*)$", line)
        if macro:
            name = macro.group(1).replace("\\", "").replace(" ", "")
            name = name.removeprefix(prefix).removesuffix(".u_reset_monitor")
            line = f"csb0 {name}  {macro.group(2)}"
        print(f"  {line}")
    passed = code == 0 and re.search(r"^reset xcheck: pass", text, re.M) is not None
    if code != 0:
        print(f"reset xcheck ({label}): simulator exit code {code}, log in {log}")
    print(f"reset xcheck ({label}): {'pass' if passed else 'FAIL'}")
    return passed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Look for X on control outputs and macro selects after reset.")
    parser.add_argument("--simulator", required=True, help="command line: SIM -f FILES --top BENCH --seed N")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", default="nleq_reset_xcheck_tb")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each simulation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="rtl")
    parser.add_argument("--define", action="append", default=[], metavar="NAME[=VALUE]",
                        help="macro of the design, defined ahead of every source")
    parser.add_argument("--test-modes", nargs="+", type=int, choices=(0, 1), default=[0, 1],
                        help="one run from power-up for each value of test_mode")
    parser.add_argument("files", nargs="+", help="design sources and models")
    arguments = parser.parse_args()

    start = time.monotonic()
    files = [*arguments.files, arguments.bench]
    missing = [file for file in files if not pathlib.Path(file).is_file()]
    if missing:
        print(f"reset xcheck ({arguments.label}): FAIL, missing file {missing[0]}")
        return 1

    work = pathlib.Path(arguments.work)
    passed = all([run(arguments, files, test_mode, work / f"test_mode_{test_mode}")
                  for test_mode in arguments.test_modes])
    print(f"reset xcheck ({arguments.label}): {'pass' if passed else 'FAIL'} in {time.monotonic() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
