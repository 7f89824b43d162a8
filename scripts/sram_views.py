#!/usr/bin/env python3
# ==============================================================================
# sram_views.py
# Run-time LEF and Liberty copies of the SRAM macros
# ==============================================================================

import argparse
import pathlib
import re
import sys

GATE_AREA = 0.06


# Every input pin gets a gate area, so that antenna repair protects the nets into
# the macro, whose LEF states none.
def lef_copy(text):
    text = re.sub(r"^VERSION\s+[\d.]+\s*;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    text, count = re.subn(r"^(\s*)DIRECTION INPUT ;\s*$",
                          rf"\1DIRECTION INPUT ;\n\1ANTENNAGATEAREA {GATE_AREA} ;", text, flags=re.M)
    if count == 0:
        raise SystemExit("sram_views: no input pin found in the LEF")
    return text, count


# The 0.04 ns limit on address and mask pins is met by no cell at the slow corner.
# The constraints hold those pins to their own limit instead.
def liberty_copy(text):
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        raise SystemExit("sram_views: no 0.04 ns transition limit found in the Liberty")
    return text, count


def main():
    parser = argparse.ArgumentParser(description="Write the SRAM views that the layout reads.")
    parser.add_argument("--kit", required=True, help="sky130_sram_macros folder")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("masters", nargs="+")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for master in args.masters:
        lef, pins = lef_copy((kit / "lef" / f"{master}.lef").read_text())
        (out / f"{master}.lef").write_text(lef)
        libs = sorted((kit / "lib").glob(f"{master}_*.lib"))
        if not libs:
            raise SystemExit(f"sram_views: no Liberty for {master}")
        for lib in libs:
            text, limits = liberty_copy(lib.read_text())
            (out / lib.name).write_text(text)
            print(f"{master}: {pins} input pins with gate area, {limits} limits dropped in {lib.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
