#!/usr/bin/env python3
# ==============================================================================
# handoff_changes.py
# Hand-off files of one revision against those of a release
# ==============================================================================
"""Say which hand-off files changed against a release's.

--write REFERENCE REVISION=DIR.. writes the SHA-256 of every file that a
manifest lists in each hand-off folder, and, for the GDS, a second SHA-256 taken
with the date fields of its BGNLIB and BGNSTR records set to zero.

REFERENCE REVISION DIR compares the files of DIR with those listed for
REVISION. It prints one line a file: unchanged, unchanged but for the GDS date
stamps, or changed. The layout files (DEF, database, GDS, abstract LEF, netlist
and spare list) must be unchanged, the GDS but for its dates; any other result
exits 1. A missing file or reference line exits 2. A level added since that
release (NEW_LEVELS), of which the release lists no file, has every file new.
"""

import hashlib
import struct
import sys
from pathlib import Path

# Levels that the release list cannot hold, by their hand-off folder's name
NEW_LEVELS = {"f90"}

FILES = ["nleq.def", "nleq.odb", "nleq.gds", "nleq.lef", "nleq.v", "nleq_spares.txt",
         "nleq_func.sdc", "nleq_shift.sdc"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
FILES += [f"nleq_{corner}.spef" for corner in CORNERS]
FILES += [f"nleq_{mode}_{corner}.lib" for mode in ("func", "shift") for corner in CORNERS]
LAYOUT = {"nleq.def", "nleq.odb", "nleq.gds", "nleq.lef", "nleq.v", "nleq_spares.txt"}
UNDATED = "#undated"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_undated(path):
    """SHA-256 of a GDS stream with the dates of BGNLIB and BGNSTR set to zero."""
    data = bytearray(Path(path).read_bytes())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            if length == 0:
                break  # padding after ENDLIB
            raise ValueError(f"{path}: record of {length} bytes at {position}")
        if record in (0x01, 0x05):  # BGNLIB, BGNSTR: twelve 2-byte date fields
            data[position + 4:position + 28] = bytes(24)
        if record == 0x04:  # ENDLIB
            break
        position += length
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(data).hexdigest()


def write(reference, pairs):
    lines = ["# SHA-256 of the hand-off files of each revision, and of each GDS with its",
             "# BGNLIB and BGNSTR dates set to zero (#undated). Written by",
             "# scripts/handoff_changes.py --write from the release's hand-off folders."]
    for pair in pairs:
        revision, folder = pair.split("=", 1)
        for name in FILES:
            path = Path(folder) / name
            lines.append(f"{sha256(path)}  {revision}/{name}")
            if name.endswith(".gds"):
                lines.append(f"{gds_undated(path)}  {revision}/{name}{UNDATED}")
    Path(reference).write_text("\n".join(lines) + "\n")
    return 0


def compare(reference, revision, folder):
    known = {}
    for line in Path(reference).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        digest, name = line.split()
        known[name] = digest
    failed = False
    rows = []
    new_level = revision in NEW_LEVELS and not any(key.startswith(f"{revision}/") for key in known)
    for name in FILES:
        path = Path(folder) / name
        key = f"{revision}/{name}"
        if new_level and path.is_file():
            rows.append(f"{name:32s} new")
            continue
        if not path.is_file() or key not in known:
            print(f"handoff_changes: FAIL, {path if not path.is_file() else key + ' in ' + reference} missing")
            return 2
        if sha256(path) == known[key]:
            state = "unchanged"
        elif name.endswith(".gds") and key + UNDATED in known and gds_undated(path) == known[key + UNDATED]:
            state = "unchanged but for the date stamps"
        else:
            state = "changed"
        bad = name in LAYOUT and state == "changed"
        failed |= bad
        rows.append(f"{name:32s} {state}{'  FAIL' if bad else ''}")
    print("\n".join(rows))
    if failed:
        print("handoff_changes: FAIL, a layout file differs from the release's")
        return 1
    return 0


def main(argv):
    try:
        if len(argv) >= 3 and argv[0] == "--write":
            return write(argv[1], argv[2:])
        if len(argv) == 3:
            return compare(*argv)
    except (OSError, ValueError) as error:
        print(f"handoff_changes: FAIL, {error}")
        return 2
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
