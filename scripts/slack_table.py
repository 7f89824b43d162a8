#!/usr/bin/env python3
# ==============================================================================
# slack_table.py
# Sign-off slack by corner, before and after
# ==============================================================================
"""Print the worst setup and hold slack of the func mode at every corner from
two sign-off reports, as an RST table for the run records."""

import argparse
import json
import re
import sys


def slacks(path):
    with open(path) as handle:
        checks = json.load(handle)["checks"]
    if "slack" not in checks:
        raise SystemExit(f"slack_table: {path} has no slack check")
    table = {}
    for item in checks["slack"]["items"]:
        match = re.match(r"^(setup|hold)/func/(\S+)$", item["name"])
        if not match:
            continue
        value = re.match(r"^(-?[\d.]+(?:e-?\d+)?) ns", item.get("text", ""))
        if not value:
            raise SystemExit(f"slack_table: unread item {item['name']}: {item.get('text')}")
        table[(match.group(1), match.group(2))] = float(value.group(1))
    if not table:
        raise SystemExit(f"slack_table: no func setup or hold item in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before, after = slacks(arguments.before), slacks(arguments.after)
    if set(before) != set(after):
        raise SystemExit("slack_table: the reports time different corners")
    rule = "=====  ================  ==========  ==========  =========="
    print(rule)
    print("Check  Corner            Before      After       Change")
    print(rule)
    for key in sorted(before, key=lambda k: (k[0] != "setup", k[1])):
        change = (after[key] - before[key]) * 1000
        print(f"{key[0]:<5}  {key[1]:<16}  {before[key]:+.4f} ns  {after[key]:+.4f} ns  {change:+.1f} ps")
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
