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


def main():
    parser = argparse.ArgumentParser(description="Look for X on the control outputs after each reset.")
    parser.add_argument("--simulator", required=True, help="command line: SIM -f FILES --top BENCH --seed N")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", default="nleq_reset_xcheck_tb")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="rtl")
    parser.add_argument("files", nargs="+", help="design sources and models")
    arguments = parser.parse_args()

    start = time.monotonic()
    files = [*arguments.files, arguments.bench]
    missing = [file for file in files if not pathlib.Path(file).is_file()]
    if missing:
        print(f"reset xcheck ({arguments.label}): FAIL, missing file {missing[0]}")
        return 1

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{pathlib.Path(file).resolve()}\n" for file in files))
    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", arguments.bench_top,
                                                  "--seed", str(arguments.seed)]
    log = work / "sim.log"
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            print(f"reset xcheck ({arguments.label}): FAIL, {error}")
            return 1

    # Results
    text = log.read_text()
    for line in re.findall(r"^(?:reset xcheck:.*|\w+ +(?:pass|FAIL).*)$", text, re.M):
        print(f"  {line}")
    passed = code == 0 and re.search(r"^reset xcheck: pass", text, re.M) is not None
    if code != 0:
        print(f"reset xcheck ({arguments.label}): simulator exit code {code}, log in {log}")
    result = "pass" if passed else "FAIL"
    print(f"reset xcheck ({arguments.label}): {result} in {time.monotonic() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
